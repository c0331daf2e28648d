source tools/backend_hooks.tcl

# clock tree
set cts_max_skew 0.45
set cts_cluster_size 24
set cts_cluster_diameter 100.0
set cts_max_slew 0.13
set sram_clock_reach 100.0
# A feed longer than this gets a repeater part-way: at 3 mm the rec feed (2.3
# mm) had one driver at the port, and the slew repair stacked buffers there.
set scan_clock_step 1500.0
set scan_branch_cell sky130_fd_sc_hd__clkbuf_8
set scan_feed_cell sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_delay_cell sky130_fd_sc_hd__clkbuf_2

# repair
# The ECO mends only the ends under its hold margin, which also covers the
# 0.047 ns by which port hold read better with several modes loaded, where
# the port budgets take another reference register than in a session of one
# mode.
set setup_margin 0.1
set hold_margin 0.1
set eco_hold_margin 0.1

# routing
set port_buffer sky130_fd_sc_hd__buf_4
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30
set sram_gate_area 0.06
set layer_adjustments {met1 0.35 met2 0.2 met3 0.15 met4 0.1}

# finish
set fill_cells {
    sky130_fd_sc_hd__fill_8
    sky130_fd_sc_hd__fill_4
    sky130_fd_sc_hd__fill_2
    sky130_fd_sc_hd__fill_1
}
set fill_rules $platform_dir/fill.json
set extraction_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set extraction_rules(slow) $extraction_dir/rules.openrcx.sky130A.max.calibre
set extraction_rules(fast) $extraction_dir/rules.openrcx.sky130A.min.calibre
set sram_lib_dir $build_dir/views

# Both corners are loaded in every back-end session so that repair sees
# setup at ss and hold at ff. The SRAMs have one typical view, read for both.
proc open_corners {name {corners {slow fast}}} {
    global tech_lef cell_lef sram_masters sram_lef_dir sram_lib_dir slow_lib fast_lib build_dir dont_use_cells
    define_corners {*}$corners
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $sram_masters {
        read_lef $sram_lef_dir/$master.lef
    }
    foreach corner $corners {
        read_liberty -corner $corner [set ${corner}_lib]
        foreach master $sram_masters {
            read_liberty -corner $corner $sram_lib_dir/${master}_TT_1p8V_25C.lib
        }
    }
    read_db $build_dir/$name.odb
    set_dont_use $dont_use_cells
}

proc open_mode {name mode {corners {slow fast}}} {
    global threads
    set_thread_count $threads
    open_corners $name $corners
    set ::clock_tree_built 1
    set_mode $mode
    read_constraints constraints/$mode.sdc
    set_wire_values
}

# Another mode in the same session, with a scene for each corner, so that
# repair keeps every loaded mode. The scenes are made before the constraints
# are read, because the port budgets take the mean clock arrival of the mode.
# On a routed stage each scene reads the stage's extracted parasitics.
proc add_mode {mode {spef_stage ""} {corners {slow fast}}} {
    global slow_lib fast_lib sram_masters build_dir
    set_mode $mode
    foreach corner $corners {
        set libraries [list [file rootname [file tail [set ${corner}_lib]]]]
        foreach master $sram_masters {
            lappend libraries ${master}_TT_1p8V_25C_lib
        }
        define_scene ${mode}_$corner -mode $mode -liberty $libraries
        if {$spef_stage ne ""} {
            read_spef -corner ${mode}_$corner $build_dir/$spef_stage.$corner.spef
        }
    }
    read_constraints constraints/$mode.sdc
    set_wire_values
}

# The names of every cell, and those of the cells made since, which are
# written to a file.
proc cell_names {} {
    lmap inst [[ord::get_db_block] getInsts] { $inst getName }
}

proc write_new_cells {before file} {
    set known [dict create]
    foreach name $before {
        dict set known $name 1
    }
    set new {}
    foreach name [cell_names] {
        if {![dict exists $known $name]} {
            lappend new $name
        }
    }
    set channel [open $file w]
    puts $channel [join $new \n]
    close $channel
    return [llength $new]
}

# Parasitics of the routed layout, with the kit's maximum rules for the slow
# corner and its minimum rules for the fast one.
proc extract_corners {name {corners {slow fast}}} {
    global build_dir extraction_rules
    foreach corner $corners {
        extract_parasitics -ext_model_file $extraction_rules($corner)
        write_spef $build_dir/$name.$corner.spef
        read_spef -corner $corner $build_dir/$name.$corner.spef
    }
}

# Metal fill must keep out of the fuse bank's corner, where met1 to met4 are
# obstructed, so the core is filled as two rectangles around it.
proc fill_metal {} {
    global fill_rules
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set keep_x [$core xMax]
    set keep_y [$core yMax]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set keep_x [expr {min($keep_x, [$box xMin])}]
        set keep_y [expr {min($keep_y, [$box yMin])}]
    }
    set x0 [microns [$core xMin]]
    set y0 [microns [$core yMin]]
    set x1 [microns [$core xMax]]
    set y1 [microns [$core yMax]]
    density_fill -rules $fill_rules -area [list $x0 $y0 $x1 [microns $keep_y]]
    density_fill -rules $fill_rules -area [list $x0 [microns $keep_y] [microns $keep_x] $y1]
}

# Filler cells, metal fill and the checks of a routed layout. The database
# and DEF are written before any extraction.
proc finish_layout {name} {
    global fill_cells build_dir
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    fill_metal

    set antennas [check_antennas -report_file $build_dir/$name.antenna.rpt]
    drt::check_drc -output_file $build_dir/$name.drc.rpt
    check_routed_wiring
    check_supplies
    puts "$name: antenna violations $antennas"

    save_stage $name
    write_verilog $build_dir/$name.v
    write_verilog -include_pwr_gnd -remove_cells $fill_cells $build_dir/$name.pg.v
}

proc is_register_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return 1
    }
    expr {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# All nets of a clock tree below one net, through the tree's own buffers and
# the bank clock gates.
proc tree_nets {net} {
    global clock_buffers
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set bank_gate [expr {[string match sky130_fd_sc_hd__sdlclkp* $master] && ![string match u_clkctl_* [$inst getName]]}]
        set leaf_delay [string match core_leaf_*_delay [$inst getName]]
        if {$master ni $clock_buffers && !$bank_gate && !$leaf_delay} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets {*}[tree_nets [$output getNet]]
            }
        }
    }
    return $nets
}

proc register_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[is_register_clock $iterm]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

# Repeaters from a source toward one load pin, one beside the source and
# enough between that no stretch is longer than the step. The last stretch
# runs into the load pin itself.
proc repeat_to_pin {pin_name source_x source_y step cell} {
    set block [ord::get_db_block]
    lassign [split $pin_name /] inst_name mterm_name
    set iterm [[$block findInst $inst_name] findITerm $mterm_name]
    lassign [pin_location $iterm] x y
    set x [microns $x]
    set y [microns $y]
    set distance [expr {abs($x - $source_x) + abs($y - $source_y)}]
    set count [expr {max(1, int(ceil($distance / $step)))}]
    set load $pin_name
    for {set index 1} {$index <= $count} {incr index} {
        set share [expr {double($index) / $count}]
        set location [list [expr {$x + ($source_x - $x) * $share}] [expr {$y + ($source_y - $y) * $share}]]
        set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $load] -location $location -buffer_name scan_clkbuf]
        set load "[get_full_name $buffer]/A"
    }
}

# The tree builder puts a root buffer between each clock port and its mux,
# which stands beside the port. The buffer drives nothing else and costs a
# quarter of a nanosecond of insertion, so the mux is joined to the port net
# again. Repair refuses to remove a buffer at a port, hence the edit by odb.
proc remove_port_buffers {} {
    global clock_buffers
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match u_clkctl_*.u_clock_gate.u_gate [$inst getName]]} {
            lappend gates $inst
        }
    }
    foreach gate $gates {
        set mux [[net_driver [[$gate findITerm CLK] getNet]] getInst]
        foreach iterm [$mux getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            set driver [net_driver $net]
            if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
                continue
            }
            set buffer [$driver getInst]
            set input [$buffer findITerm A]
            if {[[$buffer getMaster] getName] ni $clock_buffers || $input eq "NULL" || ![llength [[$input getNet] getBTerms]]} {
                continue
            }
            set port_net [$input getNet]
            set kept [$mux isDoNotTouch]
            $mux setDoNotTouch 0
            $iterm disconnect
            $iterm connect $port_net
            $mux setDoNotTouch $kept
            puts "clock: [$buffer getName] taken out before [$mux getName]"
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        }
    }
}

# The tree builder can leave a branch of ten registers or fewer on the clock
# mux or the root gate itself. Such a branch gets one clock buffer, so that
# every register is clocked from a tree.
proc buffer_bare_branches {} {
    global clock_buffers
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match u_clkctl_*.u_clock_gate.u_gate [$inst getName]]} {
            continue
        }
        lappend nets [[$inst findITerm GCLK] getNet] [[$inst findITerm CLK] getNet]
    }
    foreach net $nets {
        set bare 0
        foreach sink [register_sinks $net] {
            if {![string match sky130_fd_sc_hd__sdlclkp* [[[$sink getInst] getMaster] getName]]} {
                incr bare
            }
        }
        if {$bare} {
            puts "clock: [$net getName] drives $bare registers without a tree"
            insert_buffer -buffer_cell [lindex $clock_buffers 1] -net [get_nets [$net getName]] -buffer_name bare_clkbuf
        }
    }
}

# In shift, scan_clk reaches each domain through that domain's own mux and
# tree. The domains get delay cells before the scan input of their mux until
# their latest register is within one delay cell of the latest register of
# the latest domain, the core_clk domain included. A delayed domain left
# past all others by more than half a cell loses a delay cell, because
# insertion binds harder than the spread. With only the other domains
# delayed toward core_clk, a deeper smp tree left the spread from the earliest
# core_clk register at 0.596 ns (limit 0.6). The delay of a cell is taken at
# 0.2 ns until one is timed. Before routing the wires are estimated from the
# placement, and on a routed layout the extracted parasitics are kept.
proc balance_scan_clock {cell {estimate 1}} {
    set block [ord::get_db_block]
    set domains {}
    foreach gate [$block getInsts] {
        if {[string match u_clkctl_*.u_clock_gate.u_gate [$gate getName]]} {
            set mux [[net_driver [[$gate findITerm CLK] getNet]] getInst]
            lappend domains [$mux getName] [$gate getName]
        }
    }
    set core_mux u_clkctl_core.u_clock_mux.u_mux
    set steps [dict create]
    set previous [dict create]
    for {set round 0} {$round < 40} {incr round} {
        if {$estimate} {
            estimate_parasitics -placement
        }
        set latest [dict create]
        foreach {mux_name gate_name} $domains {
            set pins {}
            foreach root [list [[[$block findInst $mux_name] findITerm X] getNet] [[[$block findInst $gate_name] findITerm GCLK] getNet]] {
                foreach net [tree_nets $root] {
                    foreach sink [register_sinks $net] {
                        if {![string match sky130_fd_sc_hd__sdlclkp* [[[$sink getInst] getMaster] getName]]} {
                            lappend pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
                        }
                    }
                }
            }
            set arrivals {}
            foreach pin [get_pins $pins] {
                set arrival [get_property $pin arrival_max_rise]
                if {[string is double -strict $arrival]} {
                    lappend arrivals $arrival
                }
            }
            if {![llength $arrivals]} {
                error "clock: no timed register behind $mux_name"
            }
            dict set latest $mux_name [tcl::mathfunc::max {*}$arrivals]
        }
        if {![dict exists $latest $core_mux]} {
            error "clock: no core_clk mux among the clock gates"
        }
        set target [tcl::mathfunc::max {*}[dict values $latest]]
        set early {}
        set late {}
        dict for {mux_name arrival} $latest {
            if {[dict exists $previous $mux_name]} {
                dict set steps $mux_name [expr {abs($arrival - [dict get $previous $mux_name])}]
            }
            set step [expr {[dict exists $steps $mux_name] ? [dict get $steps $mux_name] : 0.2}]
            set feed [net_driver [[[$block findInst $mux_name] findITerm A1] getNet]]
            set delayed [expr {$feed ne "NULL" && [string match scan_delay* [[$feed getInst] getName]]}]
            set others [tcl::mathfunc::max -Inf {*}[dict values [dict remove $latest $mux_name]]]
            if {$delayed && $arrival >= $target && $arrival - $others > $step / 2.0} {
                lappend late $mux_name
            } elseif {$target - $arrival > $step} {
                lappend early $mux_name
            }
        }
        if {![llength $early] && ![llength $late]} {
            dict for {mux_name arrival} $latest {
                puts [format "clock: scan_clk latest arrival behind %s %.3f ns" $mux_name $arrival]
            }
            return
        }
        set previous [dict create]
        foreach mux_name [concat $early $late] {
            dict set previous $mux_name [dict get $latest $mux_name]
            set mux [$block findInst $mux_name]
            set kept [$mux isDoNotTouch]
            $mux setDoNotTouch 0
            if {$mux_name in $early} {
                set location [$mux getLocation]
                insert_buffer -buffer_cell $cell -load_pins [get_pins $mux_name/A1] \
                    -location [list [microns [lindex $location 0]] [microns [lindex $location 1]]] -buffer_name scan_delay
            } else {
                set delay [[net_driver [[$mux findITerm A1] getNet]] getInst]
                set delay_name [$delay getName]
                set input_net [[$delay findITerm A] getNet]
                set output_net [[$delay findITerm X] getNet]
                [$mux findITerm A1] disconnect
                [$mux findITerm A1] connect $input_net
                odb::dbInst_destroy $delay
                odb::dbNet_destroy $output_net
                puts "clock: $delay_name taken out before $mux_name"
            }
            $mux setDoNotTouch $kept
        }
    }
    error "clock: scan_clk arrivals not balanced after 40 rounds"
}

# buffer_ports leaves the scan ports alone in func, where they are
# constants, so in shift each gets one buffer unless its net already ends in
# one.
proc buffer_scan_ports {cell} {
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} {
            continue
        }
        set iterms [[$bterm getNet] getITerms]
        if {[llength $iterms] == 1 && [string match sky130_fd_sc_hd__buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
            continue
        }
        insert_buffer -buffer_cell $cell -net [get_nets [[$bterm getNet] getName]] -buffer_name scan_port_buffer
    }
}

# The SRAM clock pins are taken off their nets before the tree is built, so
# that the builder does not put the macros on a tree of their own. For a pin
# behind its port's clock gate, the clock pin of the gate is taken off, and
# the gate then stands in for the pin.
proc detach_sram_clocks {} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match clk* [[$iterm getMTerm] getName]]} {
                set net [$iterm getNet]
                set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
                if {$driver ne "NULL" && [string match sky130_fd_sc_hd__sdlclkp* [[[$driver getInst] getMaster] getName]]
                    && ![string match u_clkctl_* [[$driver getInst] getName]]} {
                    set iterm [[$driver getInst] findITerm CLK]
                    set net [$iterm getNet]
                    if {[lsearch -exact $detached $iterm] >= 0} {
                        continue
                    }
                }
                if {$net ne "NULL"} {
                    lappend detached $iterm [$net getName]
                    $iterm disconnect
                }
            }
        }
    }
    return $detached
}

# A net that drives clock gates or buffers and no register, one stage above
# the registers.
proc drives_stages {net} {
    set found 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {![string match sky130_fd_sc_hd__sdlclkp* $master] && ![string match sky130_fd_sc_hd__clkbuf* $master]} {
            return 0
        }
        set found 1
    }
    return $found
}

# Each SRAM clock pin then joins the leaf net of its own tree whose driver is
# nearest, so that it is clocked with the registers around it, and a port
# gate the nearest net that drives gates and leaf buffers. A pin far from
# every leaf driver gets a buffer of its own beside it, fed from the net above
# that leaf, because the long wire would slow the clock at the leaf's
# registers.
proc attach_sram_clocks {detached} {
    global sram_clock_reach clock_buffers
    set block [ord::get_db_block]
    foreach {iterm net_name} $detached {
        lassign [pin_location $iterm] pin_x pin_y
        set best NULL
        set best_distance 0
        set stage [expr {![[[$iterm getInst] getMaster] isBlock]}]
        foreach net [tree_nets [$block findNet $net_name]] {
            if {![llength [register_sinks $net]] || ($stage && ![drives_stages $net])} {
                continue
            }
            set driver [net_driver $net]
            if {$driver eq "NULL" || [string match sky130_fd_sc_hd__sdlclkp* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            lassign [pin_location $driver] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq "NULL"} {
            error "clock: no leaf of $net_name for [[$iterm getInst] getName]"
        }
        set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[microns $best_distance] <= $sram_clock_reach} {
            $iterm connect $best
            puts [format "clock: %s on %s, %.0f um from its driver" $pin_name [$best getName] [microns $best_distance]]
            continue
        }
        set parent [[[[net_driver $best] getInst] findITerm A] getNet]
        $iterm connect $parent
        insert_buffer -buffer_cell [lindex $clock_buffers 1] -load_pins [get_pins $pin_name] \
            -location [list [microns $pin_x] [microns $pin_y]] -buffer_name sram_clkbuf
        puts [format "clock: %s on a buffer of its own from %s, %.0f um away" $pin_name [$parent getName] [microns $best_distance]]
    }
}

# The SRAM LEFs carry no antenna values, so their inputs would pass the
# router's antenna check while the layout breaks the rule.
proc set_sram_gate_area {area} {
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set model [$mterm getDefaultAntennaModel]
            if {$model eq "NULL"} {
                $mterm createDefaultAntennaModel
                set model [$mterm getDefaultAntennaModel]
            }
            if {![llength [$model getGateArea]]} {
                $model addGateAreaEntry $area
            }
        }
    }
}

# scan_mode is a constant in every mode and scan_en in func and shift, and
# repair leaves nets with no switching alone, however slow. Their case
# analysis is lifted while the limits are repaired, and the constraints are
# then read again.
proc repair_limits {mode} {
    unset_case_analysis [get_ports {scan_mode scan_en}]
    repair_design
    read_constraints constraints/$mode.sdc
}

# worst setup and hold of every loaded mode and corner, and the count of
# failing endpoints
proc report_scenes {name} {
    set total 0
    foreach scene [sta::get_scenes] {
        set scene [get_name $scene]
        set line "$name: $scene"
        foreach side {max min} {
            set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
            set worst [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
            set failing [llength [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 -slack_max 0.0]]
            append line " $side $worst ($failing failing)"
            incr total $failing
        }
        puts $line
    }
    return $total
}

# the endpoints of each loaded mode and corner under a hold margin
proc report_hold_ends {name margin} {
    foreach scene [sta::get_scenes] {
        set scene [get_name $scene]
        foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 -slack_max $margin] {
            puts [format "%s: %s %s %.3f" $name $scene [get_full_name [get_property $path endpoint]] [get_property $path slack]]
        }
    }
}

proc report_stage {name} {
    foreach corner {slow fast} {
        puts "$name: corner $corner"
        report_clock_latency -corner $corner
        report_clock_skew -corner $corner
        report_check_types -corner $corner -max_delay -min_delay -recovery -removal -format end -digits 4
    }
    foreach side {max min} {
        report_wns -$side
        report_tns -$side
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# tap delays on the routed layout
# The taps are balanced on placement estimates, and the routed wires make
# some taps later than others. A tap whose latest register lies past the
# target loses balancing buffers from the end of its chain, about 0.2 ns
# each, but never so many that its earliest register would come more than
# 0.55 ns before the domain's latest, so that the insertion comes down and
# the skew stays within its limit of 0.6 ns.
set tap_trim_target 3.27
set tap_delay_step 0.2
set skew_budget 0.55
proc trim_tap_delays {target} {
    global tap_delay_step skew_budget
    set block [ord::get_db_block]
    set removed 0
    set domain_earliest Inf
    set domain_latest 0.0
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            set domain_earliest [expr {min($domain_earliest, $arrival)}]
            set domain_latest [expr {max($domain_latest, $arrival)}]
        }
    }
    set floor [expr {min($domain_earliest, $domain_latest - $skew_budget)}]
    foreach tap [lsort [lmap inst [$block getInsts] { expr {[regexp {^core_trunk_tap_\d+$} [$inst getName]] ? [$inst getName] : [continue]} }]] {
        set chain {}
        set net [[[$block findInst $tap] findITerm X] getNet]
        while 1 {
            set next ""
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [string match ${tap}_delay* [[$iterm getInst] getName]]} {
                    set next [$iterm getInst]
                }
            }
            if {$next eq ""} {
                break
            }
            lappend chain $next
            set net [[$next findITerm X] getNet]
        }
        set latest 0.0
        set earliest Inf
        foreach tree_net [tree_nets $net] {
            foreach iterm [register_sinks $tree_net] {
                if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
                    continue
                }
                set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
                if {[string is double -strict $arrival]} {
                    set latest [expr {max($latest, $arrival)}]
                    set earliest [expr {min($earliest, $arrival)}]
                }
            }
        }
        set count [expr {min([llength $chain], int(ceil(($latest - $target) / $tap_delay_step)),
            int(floor(($earliest - $floor) / $tap_delay_step)))}]
        for {set index 0} {$index < $count} {incr index} {
            set buffer [lindex $chain end-$index]
            set input_net [[$buffer findITerm A] getNet]
            set output_net [[$buffer findITerm X] getNet]
            # a far SRAM pin's driver, kept from repair, may hang on the chain
            foreach iterm [$output_net getITerms] {
                if {[$iterm isInputSignal]} {
                    set load [$iterm getInst]
                    set kept [$load isDoNotTouch]
                    $load setDoNotTouch 0
                    $iterm disconnect
                    $iterm connect $input_net
                    $load setDoNotTouch $kept
                }
            }
            if {[$input_net getWire] ne "NULL"} {
                odb::dbWire_destroy [$input_net getWire]
            }
            $buffer setDoNotTouch 0
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output_net
            incr removed
        }
        puts [format "eco: %s latest register %.3f ns, %d of %d balancing buffers removed" $tap $latest [expr {max($count, 0)}] [llength $chain]]
    }
    puts "eco: $removed tap balancing buffers removed"
}

