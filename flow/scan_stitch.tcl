source flow/open.tcl
open_stage 5_scan_swap
read_sdc constraints/func.sdc
set_wire_values
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]

# first placement
# A quick placement without timing gives the flop locations that the chains
# are ordered by. The timed placement of the next stage starts afresh.
global_placement -density $place_density

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list cell $iterm]
        }
    }
    return {}
}

# The clock root of a flop is the port reached by going back through buffers,
# gates and the functional input of each clock mux.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} {
            return $driver
        }
        if {$kind ne "cell"} {
            return ""
        }
        set cell [$driver getInst]
        set next ""
        foreach pin {A0 CLK A} {
            set iterm [$cell findITerm $pin]
            if {$iterm ne "NULL"} {
                set next $iterm
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

proc is_scan_flop {inst} {
    string match {sky130_fd_sc_hd__s*df*} [[$inst getMaster] getName]
}

# A chain must not end on the first stage of a synchronizer, which takes an
# input port, a flop of another clock, or a reset straight from a port.
proc ends_chain_well {inst root} {
    if {[string match *sync* [$inst getName]]} {
        return 0
    }
    foreach pin {D RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [net_driver [$iterm getNet]] kind driver
        if {$kind eq "port"} {
            return 0
        }
        if {$pin eq "D" && $kind eq "cell" && [is_scan_flop [$driver getInst]] && [clock_root [$driver getInst]] ne $root} {
            return 0
        }
    }
    return 1
}

# The tree of a flop is the root gate for the gated tree and the clock mux
# for the ungated branch. A bank's clock gate is passed through, because it
# is open in shift and its registers are balanced with the rest of the tree.
proc clock_tree {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        lassign [net_driver $net] kind driver
        if {$kind ne "cell"} {
            return $driver
        }
        set cell [$driver getInst]
        if {![string match *clkp* [[$cell getMaster] getName]] || [string match u_clkctl_* [$cell getName]]} {
            return [$cell getName]
        }
        set net [[$cell findITerm CLK] getNet]
    }
    error "scan: no clock tree found for [$inst getName]"
}

# flops by clock domain
set domains [dict create]
set flop_count 0
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    set root [clock_root $inst]
    if {$root eq ""} {
        error "scan: no clock root found for [$inst getName]"
    }
    set location [$inst getLocation]
    dict lappend domains $root [list $inst [lindex $location 0] [lindex $location 1] [clock_tree $inst]]
    incr flop_count
}
if {[dict size $domains] > $scan_chain_count} {
    error "scan: [dict size $domains] clock domains for $scan_chain_count chains"
}

# chains per domain
# Every domain gets a chain of its own, so that no scan path crosses between
# asynchronous clocks. The other chains go one at a time to the domain whose
# chains are longest.
set shares [dict map {root flops} $domains { expr 1 }]
for {set given [dict size $domains]} {$given < $scan_chain_count} {incr given} {
    set longest ""
    set longest_length 0.0
    dict for {root count} $shares {
        set length [expr {double([llength [dict get $domains $root]]) / $count}]
        if {$length > $longest_length} {
            set longest $root
            set longest_length $length
        }
    }
    dict incr shares $longest
}

# order by location
# Flops are taken tree by tree, the ungated branch first, and within a tree in
# bands 100 um high from north to south, alternately west to east and back, so
# that neighbours in a chain are neighbours on the die. Synchronizer flops come
# first in each tree, so that the lockup latch at the change of tree never
# takes the output of a synchronizer's first stage.
proc chain_order {flops} {
    set dbu_per_um [[ord::get_db_block] getDbUnitsPerMicron]
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y tree
        set driver [[ord::get_db_block] findInst $tree]
        set gated [expr {$driver ne "NULL" && [string match *clkp* [[$driver getMaster] getName]]}]
        set band [expr {-int($y / (100.0 * $dbu_per_um))}]
        set along [expr {$band % 2 ? -$x : $x}]
        set sync [expr {[string match *sync* [$inst getName]] ? 0 : 1}]
        lappend keyed [list $gated $band $along $inst $tree $sync]
    }
    set sorted [lsort -integer -index 0 [lsort -integer -index 5 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]]
    lmap item $sorted { list [lindex $item 3] [lindex $item 4] }
}

set chains {}
dict for {root count} $shares {
    set ordered [chain_order [dict get $domains $root]]
    set size [expr {int(ceil(double([llength $ordered]) / $count))}]
    for {set start 0} {$start < [llength $ordered]} {incr start $size} {
        lappend chains [lrange $ordered $start [expr {$start + $size - 1}]]
    }
}
if {[llength $chains] != $scan_chain_count} {
    error "scan: built [llength $chains] chains, not $scan_chain_count"
}

# stitch
set scan_mode [port_net scan_mode]
set lockups 0
set index 0
foreach chain $chains {
    for {set last [expr {[llength $chain] - 1}]} {$last > 0} {incr last -1} {
        set inst [lindex $chain $last 0]
        if {[ends_chain_well $inst [clock_root $inst]]} {
            break
        }
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

    set previous [port_net scan_in\[$index\]]
    set previous_tree ""
    set previous_clock ""
    foreach member $chain {
        lassign $member inst tree
        if {$previous_tree ne "" && $tree ne $previous_tree} {
            set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] scan_lockup_$lockups]
            set latched [odb::dbNet_create $block scan_lockup_q_$lockups]
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect $previous_clock
            [$latch findITerm Q] connect $latched
            set previous $latched
            incr lockups
        }
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        set previous_tree $tree
        set previous_clock [[$inst findITerm CLK] getNet]
    }

    # scan_out is low unless scan_mode is set
    set port [$block findBTerm scan_out\[$index\]]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        if {![llength [$old getBTerms]] && [llength [$old getITerms]] == 1} {
            set tie [[lindex [$old getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old
        }
    }
    set gate [odb::dbInst_create $block [$db findMaster $scan_gate_cell] scan_out_gate_$index]
    set out [odb::dbNet_create $block scan_out\[$index\]]
    [$gate findITerm A] connect $scan_mode
    [$gate findITerm B] connect $previous
    [$gate findITerm X] connect $out
    $port connect $out
    puts "scan: chain $index has [llength $chain] flops"
    incr index
}
puts "scan: $lockups lockup latches"

# scan enable tree
# Built here so that placement and the area figures take it into account,
# and built again in the clock stage on the final places.
build_scan_enable_tree 1

global_connect

save_stage 6_scan_stitch
