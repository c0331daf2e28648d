source flow/open.tcl

set stage [expr {[info exists ::env(SCAN_STAGE)] ? $::env(SCAN_STAGE) : "6_scan_stitch"}]
set netlist $::env(SCAN_NETLIST)
set chain_file $::env(SCAN_CHAINS)

if {![file exists $build_dir/$stage.odb]} {
    error "scan_chains: no database $build_dir/$stage.odb"
}
open_stage $stage
set block [ord::get_db_block]

# A test case may damage the database here, to show that the check fails.
if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
    source $::env(SCAN_EDIT)
}

# trace each chain
# Every hop must have exactly one scan load: a flop's SCD, the D of a lockup
# latch or the gate in front of scan_out. The trace runs on the stitched
# stage, before repair can buffer these nets.
proc scan_loads {net} {
    global lockup_cell
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SCD"} {
            lappend loads [list flop $inst]
        } elseif {$master eq $lockup_cell && $pin eq "D"} {
            lappend loads [list latch $inst]
        } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "B"} {
            lappend loads [list gate $inst]
        }
    }
    return $loads
}

set report [open $chain_file w]
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set port [$block findBTerm scan_in\[$index\]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "scan_chains: scan_in\[$index\] is not connected"
    }
    set net [$port getNet]
    set flops 0
    set latches 0
    set visited [dict create]
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            error "scan_chains: chain $index has [llength $loads] scan loads on net [$net getName]"
        }
        lassign [lindex $loads 0] kind inst
        if {[dict exists $visited [$inst getName]]} {
            error "scan_chains: chain $index loops at [$inst getName]"
        }
        dict set visited [$inst getName] 1
        if {$kind eq "gate"} {
            set out [[$inst findITerm X] getNet]
            set ports [lmap bterm [$out getBTerms] { $bterm getName }]
            if {"scan_out\[$index\]" ni $ports} {
                error "scan_chains: chain $index ends at [$inst getName], which drives $ports"
            }
            break
        }
        if {$kind eq "flop"} {
            incr flops
        } else {
            incr latches
        }
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            error "scan_chains: chain $index stops at [$inst getName], whose Q is open"
        }
    }
    puts $report "chain $index flops $flops latches $latches"
    puts "scan_chains: chain $index has $flops flops and $latches lockup latches"
}
close $report

write_verilog $netlist
