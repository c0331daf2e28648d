# bank gates
# Each bank gate drives a small group of its registers without a tree, and a
# bank that spans more than one group gets a copy of its gate for each
# further group, with the same enable and test enable, placed among its
# registers. The tree builder reaches a gate that drives registers early and
# delays the registers around it, which cost the trees two levels, so the
# registers are taken off the gates while the trees are built. The gates are
# then sinks like registers, a level above their own registers.
set gate_group_size 16
set gate_group_span 100.0

# A gate's load is estimated from its clock pins (1.8 fF each) and the half
# perimeter of their box (0.3 fF/um), and kept to 38 fF, under which the gate
# stays within the clock slew limit of 0.15 ns at tt. At 45 fF two gates of 12
# and 13 registers reached 0.156 ns at tt once routed.
set gate_pin_load 1.8
set gate_wire_load 0.3
set gate_load_limit 38.0
set port_gate_span 100.0

proc is_root_gate {inst} {
    string match u_clkctl_*.u_clock_gate.u_gate [$inst getName]
}

proc is_bank_gate {inst} {
    expr {[string match sky130_fd_sc_hd__sdlclkp* [[$inst getMaster] getName]] && ![is_root_gate $inst]}
}

proc stage_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [pin_location $iterm] x y
        lappend sinks [list $iterm [microns $x] [microns $y]]
    }
    return $sinks
}

# The sinks are split at the median of the longer side of their box until
# every part is small enough and spans at most the given distance.
proc split_sinks {sinks size span} {
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    global gate_pin_load gate_wire_load gate_load_limit
    set load [expr {$gate_pin_load * [llength $sinks] + $gate_wire_load * ($width + $height)}]
    if {[llength $sinks] < 2 || ([llength $sinks] <= $size && $width + $height <= $span && $load <= $gate_load_limit)} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [split_sinks [lrange $sorted $half end] $size $span]
}

proc place_at_centre {inst sinks} {
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0}]
    set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0}]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
}

proc move_sinks {sinks net} {
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
    }
}

# A copy of a bank gate with the same enable and test enable, its clock pin
# on the given net and a clock net of its own.
proc gate_copy {gate clock_net} {
    global gate_copies
    set block [ord::get_db_block]
    dict incr gate_copies [$gate getName]
    set index [dict get $gate_copies [$gate getName]]
    set name [$gate getName]_$index
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    # the test enable nets belong to the scan_en tree, which is kept from
    # repair, so they are opened for the connection only
    foreach pin {GATE SCE} {
        set net [[$gate findITerm $pin] getNet]
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$copy findITerm $pin] connect $net
        $net setDoNotTouch $kept
    }
    [$copy findITerm CLK] connect $clock_net
    set net [odb::dbNet_create $block [string map {.u_gate .gated_clock} $name]]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    return $copy
}

proc bank_gates {} {
    set block [ord::get_db_block]
    set gates {}
    foreach name [lsort [lmap inst [$block getInsts] { $inst getName }]] {
        set inst [$block findInst $name]
        if {[is_bank_gate $inst]} {
            lappend gates $inst
        }
    }
    return $gates
}

# before the trees
# Only the core_clk gates lose their registers while the trees are built. The
# cfg, smp and rec trees are small, and the tree builder balances their gates
# against their ungated registers itself.
set block [ord::get_db_block]
set core_root_net [[[$block findInst u_clkctl_core.u_clock_gate.u_gate] findITerm GCLK] getNet]
set gate_copies [dict create]
set gate_registers [dict create]
set port_gates 0
foreach gate [bank_gates] {
    set sinks [stage_sinks [[$gate findITerm GCLK] getNet]]
    set macros {}
    foreach sink $sinks {
        if {[[[[lindex $sink 0] getInst] getMaster] isBlock]} {
            lappend macros $sink
        }
    }
    if {[llength $macros] && [llength $macros] != [llength $sinks]} {
        error "clock gates: [$gate getName] drives SRAM pins and registers"
    }
    set groups [split_sinks $sinks [expr {[llength $macros] ? 1000000 : $gate_group_size}] $gate_group_span]
    place_at_centre $gate [lindex $groups 0]
    set stages [list $gate [lindex $groups 0]]
    foreach group [lrange $groups 1 end] {
        set copy [gate_copy $gate [[$gate findITerm CLK] getNet]]
        move_sinks $group [[$copy findITerm GCLK] getNet]
        place_at_centre $copy $group
        lappend stages $copy $group
    }
    if {[llength $macros]} {
        incr port_gates
        continue
    }
    if {[[$gate findITerm CLK] getNet] ne $core_root_net} {
        continue
    }
    foreach {stage group} $stages {
        dict set gate_registers [$stage getName] [lmap sink $group {
            list [[[lindex $sink 0] getInst] getName] [[[lindex $sink 0] getMTerm] getName]
        }]
        foreach sink $group {
            [lindex $sink 0] disconnect
        }
    }
}
set register_count 0
foreach registers [dict values $gate_registers] {
    incr register_count [llength $registers]
}
puts [format "clock gates: %d port gates, %d register gates and copies for %d registers" \
    $port_gates [dict size $gate_registers] $register_count]

# ungated core registers
# The core trunk ends in spokes that drive the last stages directly, so the
# ungated core_clk registers get leaf buffers in groups like the gated ones.
# A bank gate takes about 0.45 ns at ss and a clkbuf_8 leaf 0.23 ns, so the
# ungated registers of a tap came a quarter of a nanosecond before its gated
# ones and set the domain's skew. Each leaf therefore has a delay cell
# (clock_delay_cell, about 0.2 ns) in front of it. Slower leaf cells instead
# (clkbuf_2 and clkbuf_4) broke the clock slew limit of 0.15 ns at tt, up to
# 0.166 ns.
set leaf_cell sky130_fd_sc_hd__clkbuf_8
set ungated {}
foreach sink [stage_sinks $core_root_net] {
    set inst [[lindex $sink 0] getInst]
    if {![[$inst getMaster] isBlock] && ![is_bank_gate $inst]} {
        lappend ungated $sink
    }
}
set leaf_count 0
foreach group [split_sinks $ungated $gate_group_size $gate_group_span] {
    set name core_leaf_$leaf_count
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_cell] $name]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_cell] ${name}_delay]
    set net [odb::dbNet_create $block ${name}_net]
    set delay_net [odb::dbNet_create $block ${name}_delay_net]
    $net setSigType CLOCK
    $delay_net setSigType CLOCK
    [$delay findITerm A] connect $core_root_net
    [$delay findITerm X] connect $delay_net
    [$leaf findITerm A] connect $delay_net
    [$leaf findITerm X] connect $net
    move_sinks $group $net
    place_at_centre $leaf $group
    place_at_centre $delay $group
    incr leaf_count
}
puts "clock gates: $leaf_count leaf buffers for [llength $ungated] ungated core_clk registers"

# after the trees
proc restore_bank_gates {} {
    global gate_registers
    set block [ord::get_db_block]
    set count 0
    dict for {gate_name registers} $gate_registers {
        set net [[[$block findInst $gate_name] findITerm GCLK] getNet]
        foreach register $registers {
            lassign $register inst_name pin_name
            set iterm [[$block findInst $inst_name] findITerm $pin_name]
            if {[$iterm getNet] ne "NULL"} {
                error "clock gates: $inst_name/$pin_name was connected while the trees were built"
            }
            $iterm connect $net
            incr count
        }
    }
    puts "clock gates: $count registers returned to [dict size $gate_registers] gates"
}
