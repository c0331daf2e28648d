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
proc build_buffer_tree {source prefix root_x root_y keep {branch_cell sky130_fd_sc_hd__buf_8} {root_at_loads 0}} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    set tree {}
    foreach inst [$block getInsts] {
        if {[regexp "^${prefix}_(leaf|branch|trunk|root)" [$inst getName]]} {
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
            if {[$iterm isInputSignal] && ![regexp "^${prefix}_(leaf|branch|trunk|root)" [[$iterm getInst] getName]]} {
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
    foreach {name tile limit cell} [list \
        leaf 120.0 40 sky130_fd_sc_hd__buf_8 \
        branch 480.0 16 $branch_cell \
        trunk 1440.0 16 sky130_fd_sc_hd__buf_16] {
        set loads [scan_enable_level $loads $tile $limit [$db findMaster $cell] ${prefix}_$name]
    }
    set root_net [odb::dbNet_create $block ${prefix}_root_net]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $root_net
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + [$box xCenter]}]
        set sum_y [expr {$sum_y + [$box yCenter]}]
    }
    if {$root_at_loads && [llength $loads]} {
        set root_x [expr {round($sum_x / [llength $loads])}]
        set root_y [expr {round($sum_y / [llength $loads])}]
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
# repeaters of it (up to 22 levels to the far psync pins). In the clock
# stage the repeaters between the mux and the pins are taken out, and a
# domain with 64 asynchronous pins or more gets a planned tree from one
# inverter at the mux. It is built after placement, because a tree held
# through placement moved the smp registers apart and gave their branch a
# fourth level.
proc reset_network {domain} {
    set block [ord::get_db_block]
    set register [$block findInst "u_clkctl_${domain}.async_rst_n_q\$_DFFE_PP0P_"]
    if {$register eq "NULL"} {
        error "reset tree: no reset register in u_clkctl_$domain"
    }
    set mux NULL
    set frontier [list [[$register findITerm Q] getNet]]
    set seen [dict create]
    while {$mux eq "NULL" && [llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]]} {
                    continue
                }
                dict set seen [$inst getName] 1
                if {[regexp {__mux2i_} $master] && [[$iterm getMTerm] getName] eq "A0"} {
                    set mux $inst
                } elseif {[regexp {__(buf|clkbuf)_} $master]} {
                    lappend next [[$inst findITerm X] getNet]
                }
            }
        }
        set frontier $next
    }
    if {$mux eq "NULL"} {
        return [list NULL NULL {} [dict create 0 {} 1 {}] 0]
    }
    set mux_net [[$mux findITerm Y] getNet]

    # repeaters and loads by the number of inversions from the mux
    set repeaters {}
    set loads [dict create 0 {} 1 {}]
    set asynchronous 0
    set frontier [list [list $mux_net 0]]
    while {[llength $frontier]} {
        set next {}
        foreach entry $frontier {
            lassign $entry net polarity
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {__(buf|clkbuf|inv|clkinv)_\d+$} $master] && ![$inst isDoNotTouch]} {
                    lappend repeaters $inst
                    set output NULL
                    foreach term [$inst getITerms] {
                        if {[$term isOutputSignal]} {
                            set output $term
                        }
                    }
                    set flip [regexp {__(inv|clkinv)_} $master]
                    lappend next [list [$output getNet] [expr {$polarity ^ $flip}]]
                } else {
                    dict lappend loads $polarity $iterm
                    if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
                        incr asynchronous
                    }
                }
            }
        }
        set frontier $next
    }
    return [list $mux $mux_net $repeaters $loads $asynchronous]
}

proc build_reset_trees {keep} {
    set block [ord::get_db_block]
    foreach domain {core cfg smp rec} {
        lassign [reset_network $domain] mux mux_net repeaters loads asynchronous
        if {$mux eq "NULL"} {
            puts "tree: the reset of $domain has no inverting scan mux, and is left to repair"
            continue
        }
        if {$asynchronous < 64} {
            puts "tree: the reset of $domain reaches $asynchronous asynchronous pins, and is left to repair"
            continue
        }
        foreach polarity {0 1} {
            foreach iterm [dict get $loads $polarity] {
                $iterm disconnect
            }
        }
        foreach inst $repeaters {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL"} {
                    odb::dbInst_destroy $inst
                    odb::dbNet_destroy $net
                    break
                }
            }
        }
        set invert [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__inv_4] reset_${domain}_invert]
        set source [odb::dbNet_create $block reset_${domain}_net]
        [$invert findITerm A] connect $mux_net
        [$invert findITerm Y] connect $source
        set box [$mux getBBox]
        $invert setLocation [$box xMax] [$box yMin]
        $invert setPlacementStatus PLACED
        foreach iterm [dict get $loads 0] {
            $iterm connect $mux_net
        }
        foreach iterm [dict get $loads 1] {
            $iterm connect $source
        }
        puts "tree: the reset of $domain loses [llength $repeaters] repeaters; [llength [dict get $loads 1]] loads behind the inverter, [llength [dict get $loads 0]] on the mux"
        # Repair does not reach this tree, and a buf_8 branch gave 0.83 ns
        # of slew at ss into its leaves (limit 0.75). The root sits among its
        # trunks, because from a mux placed 700 um away it gave them 0.82 ns.
        build_buffer_tree $source reset_$domain [$box xCenter] [$box yCenter] $keep sky130_fd_sc_hd__buf_16 1
        if {$keep} {
            $invert setDoNotTouch 1
            $source setDoNotTouch 1
        }
    }
}

