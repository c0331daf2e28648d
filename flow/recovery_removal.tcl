source flow/settings.tcl

set stage $::env(CHECK_STAGE)
set out_file $::env(CHECK_OUT)
set build_dir build/flrx
set view_dir $build_dir/views
set corners {ss ff}

if {![file exists $build_dir/$stage.odb]} {
    error "recovery_removal: no database $build_dir/$stage.odb"
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $sram_lef_dir/$master.lef
}

# The SRAMs have a typical view only, which both corners use.
define_corners {*}$corners
read_liberty -corner ss $slow_lib
read_liberty -corner ff $fast_lib
foreach corner $corners {
    foreach master $sram_masters {
        read_liberty -corner $corner $view_dir/${master}_TT_1p8V_25C.lib
    }
}
read_db $build_dir/$stage.odb

if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

set ::clock_tree_built 1
read_sdc constraints/func.sdc

# parasitics
# ss takes the maximum RC and ff the minimum. Without extracted SPEF both
# corners get the platform's layer values instead.
set parasitics {}
foreach corner $corners {
    set spef_variable CHECK_SPEF_[string toupper $corner]
    if {[info exists ::env($spef_variable)] && [file exists $::env($spef_variable)]} {
        read_spef -corner $corner $::env($spef_variable)
        lappend parasitics "$corner SPEF $::env($spef_variable)"
    } else {
        lappend parasitics "$corner estimated from placement"
    }
}
if {[llength [lsearch -all $parasitics *estimated*]]} {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
}

# asynchronous pins
set block [ord::get_db_block]
set async_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
            lappend async_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {![llength $async_pins]} {
    error "recovery_removal: no asynchronous pins found"
}
set pins [get_pins $async_pins]
if {[llength $pins] != [llength $async_pins]} {
    error "recovery_removal: [llength $async_pins] asynchronous pins in the database, [llength $pins] found by the timer"
}
set async_pins [lmap pin $pins { get_full_name $pin }]
set path_count [expr {2 * [llength $async_pins]}]

# worst path to each pin
# A path that passes an SRAM pin rests on its typical view and is marked as
# an estimate.
proc sram_on_path {path_end} {
    global sram_masters
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} {
            return 1
        }
    }
    return 0
}

set found [dict create]
foreach corner $corners {
    foreach {delay check} {max recovery min removal} {
        set paths [find_timing_paths -corner $corner -path_delay $delay -to $pins \
            -group_path_count $path_count -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach path_end $paths {
            set pin [get_full_name [get_property $path_end endpoint]]
            set start_pin [get_property $path_end startpoint]
            set start [get_full_name $start_pin]
            set kind [expr {[get_property $start_pin is_port] ? "${check}_bound" : $check}]
            dict set found $pin $corner $check [list [get_property $path_end slack] $kind [sram_on_path $path_end] $start]
        }
    }
}

# table
# A removal check that the constraints cut on purpose (the raw reset into its
# synchronizer) is listed as cut. A pin without a recovery path at either
# corner is missing and fails the report.
set width [tcl::mathfunc::max {*}[lmap pin $async_pins { string length $pin }]]
set missing 0
set rows {}
foreach pin [lsort $async_pins] {
    set row [format "%-*s" $width $pin]
    set marks {}
    set start "-"
    foreach corner $corners {
        foreach check {recovery removal} {
            if {[dict exists $found $pin $corner $check]} {
                lassign [dict get $found $pin $corner $check] slack kind sram start
                append row [format " %9.3f" $slack]
                if {$kind ne $check} {
                    lappend marks "$corner $kind"
                }
                if {$sram} {
                    lappend marks "$corner $check estimate"
                }
            } elseif {$check eq "removal" && [dict exists $found $pin $corner recovery] &&
                      [lindex [dict get $found $pin $corner recovery] 1] eq "recovery_bound"} {
                append row [format " %9s" cut]
            } else {
                append row [format " %9s" MISSING]
                incr missing
            }
        }
    }
    lappend rows [string trimright "$row  $start  [join $marks {, }]"]
}

set worst [dict create]
foreach pin $async_pins {
    foreach corner $corners {
        foreach check {recovery removal} {
            if {[dict exists $found $pin $corner $check]} {
                set slack [lindex [dict get $found $pin $corner $check] 0]
                set key "$corner $check"
                if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
                    dict set worst $key [list $slack $pin]
                }
            }
        }
    }
}

set report [open $out_file w]
puts $report "# $stage, [llength $async_pins] asynchronous pins, parasitics: [join $parasitics {, }]"
puts $report "# slack in ns; bound: a set_max_delay from the reset port; cut: removal not checked by the constraints"
foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] slack pin
    puts $report [format "# worst %-13s %9.3f  %s" $key $slack $pin]
}
puts $report [format "%-*s %9s %9s %9s %9s  %s" $width pin "ss recov" "ss remov" "ff recov" "ff remov" "startpoint  notes"]
foreach row $rows {
    puts $report $row
}
close $report

set violations 0
dict for {key value} $worst {
    if {[lindex $value 0] < 0.0} {
        incr violations
    }
}
puts [exec head -8 $out_file]
if {$missing} {
    error "recovery_removal: $missing checks missing"
}
if {$violations} {
    error "recovery_removal: negative slack in $violations of the corner checks"
}
