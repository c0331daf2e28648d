source flow/settings.tcl

set build_dir build/flrx
set view_dir $build_dir/views

proc read_views {} {
    global tech_lef cell_lef sram_masters sram_lef_dir view_dir slow_lib
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $sram_masters {
        read_lef $sram_lef_dir/$master.lef
    }
    read_liberty $slow_lib
    foreach master $sram_masters {
        read_liberty $view_dir/${master}_TT_1p8V_25C.lib
    }
}

proc open_stage {name} {
    global build_dir
    read_views
    read_db $build_dir/$name.odb
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc set_wire_values {} {
    global platform_dir signal_min_layer signal_max_layer clock_min_layer
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
}

proc scan_twin {name} {
    if {[regexp {^sky130_fd_sc_hd__(df|edf)(.*)$} $name -> kind rest]} {
        return [expr {$kind eq "df" ? "sky130_fd_sc_hd__sdf$rest" : "sky130_fd_sc_hd__sedf$rest"}]
    }
    return ""
}

# Object queries in the constraints must match something. Each query is
# wrapped for the read so that an empty match stops the stage.
proc read_constraints {file} {
    set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach command $commands {
        rename ::$command ::loose_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set found [::loose_COMMAND {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "constraints: COMMAND $args matches nothing"
            }
            return $found
        }]
    }
    try {
        read_sdc $file
    } finally {
        foreach command $commands {
            rename ::$command {}
            rename ::loose_$command ::$command
        }
    }
}

# Every endpoint and port must be constrained, with no clock missing and no
# loop, so any finding of check_setup stops the stage. The clock pins of the
# spare flops (spare_*) are tied low until a metal change uses them, so a list
# of unclocked pins that names only those is taken out of the findings.
proc setup_findings {} {
    with_output_to_variable report { check_setup -verbose }
    set findings {}
    set section {}
    foreach line [concat [split $report \n] Warning:] {
        if {[string match Warning:* $line] || [string match Error:* $line]} {
            set spare_only [regexp {^Warning: There are \d+ unclocked register/latch pins\.$} [lindex $section 0]]
            foreach pin [lrange $section 1 end] {
                if {![regexp {^\s+spare_\d+_flop\d+/CLK$} $pin]} {
                    set spare_only 0
                }
            }
            if {[llength $section] && !$spare_only} {
                lappend findings {*}$section
            }
            set section [list $line]
        } elseif {[string trim $line] ne ""} {
            lappend section $line
        }
    }
    return [join $findings \n]
}

proc check_constrained {} {
    set report [setup_findings]
    if {$report ne ""} {
        puts $report
        error "timing: the constraints leave paths open"
    }
}

proc check_macros {} {
    global macro_orientations
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macros: $name is not fixed in place"
        }
        if {[$inst getOrient] ni $macro_orientations} {
            error "macros: $name is turned [$inst getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macros: $name lies outside the core"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                error "macros: $name overlaps $other"
            }
        }
        foreach blockage [$block getBlockages] {
            set keep [$blockage getBBox]
            if {[$box xMin] < [$keep xMax] && [$keep xMin] < [$box xMax] && [$box yMin] < [$keep yMax] && [$keep yMin] < [$box yMax]} {
                error "macros: $name lies in a placement blockage"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc check_supplies {} {
    global supply_nets
    foreach net $supply_nets {
        check_power_grid -net $net
    }
}
