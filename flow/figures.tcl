source flow/settings.tcl

set stage $::env(CHECK_STAGE)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set out_file $::env(CHECK_OUT)
set build_dir [expr {[info exists ::env(CHECK_DIR)] && $::env(CHECK_DIR) ne "" ? $::env(CHECK_DIR) : "build/flrx"}]
set view_dir [expr {[info exists ::env(CHECK_VIEWS)] && $::env(CHECK_VIEWS) ne "" ? $::env(CHECK_VIEWS) : "build/flrx/views"}]

# one corner a session, so that every arrival read below is that corner's
set corner_libs [dict create ss $slow_lib ff $fast_lib]
if {![dict exists $corner_libs $corner]} {
    error "figures: unknown corner $corner"
}
if {$mode ni {func shift}} {
    error "figures: unknown mode $mode"
}
if {![file exists $build_dir/$stage.odb]} {
    error "figures: no database $build_dir/$stage.odb"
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
read_sdc constraints/$mode.sdc

# parasitics
# Without extracted SPEF both corners get the platform's layer values, so the
# RC corner is then not modelled.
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
set rows {}
set reported [dict create]
set failures 0

proc figure {name domain value unit limit verdict} {
    global rows reported failures corner
    lappend rows [format "%-22s %-9s %-6s %10s %-3s %10s  %s" $name $domain $corner $value $unit $limit $verdict]
    dict set reported "$name $domain" 1
    if {$verdict eq "FAIL"} {
        incr failures
    }
}

proc within {value limit} {
    expr {$value <= $limit ? "pass" : "FAIL"}
}

# utilization after the back end
# Taps and fill are left out. The database carries the repair and clock
# buffers, so the figure lies above the starting utilization, which the area
# check judges on the netlist.
if {$mode eq "func"} {
    set dbu [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set free_area [expr {$core_area - $keepout_width * $keepout_height}]
    figure utilization - [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $free_area}]] % - \
        "after the back end"
}

# built tree
set tree_buffers 0
foreach inst [$block getInsts] {
    if {[string match *clkbuf* [[$inst getMaster] getName]]} {
        incr tree_buffers
    }
}
if {$tree_buffers == 0} {
    error "figures: $stage has no clock buffers, so no clock tree was built"
}

# sinks of each domain
# In func each domain has its own clock. In shift scan_clk reaches every
# domain through that domain's clock mux, so the sinks of a domain are the
# register clock pins in the fan-out of its mux, and its insertion is counted
# from the scan input of the mux.
# The layout is built for the 100 MHz grade, whose periods bind: core_clk at
# 10 ns and cfg_clk at 20 ns (constraints/func.sdc).
set domains {core_clk 10.0 cfg_clk 20.0 smp_clk 50.0 rec_clk 20.0}
set scan_period 40.0
set scan_sinks [dict create]
if {$mode eq "shift"} {
    foreach pin [all_registers -clock scan_clk -clock_pins] {
        dict set scan_sinks [get_full_name $pin] 1
    }
}
set sinks [dict create]
set mux_arrival [dict create]
set sink_domain [dict create]
set instance_domain [dict create]
foreach {clock period} $domains {
    if {$mode eq "func"} {
        set pins [all_registers -clock $clock -clock_pins]
        dict set mux_arrival $clock 0.0
    } else {
        set mux u_clkctl_[string map {_clk ""} $clock].u_clock_mux.u_mux
        set pins {}
        foreach pin [get_fanout -from [get_pins $mux/X] -flat -endpoints_only] {
            if {[dict exists $scan_sinks [get_full_name $pin]]} {
                lappend pins $pin
            }
        }
        dict set mux_arrival $clock [get_property [get_pins $mux/A1] arrival_max_rise]
    }
    dict set sinks $clock $pins
    foreach pin $pins {
        set name [get_full_name $pin]
        dict set sink_domain $name $clock
        dict set instance_domain [string range $name 0 [string last / $name]-1] $clock
    }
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
set unused_spares [unused_spares $block]

# every register must be a sink of one domain
# Unused spare flops have their clock on the tie net, so they are counted
# apart. A spare flop in use is a register like any other.
set unclocked {}
set spare_flops 0
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set instance [string range $name 0 [string last / $name]-1]
    if {[dict exists $unused_spares $instance]} {
        incr spare_flops
        continue
    }
    if {![dict exists $sink_domain $name]} {
        lappend unclocked $name
    } elseif {[string match spare_* $instance]} {
        puts [format "figures: used spare flop %s in %s, clock arrival %.3f ns" $instance \
            [dict get $sink_domain $name] [get_property $pin arrival_max_rise]]
    }
}
figure unclocked_sinks - [llength $unclocked] - 0 [expr {[llength $unclocked] ? "FAIL" : "pass"}]
figure spare_flops - $spare_flops - - count
foreach pin [lrange $unclocked 0 9] {
    puts "figures: unclocked sink $pin"
}

# skew and insertion
# Late arrivals carry the 5% derate, so both figures are slightly
# pessimistic. The ungated branch is part of every domain. The core_clk
# insertion in func and the scan_clk insertion from its port are also held to
# the margins that release 1.1 kept under the limit (0.15 and 0.1 ns).
set scan_latest 0.0
set scan_earliest 1e9
foreach {clock period} $domains {
    set base [dict get $mux_arrival $clock]
    set latest 0.0
    set earliest 1e9
    set count 0
    foreach pin [dict get $sinks $clock] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            error "figures: no clock arrival at [get_full_name $pin]"
        }
        set latest [expr {max($latest, $arrival)}]
        set earliest [expr {min($earliest, $arrival)}]
        incr count
    }
    figure sinks $clock $count - - [expr {$count ? "count" : "FAIL"}]
    set gated 0
    foreach pin [dict get $sinks $clock] {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver ne "" && [string match *sdlclkp* [get_property [get_cells -of_objects $driver] ref_name]]
            && ![string match u_clkctl_* [get_full_name [get_cells -of_objects $driver]]]} {
            incr gated
        }
    }
    figure gated_sinks $clock $gated - - count
    if {$count == 0} {
        continue
    }
    if {$mode eq "shift"} {
        figure scan_feed $clock [format %.3f $base] ns - "report"
        set scan_latest [expr {max($scan_latest, $latest)}]
        set scan_earliest [expr {min($scan_earliest, $earliest)}]
    }
    set insertion [expr {$latest - $base}]
    figure insertion_max $clock [format %.3f $insertion] ns 3.500 [within $insertion 3.5]
    if {$mode eq "func" && $clock eq "core_clk"} {
        figure insertion_kept $clock [format %.3f $insertion] ns 3.350 [within $insertion 3.35]
    }
    figure insertion_min $clock [format %.3f [expr {$earliest - $base}]] ns - "report"
    figure skew $clock [format %.3f [expr {$latest - $earliest}]] ns 0.600 [within [expr {$latest - $earliest}] 0.6]
}

# In shift every register is in the one scan_clk domain, so its insertion
# counts from the scan_clk port and its spread covers every sink.
if {$mode eq "shift"} {
    if {$scan_latest <= 0.0} {
        figure insertion_port scan_clk "none" - - "FAIL"
    } else {
        set spread [expr {$scan_latest - $scan_earliest}]
        figure insertion_port scan_clk [format %.3f $scan_latest] ns 3.500 [within $scan_latest 3.5]
        figure insertion_port_kept scan_clk [format %.3f $scan_latest] ns 3.400 [within $scan_latest 3.4]
        figure spread scan_clk [format %.3f $spread] ns 0.600 [within $spread 0.6]
    }
}

# reset release
# In func the release is the delay from the synchronizer output to each reset
# pin, and a pin whose reset comes straight from the port is part of the
# synchronizer. In shift the synchronizers are bypassed, so every reset pin is
# timed from its port, within one scan_clk cycle. Unused spare flops have
# their reset on the tie net, like their clock, and are left out. A reset pin
# tied high by a tie cell never releases, so it is counted apart.
set reset_pins {}
set tied_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $unused_spares [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {RESET_B SET_B}} {
            continue
        }
        set net [$iterm getNet]
        set tied 0
        if {$net ne "NULL"} {
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [[$driver getMTerm] getName] eq "HI"
                    && [[[$driver getInst] getMaster] getName] eq $tie_cell} {
                    set tied 1
                }
            }
        }
        if {$tied} {
            lappend tied_pins [$inst getName]/[[$iterm getMTerm] getName]
        } else {
            lappend reset_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}
if {[llength $tied_pins]} {
    figure tied_reset_pins - [llength $tied_pins] - - count
    foreach pin $tied_pins {
        puts "figures: reset pin $pin tied high"
    }
}
if {![llength $reset_pins]} {
    error "figures: no reset pins found"
}
set paths [find_timing_paths -path_delay max -to $reset_pins -group_path_count [expr {[llength $reset_pins] * 2}] \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
set release [dict create]
set release_pins [dict create]
set reached [dict create]
foreach path_end $paths {
    set end_pin [get_full_name [get_property $path_end endpoint]]
    dict set reached $end_pin 1
    set points [get_property $path_end points]
    set start [get_property [lindex $points 0] pin]
    if {$mode eq "func"} {
        if {[get_property $start is_port]} {
            continue
        }
        set clock [get_name [get_property $path_end endpoint_clock]]
    } else {
        set instance [string range $end_pin 0 [string last / $end_pin]-1]
        set clock [expr {[dict exists $instance_domain $instance] ? [dict get $instance_domain $instance] : "-"}]
    }
    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    if {![dict exists $release $clock] || $delay > [dict get $release $clock]} {
        dict set release $clock $delay
    }
    dict incr release_pins $clock
}
set unreached 0
foreach pin $reset_pins {
    if {![dict exists $reached [get_full_name $pin]]} {
        puts "figures: no timed path to [get_full_name $pin]"
        incr unreached
    }
}
figure untimed_reset_pins - $unreached - 0 [expr {$unreached ? "FAIL" : "pass"}]
if {[dict exists $release_pins -]} {
    figure reset_pins - [dict get $release_pins -] - 0 "FAIL"
}
foreach {clock period} $domains {
    if {$mode eq "shift"} {
        set period $scan_period
    }
    if {![dict exists $release $clock]} {
        continue
    }
    set delay [dict get $release $clock]
    figure reset_pins $clock [dict get $release_pins $clock] - - "count"
    figure reset_release $clock [format %.3f $delay] ns [format %.3f $period] [within $delay $period]
}

# every domain must have every figure
foreach {clock period} $domains {
    foreach name {sinks insertion_max insertion_min skew reset_pins reset_release} {
        if {![dict exists $reported "$name $clock"]} {
            figure $name $clock "none" - - "FAIL"
        }
    }
}

# results
set report [open $out_file w]
puts $report "# $stage, mode $mode, corner $corner, parasitics $parasitics"
puts $report [format "%-22s %-9s %-6s %10s %-3s %10s  %s" figure domain corner value "" limit result]
foreach row $rows {
    puts $report $row
}
close $report
puts [exec cat $out_file]
if {$failures} {
    error "figures: $failures figures failed in $mode at $corner"
}
