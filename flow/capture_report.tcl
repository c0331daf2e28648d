source flow/settings.tcl

set stage $::env(CHECK_STAGE)
set corner $::env(CHECK_CORNER)
set out_file $::env(CHECK_OUT)
set build_dir [expr {[info exists ::env(CHECK_DIR)] && $::env(CHECK_DIR) ne "" ? $::env(CHECK_DIR) : "build/flrx"}]
set view_dir [expr {[info exists ::env(CHECK_VIEWS)] && $::env(CHECK_VIEWS) ne "" ? $::env(CHECK_VIEWS) : "build/flrx/views"}]

# one corner a session
set corner_libs [dict create ss $slow_lib ff $fast_lib]
if {![dict exists $corner_libs $corner]} {
    error "capture_report: unknown corner $corner"
}
if {![file exists $build_dir/$stage.odb]} {
    error "capture_report: no database $build_dir/$stage.odb"
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $sram_lef_dir/$master.lef
}
read_liberty [dict get $corner_libs $corner]
foreach master $sram_masters {
    read_liberty $view_dir/${master}_TT_1p8V_25C.lib
}
read_db $build_dir/$stage.odb

if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

set ::clock_tree_built 1
read_sdc constraints/capture.sdc
set spef_variable CHECK_SPEF_[string toupper $corner]
if {[info exists ::env($spef_variable)] && [file exists $::env($spef_variable)]} {
    read_spef $::env($spef_variable)
    set parasitics "SPEF $::env($spef_variable)"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set rows {}
set failures 0

proc row {name class value unit verdict} {
    global rows failures corner
    lappend rows [format "%-26s %-14s %-6s %10s %-4s %s" $name $class $corner $value $unit $verdict]
    if {$verdict eq "FAIL"} {
        incr failures
    }
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# scan and test enables
# Every scan enable of a flop and every test enable of a bank or port gate
# must be driven from the scan_en port through buffers alone.
set enable_port [[$block findBTerm scan_en] getNet]
set flop_enables {}
set gate_enables {}
set off_tree 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match sky130_fd_sc_hd__sdf* $master] || [string match sky130_fd_sc_hd__sedf* $master]} {
        set kind flop
    } elseif {[string match sky130_fd_sc_hd__sdlclkp* $master] && ![string match u_clkctl_* $name]} {
        set kind gate
    } else {
        continue
    }
    if {[string match spare_* $name]} {
        continue
    }
    set net [[$inst findITerm SCE] getNet]
    set depth 0
    while {$net ne "NULL" && $net ne $enable_port && $depth < 16} {
        set driver [driver_iterm $net]
        if {$driver eq "" || ![string match sky130_fd_sc_hd__*buf* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
        incr depth
    }
    if {$net ne $enable_port} {
        puts "capture_report: $name/SCE is not on the scan_en tree"
        incr off_tree
        continue
    }
    lappend ${kind}_enables $name/SCE
}
row enable_pins_off_tree - $off_tree - [expr {$off_tree ? "FAIL" : "pass"}]
row enable_pins flop [llength $flop_enables] - count
row enable_pins gate [llength $gate_enables] - count

foreach kind {flop gate} {
    set pins [get_pins [set ${kind}_enables]]
    foreach {side figure} {max setup min hold} {
        set paths [find_timing_paths -from [get_ports scan_en] -to $pins -path_delay $side -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            row scan_en_$figure $kind none ns FAIL
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        row scan_en_$figure $kind [format %.3f $slack] ns [expr {$slack >= 0.0 ? "pass" : "FAIL"}]
        puts "capture_report: scan_en $figure to $kind enables, worst at [get_full_name [get_property $path endpoint]]"
    }
}

# hold cells that capture alone needs
# The clock and ECO stages list the cells that the capture repair added. Each
# is classed by the worst capture hold path through it: SRAM where the path
# starts or ends at a macro, port where it starts at an input, cross-domain
# where its registers belong to two functional domains, else domain.
proc functional_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_iterm $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set next "NULL"
        foreach pin {A0 CLK A} {
            set iterm [$cell findITerm $pin]
            if {$iterm ne "NULL"} {
                set next $iterm
                break
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

proc path_class {path} {
    set ends {}
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        set name [get_full_name $pin]
        if {[llength [get_ports -quiet $name]]} {
            return port
        }
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[[$inst getMaster] isBlock]} {
            return sram
        }
        lappend ends [functional_domain $inst]
    }
    if {"" in $ends} {
        return unknown
    }
    return [expr {[lindex $ends 0] eq [lindex $ends 1] ? "domain" : "cross-domain"}]
}

set classes {cross-domain sram domain port unknown}
foreach class $classes {
    set count($class) 0
    set area($class) 0.0
}
set listed 0
set removed 0
set details {}
set present {}
foreach list_stage [expr {$stage eq "9_cts" ? {9_cts} : {9_cts 13_eco}}] {
    set list_file $build_dir/$list_stage.capture_hold.txt
    if {![file exists $list_file]} {
        puts "capture_report: no list $list_file"
        row capture_hold_list $list_stage none - FAIL
        continue
    }
    set channel [open $list_file]
    set names [split [string trim [read $channel]] \n]
    close $channel
    foreach name $names {
        if {$name eq ""} {
            continue
        }
        incr listed
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            incr removed
            continue
        }
        lappend present $name
        set master [$inst getMaster]
        set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input [[$iterm getMTerm] getName]
                break
            }
        }
        set class unknown
        set slack ""
        if {$input ne ""} {
            set paths [find_timing_paths -through [get_pins $name/$input] -path_delay min -group_path_count 1 -sort_by_slack]
            if {[llength $paths]} {
                set class [path_class [lindex $paths 0]]
                set slack [format %.3f [get_property [lindex $paths 0] slack]]
            }
        }
        incr count($class)
        set area($class) [expr {$area($class) + $cell_area}]
        lappend details [format "%s %s %s %.2f %s %s" $list_stage $name [$master getName] $cell_area $class $slack]
    }
}
foreach class $classes {
    if {$class in {unknown} && !$count($class)} {
        continue
    }
    row capture_hold_cells $class $count($class) - [expr {$class eq "unknown" ? "FAIL" : "count"}]
    row capture_hold_area $class [format %.2f $area($class)] um2 area
}
row capture_hold_listed - $listed - count
row capture_hold_removed - $removed - count

# power of those cells at the typical corner, from the sign-off's table of
# every instance on the workload
if {[info exists ::env(CAPTURE_POWER)] && $::env(CAPTURE_POWER) ne ""} {
    if {![file exists $::env(CAPTURE_POWER)]} {
        error "capture_report: no power table $::env(CAPTURE_POWER)"
    }
    set wanted [dict create]
    foreach name $present {
        dict set wanted $name 1
    }
    set total 0.0
    set found 0
    set channel [open $::env(CAPTURE_POWER)]
    gets $channel header
    if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] 5] ne "total_w"} {
        error "capture_report: unexpected power table header: $header"
    }
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[dict exists $wanted [lindex $fields 0]]} {
            set total [expr {$total + [lindex $fields 5]}]
            incr found
        }
    }
    close $channel
    if {$found != [llength $present]} {
        puts "capture_report: [expr {[llength $present] - $found}] capture hold cells missing from the power table"
        row capture_hold_power tt [format %.4f [expr {$total * 1e3}]] mW FAIL
    } else {
        row capture_hold_power tt [format %.4f [expr {$total * 1e3}]] mW power
    }
}

# results
set report [open $out_file w]
puts $report "# $stage, mode capture, corner $corner, parasitics $parasitics"
puts $report [format "%-26s %-14s %-6s %10s %-4s %s" figure class corner value "" result]
foreach line $rows {
    puts $report $line
}
foreach line $details {
    puts $report "cell $line"
}
close $report
puts [exec cat $out_file]
if {$failures} {
    error "capture_report: $failures figures failed at $corner"
}
