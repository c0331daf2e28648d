source flow/settings.tcl

set stage $::env(CHECK_STAGE)
set mode $::env(CHECK_MODE)
set out_file $::env(CHECK_OUT)
set build_dir [expr {[info exists ::env(CHECK_DIR)] && $::env(CHECK_DIR) ne "" ? $::env(CHECK_DIR) : "build/flrx"}]
set view_dir [expr {[info exists ::env(CHECK_VIEWS)] && $::env(CHECK_VIEWS) ne "" ? $::env(CHECK_VIEWS) : "build/flrx/views"}]
set corners {ss ff}

if {$mode ni {func shift}} {
    error "recovery_removal: unknown mode $mode"
}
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
set corner_libs [dict create ss [list $slow_lib] ff [list $fast_lib]]
foreach corner $corners {
    foreach master $sram_masters {
        dict lappend corner_libs $corner $view_dir/${master}_TT_1p8V_25C.lib
    }
    foreach library [dict get $corner_libs $corner] {
        read_liberty -corner $corner $library
    }
}
read_db $build_dir/$stage.odb

if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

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

# asynchronous pins by liberty function
# A pin is asynchronous when it appears in the clear or preset function of a
# flop or latch group of its cell. Every library of both corners is read, and
# the corners must agree.
proc library_async_pins {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set cell ""
    set found [dict create]
    set pattern {^\s*(?:cell\s*\(\s*"?([^"\s)]+)"?\s*\)|(clear|preset)\s*:\s*"([^"]*)")}
    foreach {match cell_name function expression} [regexp -all -inline -line $pattern $text] {
        if {$cell_name ne ""} {
            set cell $cell_name
            dict set found $cell {}
            continue
        }
        foreach pin [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $expression] {
            dict set found $cell $pin $function
        }
    }
    return $found
}

set corner_functions [dict create]
foreach corner $corners {
    set functions [dict create]
    foreach library [dict get $corner_libs $corner] {
        set functions [dict merge $functions [library_async_pins $library]]
    }
    dict set corner_functions $corner $functions
}
set functions [dict get $corner_functions ss]
if {$functions ne [dict get $corner_functions ff]} {
    error "recovery_removal: the asynchronous pins of the ss and ff libraries differ"
}

# unused spare cells
# A spare_<n>_* cell is a spare only while every signal input sits on
# spare_<n>_tie_lo and no output has a load. The tie cell may drive only that
# net, and the net only inputs of its own cluster. A spare that a metal change
# has connected is an ordinary cell, and so is every cell without the prefix.
proc unused_spares {block} {
    set unused [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> cluster role]} {
            continue
        }
        set tie_net spare_${cluster}_tie_lo
        set free 1
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set on_tie [expr {$net ne "NULL" && [$net getName] eq $tie_net}]
            if {[$mterm getIoType] eq "INPUT" || ($role eq "tie" && [$mterm getName] eq "LO")} {
                set free [expr {$free && $on_tie}]
            } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                set free 0
            }
        }
        if {$free && $role eq "tie"} {
            set net [$block findNet $tie_net]
            if {[llength [$net getBTerms]]} {
                set free 0
            }
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] ne $inst && (![$iterm isInputSignal]
                    || ![string match spare_${cluster}_* [[$iterm getInst] getName]])} {
                    set free 0
                }
            }
        }
        if {$free} {
            dict set unused [$inst getName] $cluster
        }
    }
    return $unused
}

set block [ord::get_db_block]
set unused_spares [unused_spares $block]

set async_pins {}
set function_counts [dict create clear 0 preset 0]
set name_count 0
set spare_flops 0
set spare_pins 0
set tied_pins [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]

    # Unused spare flops have their clock and reset on the tie net, so the
    # timer has no check to give on them.
    if {[dict exists $unused_spares [$inst getName]] && [dict exists $functions $master]} {
        if {[dict size [dict get $functions $master]]} {
            incr spare_flops
            incr spare_pins [dict size [dict get $functions $master]]
        }
        continue
    }
    if {![dict exists $functions $master]} {
        if {[[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL}} {
            error "recovery_removal: no Liberty cell for $master of [$inst getName]"
        }
        continue
    }

    # An active-low pin tied high by a tie cell never releases, so it is
    # listed apart and kept out of both counts.
    set held {}
    dict for {pin function} [dict get $functions $master] {
        set iterm [$inst findITerm $pin]
        if {![string match *_B $pin] || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal] && [[$driver getMTerm] getName] eq "HI"
                && [[[$driver getInst] getMaster] getName] eq $tie_cell} {
                dict set tied_pins [$inst getName]/$pin [$driver getInst]
                lappend held $pin
            }
        }
    }
    dict for {pin function} [dict get $functions $master] {
        if {$pin in $held} {
            continue
        }
        if {[$inst findITerm $pin] eq "NULL"} {
            error "recovery_removal: [$inst getName] has no pin $pin of its $function function"
        }
        lappend async_pins "[$inst getName]/$pin"
        dict incr function_counts $function
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {RESET_B SET_B} && [[$iterm getMTerm] getName] ni $held} {
            incr name_count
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
set pin_count [llength $async_pins]
if {$name_count != $pin_count} {
    error "recovery_removal: $pin_count asynchronous pins by Liberty function, $name_count RESET_B and SET_B pins"
}

# domain of each pin
# The domain is the clock mux whose tree reaches the clock pin of the pin's
# register, in both modes.
set register_clocks [dict create]
foreach pin [all_registers -clock_pins] {
    dict set register_clocks [get_full_name $pin] 1
}
set instance_domain [dict create]
foreach domain {core cfg smp rec} {
    foreach pin [get_fanout -from [get_pins u_clkctl_$domain.u_clock_mux.u_mux/X] -flat -endpoints_only] {
        set name [get_full_name $pin]
        if {[dict exists $register_clocks $name]} {
            dict set instance_domain [string range $name 0 [string last / $name]-1] ${domain}_clk
        }
    }
}

# hold exceptions
# The constraints as the timer holds them are written out, and every
# set_false_path that covers hold is kept with the ports, pins and clocks of
# its -from and -to.
set written_sdc [file rootname $out_file].sdc
write_sdc $written_sdc
set handle [open $written_sdc]
set written [string map [list "\\\n" " "] [read $handle]]
close $handle
set hold_cuts {}
foreach line [split $written \n] {
    if {![string match "set_false_path*" $line] || [string match "*-setup*" $line] || [string match "*-through*" $line]} {
        continue
    }
    set ends [dict create from {} to {}]
    foreach side {from to} {
        set at [string first " -$side " $line]
        if {$at < 0} {
            continue
        }
        set objects [string range $line [expr {$at + [string length " -$side "]}] end]
        set next [string first " -" $objects]
        if {$next >= 0} {
            set objects [string range $objects 0 $next-1]
        }
        foreach {match kind name} [regexp -all -inline {get_(ports|pins|clocks)\s+\{([^\}]*)\}} $objects] {
            dict lappend ends $side "$kind:$name"
        }
    }
    lappend hold_cuts $ends
}

proc removal_cut {start_pin start_clock end_pin end_clock} {
    global hold_cuts
    set start [get_full_name $start_pin]
    set start_kind [expr {[get_property $start_pin is_port] ? "ports" : "pins"}]
    foreach cut $hold_cuts {
        set from [dict get $cut from]
        set to [dict get $cut to]
        if {[llength $to] && "pins:$end_pin" ni $to && "clocks:$end_clock" ni $to} {
            continue
        }
        if {"$start_kind:$start" in $from} {
            return "$start_kind:$start"
        }
        if {"clocks:$start_clock" in $from} {
            return "clocks:$start_clock"
        }
        if {![llength $from]} {
            return "pins:$end_pin"
        }
    }
    return ""
}

# reasons of the exceptions
# Each exception carries its reason in the comment above it. A leading label
# line, which starts in lower case, is left out of the reason, and a variable
# in an object name stands for any name.
set reasons {}
set handle [open constraints/$mode.sdc]
set comment {}
set in_comment 0
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {[string match "#*" $line]} {
        if {!$in_comment} {
            set comment {}
        }
        lappend comment [string trim [string range $line 1 end]]
        set in_comment 1
        continue
    }
    set in_comment 0
    if {[string match "set_false_path*" $line] && ![string match "*-setup*" $line]} {
        while {[llength $comment] > 1 && [string is lower [string index [lindex $comment 0] 0]]} {
            set comment [lrange $comment 1 end]
        }
        set line [regsub -all {\$\{?[A-Za-z_]+\}?} $line *]
        foreach {match kind names} [regexp -all -inline {get_(ports|pins|clocks)\s+([^\]]*)\]} $line] {
            foreach name [string map {"\[list" "" "\{" "" "\}" ""} $names] {
                lappend reasons "$kind:$name" [join $comment " "]
            }
        }
    }
}
close $handle

proc cut_reason {object} {
    global reasons
    foreach {pattern reason} $reasons {
        if {[string match $pattern $object]} {
            return $reason
        }
    }
    return ""
}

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

set path_count [expr {2 * $pin_count}]
set found [dict create]
foreach corner $corners {
    foreach {delay check} {max recovery min removal} {
        set paths [find_timing_paths -corner $corner -path_delay $delay -to $pins \
            -group_path_count $path_count -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach path_end $paths {
            set pin [get_full_name [get_property $path_end endpoint]]
            if {[$path_end check_role] ne $check} {
                error "recovery_removal: the $delay path to $pin ends in a [$path_end check_role] check"
            }
            set start_pin [get_property $path_end startpoint]
            if {[get_property $start_pin is_port]} {
                set reset_net [get_full_name $start_pin]
            } else {
                set reset_net [get_full_name [get_nets -of_objects $start_pin]]
            }
            set clocks [list [get_name [get_property $path_end startpoint_clock]] [get_name [get_property $path_end endpoint_clock]]]
            dict set found $pin $corner $check [list [get_property $path_end slack] [$path_end is_path_delay] \
                [sram_on_path $path_end] $start_pin $reset_net $clocks]
        }
    }
}

# table
# A removal check that the constraints cut on purpose is listed as cut with
# the reason of its exception. Any other pin without a recovery or a removal
# path at a corner is missing and fails the check.
set totals [dict create]
set cut_objects [dict create]
set worst [dict create]
set rows {}
foreach pin [lsort $async_pins] {
    set instance [string range $pin 0 [string last / $pin]-1]
    set domain [expr {[dict exists $instance_domain $instance] ? [dict get $instance_domain $instance] : "-"}]
    set reset_net -
    set slacks {}
    set notes {}
    foreach corner $corners {
        foreach check {recovery removal} {
            dict incr totals "$corner $check" 0
            if {[dict exists $found $pin $corner $check]} {
                lassign [dict get $found $pin $corner $check] slack bound sram start_pin net clocks
                set reset_net $net
                lappend slacks [format %.3f $slack]
                dict incr totals "$corner $check"
                if {$bound} {
                    dict incr totals "$corner $check bound"
                    lappend notes "$corner $check bound"
                }
                if {$sram} {
                    lappend notes "$corner $check estimate"
                }
                if {![dict exists $worst "$corner $check"] || $slack < [lindex [dict get $worst "$corner $check"] 0]} {
                    dict set worst "$corner $check" [list $slack $pin]
                }
                continue
            }
            set object ""
            if {$check eq "removal" && [dict exists $found $pin $corner recovery]} {
                lassign [dict get $found $pin $corner recovery] slack bound sram start_pin net clocks
                set object [removal_cut $start_pin [lindex $clocks 0] $pin [lindex $clocks 1]]
            }
            if {$object ne ""} {
                if {[cut_reason $object] eq ""} {
                    error "recovery_removal: the removal check of $pin is cut at $object with no reason in constraints/$mode.sdc"
                }
                dict set cut_objects $object [cut_reason $object]
                lappend slacks cut
                dict incr totals "$corner $check cut"
            } else {
                lappend slacks MISSING
                dict incr totals "$corner $check missing"
            }
        }
    }
    lappend rows [list $pin $domain {*}$slacks $reset_net [join $notes ", "]]
}

set width [tcl::mathfunc::max {*}[lmap pin $async_pins { string length $pin }]]
set row_format "%-${width}s  %-8s %11s %11s %11s %11s  %-44s %s"
set grade ""
if {$mode eq "func"} {
    set grade ", core_clk [format %.1f [get_property [get_clocks core_clk] period]] ns"
}
set report [open $out_file w]
puts $report "# $stage, mode $mode$grade, parasitics: [join $parasitics {, }]"
puts $report "# netlist $pin_count asynchronous pins by Liberty function ([dict get $function_counts clear] clear,\
    [dict get $function_counts preset] preset), $name_count by pin name RESET_B and SET_B"
puts $report "# spare $spare_flops unused spare flops left out with $spare_pins asynchronous pins, [dict size $tied_pins] pins tied high"
dict for {pin driver} $tied_pins {
    puts $report "# tied $pin by [$driver getName]"
}
puts $report "# slack in ns; bound: recovery timed by a set_max_delay from the reset port; cut: removal cut by a set_false_path -hold"
dict for {object reason} $cut_objects {
    puts $report "# cut [string map {ports: "port " pins: "pin " clocks: "clock "} $object]: $reason"
}
set missing 0
foreach corner $corners {
    foreach check {recovery removal} {
        set checked [dict get $totals "$corner $check"]
        set line "# total $mode $corner $check $checked of $pin_count"
        foreach kind {bound cut missing} {
            set count [expr {[dict exists $totals "$corner $check $kind"] ? [dict get $totals "$corner $check $kind"] : 0}]
            append line ", $kind $count"
            if {$kind eq "missing"} {
                incr missing $count
            }
        }
        puts $report $line
    }
}
foreach corner $corners {
    foreach check {recovery removal} {
        if {[dict exists $worst "$corner $check"]} {
            lassign [dict get $worst "$corner $check"] slack pin
            puts $report [format "# worst %-2s %-8s %9.3f  %s" $corner $check $slack $pin]
        }
    }
}
puts $report [format $row_format pin domain ss_recovery ss_removal ff_recovery ff_removal reset_net notes]
foreach row $rows {
    puts $report [string trimright [format $row_format {*}$row]]
}
close $report

set violations 0
dict for {key value} $worst {
    if {[lindex $value 0] < 0.0} {
        incr violations
    }
}
puts [exec head -16 $out_file]
if {$missing} {
    error "recovery_removal: $missing checks missing in $mode"
}
if {$violations} {
    error "recovery_removal: negative slack in $violations of the corner checks in $mode"
}
