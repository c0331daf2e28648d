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

# scan enable tree
# scan_en is timed in capture, from the tester's edge to the scan enable of
# every flop and the test enable of every bank gate. Each level of its tree
# groups its loads by tile and puts one buffer at the middle of each group:
# leaves of at most 40 pins in 120 um tiles, branches of at most 16 leaves in
# 480 um tiles, trunks in 1440 um tiles, and one root at the port. A group of
# one above the leaves gets no buffer. An earlier tree is taken out first, so
# that the tree can be built again once the bank gates have their copies and
# the cells their places. Nets and cells take different names, because a
# parasitics file that names a cell and a net alike maps the net to the cell.
# The tree of the scan stage is kept out of repair, which takes apart a tree
# on a net that a mode holds constant (placement runs in func). The tree of
# the clock stage is left to repair, which then puts repeaters on its long
# nets, with the case analysis of scan_en lifted, and hold cells where
# capture needs them.
proc scan_enable_level {loads tile limit master prefix} {
    set block [ord::get_db_block]
    set tile [dbu $tile]
    set groups [dict create]
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        dict lappend groups [list [expr {$x / $tile}] [expr {$y / $tile}]] [list $x $y $iterm]
    }
    set inputs {}
    set count 0
    dict for {key members} $groups {
        set members [lsort -integer -index 0 $members]
        for {set start 0} {$start < [llength $members]} {incr start $limit} {
            set chunk [lrange $members $start [expr {$start + $limit - 1}]]
            if {[llength $chunk] == 1 && ![string match *_leaf $prefix]} {
                lappend inputs [lindex $chunk 0 2]
                continue
            }
            set buffer [odb::dbInst_create $block $master ${prefix}_$count]
            set net [odb::dbNet_create $block ${prefix}_net_$count]
            set sum_x 0
            set sum_y 0
            foreach member $chunk {
                lassign $member x y iterm
                $iterm disconnect
                $iterm connect $net
                incr sum_x $x
                incr sum_y $y
            }
            [$buffer findITerm X] connect $net
            $buffer setLocation [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]
            $buffer setPlacementStatus PLACED
            lappend inputs [$buffer findITerm A]
            incr count
        }
    }
    return $inputs
}

# A tree of buffers on a net of many loads. The buffers and nets of an
# earlier tree of the same prefix are taken out first, and its loads joined
# again to the net at its root.
proc build_buffer_tree {source prefix root_x root_y keep} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    set tree {}
    foreach inst [$block getInsts] {
        if {[string match ${prefix}_* [$inst getName]]} {
            lappend tree $inst
        }
    }
    foreach inst $tree {
        $inst setDoNotTouch 0
        [[$inst findITerm X] getNet] setDoNotTouch 0
    }
    set loads {}
    foreach inst $tree {
        set net [[$inst findITerm X] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![string match ${prefix}_* [[$iterm getInst] getName]]} {
                lappend loads $iterm
            }
        }
    }
    foreach inst $tree {
        set net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    foreach iterm $loads {
        $iterm connect $source
    }

    set loads {}
    foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set pins [llength $loads]
    foreach {name tile limit cell} {
        leaf 120.0 40 sky130_fd_sc_hd__buf_8
        branch 480.0 16 sky130_fd_sc_hd__buf_8
        trunk 1440.0 16 sky130_fd_sc_hd__buf_16
    } {
        set loads [scan_enable_level $loads $tile $limit [$db findMaster $cell] ${prefix}_$name]
    }
    set root_net [odb::dbNet_create $block ${prefix}_root_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $root_net
    }
    set root [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_16] ${prefix}_root]
    [$root findITerm A] connect $source
    [$root findITerm X] connect $root_net
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax], $root_x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$root getMaster] getHeight], $root_y))}]
    $root setLocation $x $y
    $root setPlacementStatus PLACED

    set counts [dict create leaf 0 branch 0 trunk 0 root 0]
    foreach inst [$block getInsts] {
        if {[regexp "^${prefix}_(leaf|branch|trunk|root)" [$inst getName] -> level]} {
            dict incr counts $level
            if {$keep} {
                $inst setDoNotTouch 1
                [[$inst findITerm X] getNet] setDoNotTouch 1
            }
        }
    }
    puts "tree: $prefix tree of [dict get $counts leaf] leaf, [dict get $counts branch] branch and\
        [dict get $counts trunk] trunk buffers and a root for $pins pins"
}

proc build_scan_enable_tree {keep} {
    set block [ord::get_db_block]
    set port_box [[$block findBTerm scan_en] getBBox]
    build_buffer_tree [[$block findBTerm scan_en] getNet] scan_en [$port_box xCenter] [$port_box yCenter] $keep
}

# reset trees
# Synthesis leaves each domain's reset as one net from the synchronizer's
# scan mux to every asynchronous pin, and placement's repair made a chain of
# repeaters of it (eleven in series to the far psync pins). Each domain's net
# gets a planned tree instead, rooted at its driver. In the scan stage the
# net is found from the synchronizer's register through the mux and its
# buffers, in the clock stage from the tree's root.
proc reset_source {domain} {
    set block [ord::get_db_block]
    set root [$block findInst reset_${domain}_root]
    if {$root ne "NULL"} {
        return [list [[$root findITerm A] getNet] ""]
    }
    set register [$block findInst "u_clkctl_${domain}.async_rst_n_q\$_DFFE_PP0P_"]
    if {$register eq "NULL"} {
        error "reset tree: no reset register in u_clkctl_$domain"
    }
    set best NULL
    set best_count 0
    set frontier [list [[$register findITerm Q] getNet]]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {RESET_B SET_B}} {
                    continue
                }
                set master [[[$iterm getInst] getMaster] getName]
                if {[regexp {__(buf|inv|clkbuf|mux2i|mux2)_} $master]} {
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
            set count 0
            foreach iterm [$net getITerms] {
                if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {RESET_B SET_B}} {
                    incr count
                }
            }
            if {$count > $best_count} {
                set best $net
                set best_count $count
            }
        }
        set frontier $next
    }
    if {$best eq "NULL"} {
        error "reset tree: the reset of $domain reaches no asynchronous pin"
    }
    return [list $best $best_count]
}

# A domain whose reset net has fewer than 64 asynchronous pins is left to
# repair.
proc build_reset_trees {keep} {
    foreach domain {core cfg smp rec} {
        lassign [reset_source $domain] source count
        if {$count ne "" && $count < 64} {
            puts "tree: the reset of $domain reaches $count asynchronous pins on its widest net, and is left to repair"
            continue
        }
        set driver [net_driver_inst $source]
        set box [$driver getBBox]
        build_buffer_tree $source reset_$domain [$box xCenter] [$box yCenter] $keep
    }
}

proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "reset tree: net [$net getName] has no driver"
}
