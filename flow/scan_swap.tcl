source flow/open.tcl
open_stage 4_pdn

set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set scan_enable [port_net scan_en]

# swap to scan flops
# Each flop is rebuilt as its scan twin under the same name, with its own
# connections and the scan enable. Scan data is joined when the chains are
# stitched after the first placement.
set swapped 0
foreach inst [$block getInsts] {
    set twin_name [scan_twin [[$inst getMaster] getName]]
    if {$twin_name eq ""} {
        continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "scan: no scan twin $twin_name for [$inst getName]"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped to scan flops"
global_connect

save_stage 5_scan_swap
