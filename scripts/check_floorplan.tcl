source flow/settings.tcl

set results {}

proc record {name passed detail} {
    global results
    set verdict [expr {$passed ? "PASS" : "FAIL"}]
    puts "check_floorplan: $verdict $name: $detail"
    lappend results $passed
}

# A check that cannot run is a failure, never a silent pass.
proc check {name body} {
    if {[catch {uplevel 1 $body} message]} {
        record $name 0 "could not run: $message"
    }
}

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}

# design
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $sram_lef_dir/$master.lef
}
if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
    read_def $::env(CHECK_DEF)
} else {
    set build_dir [expr {[info exists ::env(CHECK_DIR)] && $::env(CHECK_DIR) ne "" ? $::env(CHECK_DIR) : "build/flrx"}]
    set stage [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) ne "" ? $::env(CHECK_STAGE) : "8_place"}]
    read_db $build_dir/$stage.odb
}
if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set keepout [list [expr {$core_x1 - 250.0}] [expr {$core_y1 - 200.0}] [um [$die xMax]] [um [$die yMax]]]

# flow settings against the targets
check settings {
    set wrong {}
    foreach {name target} {
        core_utilization 0.46 core_aspect 1.3 keepout_width 250.0 keepout_height 200.0
        signal_min_layer met1 signal_max_layer met4 supply_top_layer met5 scan_chain_count 8
        lockup_cell sky130_fd_sc_hd__dlxtn_1
    } {
        if {[set ::$name] != $target} {
            lappend wrong "$name is [set ::$name], not $target"
        }
    }
    foreach orient $macro_orientations {
        if {$orient ni {R0 MX MY R180}} {
            lappend wrong "macro orientation $orient is allowed"
        }
    }
    record settings [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong ", "] : "as targeted"}]
}

# outline and utilization
# Utilization is taken over the core less the keep-out, without taps and
# fill. The placed design carries the repair buffers, so it may lie a few
# points above the 46% that the core was sized for.
check outline {
    set width [expr {$core_x1 - $core_x0}]
    set height [expr {$core_y1 - $core_y0}]
    set aspect [expr {$width / $height}]
    record outline [expr {abs($aspect - 1.3) <= 0.01}] [format "core %.1f x %.1f um, aspect %.3f" $width $height $aspect]
}
check utilization {
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set free [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - 250.0 * 200.0}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $free}]
    record utilization [expr {$utilization >= 45.0 && $utilization <= 52.0}] [format "%.1f%% (45 to 52%% after repair)" $utilization]
}

# keep-out
check keepout_cells {
    set inside {}
    foreach inst [$block getInsts] {
        if {[overlaps [$inst getBBox] {*}[lmap value $keepout { expr {round($value * [$block getDbUnitsPerMicron])} }]]} {
            lappend inside [$inst getName]
        }
    }
    record keepout_cells [expr {![llength $inside]}] "[llength $inside] instances inside [lrange $inside 0 4]"
}
check keepout_metal {
    set dbu [$block getDbUnitsPerMicron]
    set box [lmap value $keepout { expr {round($value * $dbu)} }]
    set shapes 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} {
                    set layers [list [[[$wire getBlockVia] getBottomLayer] getName] [[[$wire getBlockVia] getTopLayer] getName]]
                } else {
                    set layers [[$wire getTechLayer] getName]
                }
                if {[llength [lsearch -all -inline -regexp $layers {^met[1-4]$}]] && [overlaps $wire {*}$box]} {
                    incr shapes
                }
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            foreach shape [$wire getShapes] {
                if {[regexp {^(li1|met[1-4])$} [[$shape getTechLayer] getName]] && [overlaps $shape {*}$box]} {
                    incr shapes
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach pin_box [$bpin getBoxes] {
                if {[regexp {^met[1-4]$} [[$pin_box getTechLayer] getName]] && [overlaps $pin_box {*}$box]} {
                    incr shapes
                }
            }
        }
    }
    set blocked {}
    foreach obstruction [$block getObstructions] {
        set obstruction_box [$obstruction getBBox]
        if {[$obstruction_box xMin] <= [lindex $box 0] && [$obstruction_box yMin] <= [lindex $box 1]} {
            lappend blocked [[$obstruction_box getTechLayer] getName]
        }
    }
    set unblocked [lmap layer {met1 met2 met3 met4} { expr {$layer in $blocked ? [continue] : $layer} }]
    record keepout_metal [expr {$shapes == 0 && ![llength $unblocked]}] "$shapes met1 to met4 shapes inside, layers without a routing blockage: [expr {[llength $unblocked] ? $unblocked : {none}}]"
}

# pins
check pin_sides {
    set dbu [$block getDbUnitsPerMicron]
    set die_x1 [um [$die xMax]]
    set die_y1 [um [$die yMax]]
    set rules {
        {sample_* smp_*} west
        {m_axis_* rec_*} east
        {s_axil_* cfg_* status_* irq core_*} south
        {scan_*} north_west
        {scan_clk} south
    }
    set misplaced {}
    set counted 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set side ""
        foreach {patterns wanted} $rules {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set side $wanted
                }
            }
        }
        if {$side eq ""} {
            lappend misplaced "$name has no side"
            continue
        }
        set pin_box [$bterm getBBox]
        set x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
        set y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
        set found [expr {$x < 1.0 ? "west" : $x > $die_x1 - 1.0 ? "east" : $y < 1.0 ? "south" : $y > $die_y1 - 1.0 ? "north" : "inside"}]
        if {$found eq "north" && $x < $die_x1 / 2.0} {
            set found north_west
        }
        if {$found ne $side} {
            lappend misplaced "$name on $found"
        }
        incr counted
    }
    record pin_sides [expr {![llength $misplaced]}] "$counted pins, misplaced: [expr {[llength $misplaced] ? [lrange $misplaced 0 5] : {none}}]"
}

# macros
check macros {
    set wrong {}
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        incr count
        set box [$inst getBBox]
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            lappend wrong "[$inst getName] [$inst getOrient]"
        }
        if {![$inst isFixed]} {
            lappend wrong "[$inst getName] not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend wrong "[$inst getName] outside the core"
        }
    }
    record macros [expr {$count == 10 && ![llength $wrong]}] "$count macros, faults: [expr {[llength $wrong] ? $wrong : {none}}]"
}

# scan chains
# Each chain is traced back from its scan_out gate through the scan data pins
# to its scan_in port. The tree of a flop is the cell that drives its clock.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Repair may put buffers or pairs of inverters on a scan net. Any cell with
# one input A and one output counts as such.
proc through_buffers {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list $net $driver]
        }
        set inst [$driver getInst]
        set signals [lmap iterm [$inst getITerms] {
            expr {[[$iterm getMTerm] getSigType] in {POWER GROUND} ? [continue] : [[$iterm getMTerm] getName]}
        }]
        if {[llength $signals] != 2 || "A" ni $signals} {
            return [list $net $driver]
        }
        set net [[$inst findITerm A] getNet]
    }
}

check scan_chains {
    set faults {}
    set chains 0
    set total_lockups 0
    for {set index 0} {$index < 64} {incr index} {
        set port [$block findBTerm scan_out\[$index\]]
        if {$port eq "NULL"} {
            break
        }
        lassign [through_buffers [$port getNet]] net driver
        if {$driver eq "" || ![string match *and2* [[[$driver getInst] getMaster] getName]]} {
            lappend faults "scan_out\[$index\] is not gated"
            continue
        }
        set gate [$driver getInst]
        set gate_inputs [lmap pin {A B} { [[$gate findITerm $pin] getNet] getName }]
        if {"scan_mode" ni $gate_inputs} {
            lappend faults "scan_out\[$index\] is not gated by scan_mode"
        }
        set net [[$gate findITerm [expr {[lindex $gate_inputs 0] eq "scan_mode" ? "B" : "A"}]] getNet]
        set flops 0
        set tree ""
        set latched 0
        while {1} {
            lassign [through_buffers $net] net driver
            if {$driver eq ""} {
                set ports [lmap bterm [$net getBTerms] { $bterm getName }]
                if {"scan_in\[$index\]" ni $ports} {
                    lappend faults "chain $index starts at $ports"
                }
                break
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[regsub {_\d+$} $master ""] eq [regsub {_\d+$} $lockup_cell ""]} {
                set latched 1
                incr total_lockups
                set net [[$inst findITerm D] getNet]
                continue
            }
            if {![regexp {__s(e)?df} $master]} {
                lappend faults "chain $index passes $master [$inst getName]"
                break
            }
            # a bank clock gate is open in shift, so its registers share the tree above it
            set clock [lindex [through_buffers [[$inst findITerm CLK] getNet]] 0]
            for {set depth 0} {$depth < 4} {incr depth} {
                set gate ""
                foreach iterm [$clock getITerms] {
                    if {[$iterm isOutputSignal] && [string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]
                        && ![string match u_clkctl_* [[$iterm getInst] getName]]} {
                        set gate [$iterm getInst]
                    }
                }
                if {$gate eq ""} {
                    break
                }
                set clock [lindex [through_buffers [[$gate findITerm CLK] getNet]] 0]
            }
            set clock_net [$clock getName]
            if {$tree ne "" && $clock_net ne $tree && !$latched} {
                lappend faults "chain $index changes tree at [$inst getName] without a lockup latch"
            }
            set tree $clock_net
            set latched 0
            incr flops
            set net [[$inst findITerm SCD] getNet]
            if {$flops > 100000} {
                lappend faults "chain $index loops"
                break
            }
        }
        incr chains
    }
    record scan_chains [expr {$chains == $scan_chain_count && ![llength $faults]}] "$chains chains, $total_lockups lockup latches, faults: [expr {[llength $faults] ? [lrange $faults 0 4] : {none}}]"
}

# spare clusters
# A register is served by a cluster when every cell of a complete cluster lies
# within 150 um of it (Manhattan, centre to centre). In coordinates u = x + y
# and v = x - y that distance is the larger of |du| and |dv|, so each cluster
# is kept as its extremes in u and v. A cluster is complete while all its
# cells are present and unused.
set spare_mix {
    flop0 sdfrtp flop1 sdfrtp inv0 inv inv1 inv buf0 buf buf1 buf nand2 nand2 nor2 nor2
    and2 and2 or2 or2 xor2 xor2 mux2 mux2 aoi21 a21oi oai21 o21ai tie conb
}
set spare_reach 150.0

proc centre {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_register {master} {
    regexp {^sky130_fd_sc_hd__(s?e?df|dlx|dlr)} $master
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

check spares {
    set unused [unused_spares $block]
    set faults {}
    set clusters [dict create]
    set used [dict create]
    set spare_cells 0
    set instances 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
            incr instances
        }
        if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> cluster role]} {
            continue
        }
        if {![dict exists $spare_mix $role] || ![regexp "^sky130_fd_sc_hd__[dict get $spare_mix $role]_\\d+\$" $master]} {
            lappend faults "[$inst getName] is $master"
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}
                && ([$iterm getNet] eq "NULL" || ([driver_of [$iterm getNet]] eq "" && ![llength [[$iterm getNet] getBTerms]]))} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is open"
            }
        }
        if {[dict exists $unused [$inst getName]]} {
            incr spare_cells
        } else {
            dict lappend used $cluster $role
        }
        lassign [centre $inst] x y
        set u [expr {$x + $y}]
        set v [expr {$x - $y}]
        if {![dict exists $clusters $cluster]} {
            dict set clusters $cluster [list {} $u $u $v $v]
        }
        lassign [dict get $clusters $cluster] roles u0 u1 v0 v1
        dict set clusters $cluster [list [lappend roles $role] [expr {min($u0, $u)}] [expr {max($u1, $u)}] \
            [expr {min($v0, $v)}] [expr {max($v1, $v)}]]
    }

    # A spare flop in use may carry a register name. It is found by a pin that
    # stays on the tie net of its cluster, such as its scan pins.
    set renamed [dict create]
    foreach cluster [dict keys $clusters] {
        set tie_net [$block findNet spare_${cluster}_tie_lo]
        if {$tie_net eq "NULL"} {
            continue
        }
        foreach iterm [$tie_net getITerms] {
            set inst [$iterm getInst]
            if {![string match spare_* [$inst getName]] && [is_register [[$inst getMaster] getName]]} {
                dict set renamed $cluster [$inst getName] 1
            }
        }
    }

    set complete {}
    set in_use 0
    dict for {cluster entry} $clusters {
        set roles [lindex $entry 0]
        set missing [lmap role [dict keys $spare_mix] { expr {$role in $roles ? [continue] : $role} }]
        set renamed_flops [expr {[dict exists $renamed $cluster] ? [dict keys [dict get $renamed $cluster]] : {}}]
        set lost_flops [llength [lsearch -all $missing flop*]]
        if {[llength $missing] > $lost_flops || $lost_flops > [llength $renamed_flops]} {
            lappend faults "cluster $cluster lacks $missing"
        }
        if {![dict exists $used $cluster] && ![llength $missing]} {
            lappend complete [lrange $entry 1 end]
            continue
        }
        set cells [concat [expr {[dict exists $used $cluster] ? [dict get $used $cluster] : {}}] $renamed_flops]
        if {[llength $cells]} {
            incr in_use
            puts "check_floorplan: spare cluster $cluster uses [join $cells {, }]"
        }
    }
    set registers 0
    set far 0
    set worst 0.0
    foreach inst [$block getInsts] {
        if {[dict exists $unused [$inst getName]] || ![is_register [[$inst getMaster] getName]]} {
            continue
        }
        incr registers
        lassign [centre $inst] x y
        set u [expr {$x + $y}]
        set v [expr {$x - $y}]
        set nearest 1e9
        foreach extremes $complete {
            lassign $extremes u0 u1 v0 v1
            set distance [expr {max($u - $u0, $u1 - $u, $v - $v0, $v1 - $v)}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        set worst [expr {max($worst, $nearest)}]
        if {$nearest > $spare_reach} {
            incr far
            if {$far <= 5} {
                lappend faults [format "%s at %.0f um" [$inst getName] $nearest]
            }
        }
    }
    set share [expr {$instances ? 100.0 * $spare_cells / $instances : 0.0}]
    record spares [expr {[llength $complete] && $registers && !$far && ![llength $faults]}] [format \
        "%d complete clusters, %d in use, %d unused spare cells (%.2f%% of %d instances), %d registers, farthest %.1f um (at most %.0f), %d farther, faults: %s" \
        [llength $complete] $in_use $spare_cells $share $instances \
        $registers $worst $spare_reach $far [expr {[llength $faults] ? [lrange $faults 0 5] : {none}}]]
}

# routing layers
check routing_layers {
    set max_level [[$tech findLayer $signal_max_layer] getRoutingLevel]
    set high {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach pin_box [$bpin getBoxes] {
                set level [[$pin_box getTechLayer] getRoutingLevel]
                if {[$bterm getSigType] in {POWER GROUND}} {
                    if {[[$pin_box getTechLayer] getName] ne $supply_top_layer} {
                        lappend high "supply pin [$bterm getName] on [[$pin_box getTechLayer] getName]"
                    }
                } elseif {$level > $max_level} {
                    lappend high "[$bterm getName] on [[$pin_box getTechLayer] getName]"
                }
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $max_level} {
                lappend high "[$net getName] on [[$shape getTechLayer] getName]"
                break
            }
        }
    }
    record routing_layers [expr {![llength $high]}] "signals up to $signal_max_layer, supply pins on $supply_top_layer, faults: [expr {[llength $high] ? [lrange $high 0 4] : {none}}]"
}

set failed [llength [lsearch -all $results 0]]
set passed [expr {[llength $results] - $failed}]
puts "check_floorplan: $passed passed, $failed failed"
if {$failed || ![llength $results]} {
    exit 1
}
