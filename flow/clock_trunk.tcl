# core trunk
set trunk_cell sky130_fd_sc_hd__clkbuf_16
# 22 taps: with 18 the westernmost tap drove 1.2 mm and 13 spokes, with
# 0.743 ns of slew at ss (limit 0.75), and a repeater half-way on the long
# taps made them later, not earlier. With 20, a tap of 16 loads took 0.8 ns,
# and the latest core registers came 3.352 ns after the port (kept limit
# 3.35) and scan_clk 3.538 ns (limit 3.5).
set trunk_tap_count 22
set trunk_layers met3-met4
set trunk_rounds 20
set trunk_tap_share 1.25
set trunk_root_count 2
set hub_columns 3
set hub_column_pitch 12.0
set row_height 2.72
set free_branch_cell sky130_fd_sc_hd__clkbuf_4
# clkbuf_16: in cfg, smp and rec the branch root drives its leaf buffers and
# bank gates directly, up to 13 loads over 200 um (0.37 ns of slew with clkbuf_8)
set free_root_cell sky130_fd_sc_hd__clkbuf_16

# A tap takes another balancing buffer only while the shortfall of its latest
# register exceeds a whole buffer delay, so no tap ends later than the latest
# tap, because insertion binds harder than skew. An ungated branch takes
# buffers until it is no longer early, because a late release of its reset is
# the safe side for removal, but in core_clk never past the latest tap. The
# delay is taken at 0.2 ns until one is timed.
set first_delay_step 0.2
set tap_step_share 1.0
set free_step_share 0.0
set sram_step_share 0.5

# The core ungated branch stops short of the insertion margin (3.35 ns), with
# room for the routed wires.
set free_core_limit 3.28

proc trunk_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "clock trunk: no instance $name"
    }
    return $inst
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "clock trunk: [$inst getName] drives no net"
}

proc cell_pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "clock trunk: [$inst getName] has no pin $name"
    }
    return $iterm
}

proc move_cell {inst x y} {
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
}

# A new buffer at x y, driven by input_net, with a new net of its own. The
# net must not share the name of the buffer, because a SPEF reader then takes
# its inner nodes (name:N) for pins of the buffer and drops the wire.
proc trunk_buffer {name master x y input_net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    move_cell $inst $x $y
    [cell_pin $inst A] connect $input_net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [cell_pin $inst X] connect $net
    return $net
}

proc centroid {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach {x y} $points {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [expr {[llength $points] / 2}]
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# Sinks are grouped by k-means on Manhattan distance, seeded at quantiles of
# x, so the same placement always gives the same taps. Sinks nearest a centre
# are assigned first, and a full cluster passes the rest on to their next
# centre, because an oversized cluster takes a fourth tree level.
proc sink_clusters {sinks count rounds capacity axis} {
    set keyed [lmap sink $sinks {
        lassign $sink iterm x y
        list [expr {$axis eq "x" ? $x : $axis eq "y" ? $y : $axis eq "sum" ? $x + $y : $x - $y}] $sink
    }]
    set order [lmap item [lsort -real -index 0 $keyed] { lindex $item 1 }]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
        set sink [lindex $order [expr {int(($index + 0.5) * [llength $order] / $count)}]]
        lappend centres [lrange $sink 1 2]
    }
    for {set round 0} {$round < $rounds} {incr round} {
        array unset assigned
        array unset load
        set choices {}
        foreach sink $sinks {
            lassign $sink iterm x y
            set distances [lmap centre $centres {
                expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}
            }]
            lappend choices [list [tcl::mathfunc::min {*}$distances] $sink $distances]
        }
        foreach choice [lsort -real -index 0 $choices] {
            lassign $choice nearest sink distances
            set order [lsort -real -indices $distances]
            set best [lindex $order 0]
            foreach index $order {
                if {![info exists load($index)] || $load($index) < $capacity} {
                    set best $index
                    break
                }
            }
            incr load($best)
            lappend assigned($best) $sink
        }
        set members {}
        for {set index 0} {$index < $count} {incr index} {
            lappend members [expr {[info exists assigned($index)] ? $assigned($index) : {}}]
        }
        set moved 0
        set new_centres {}
        foreach group $members centre $centres {
            if {![llength $group]} {
                lappend new_centres $centre
                continue
            }
            set xs [lsort -real [lmap sink $group { lindex $sink 1 }]]
            set ys [lsort -real [lmap sink $group { lindex $sink 2 }]]
            set middle [expr {[llength $group] / 2}]
            set new_centre [list [lindex $xs $middle] [lindex $ys $middle]]
            if {$new_centre ne $centre} {
                set moved 1
            }
            lappend new_centres $new_centre
        }
        set centres $new_centres
        if {!$moved} {
            break
        }
    }
    set clusters {}
    set cost 0.0
    foreach group $members centre $centres {
        if {[llength $group]} {
            lappend clusters [list $centre [lmap sink $group { lindex $sink 0 }]]
        }
        foreach sink $group {
            set cost [expr {$cost + abs([lindex $sink 1] - [lindex $centre 0]) + abs([lindex $sink 2] - [lindex $centre 1])}]
        }
    }
    return [list $cost $clusters]
}

# The clusters depend on where the centres start, and a small change of the
# placement gave clusters that reached much farther and trees two levels
# deeper under some taps (0.33 ns later at ss). The centres are therefore
# started from four orders of the sinks, and the clusters with the least
# total distance from their sinks to their centres are kept.
proc best_sink_clusters {sinks count rounds capacity} {
    set best {}
    foreach axis {x y sum difference} {
        lassign [sink_clusters $sinks $count $rounds $capacity $axis] cost clusters
        puts [format "clock trunk: clusters from the %s order reach %.0f um in all" $axis $cost]
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $clusters]
        }
    }
    return [lindex $best 1]
}

set block [ord::get_db_block]
set core_area [$block getCoreArea]
set core_bottom [microns [$core_area yMin]]

# root at the pin
# The clock mux and root gate are moved beside core_clk, so that the port
# drives a short net and the gate drives one trunk buffer only.
set core_mux [trunk_inst u_clkctl_core.u_clock_mux.u_mux]
set core_gate [trunk_inst u_clkctl_core.u_clock_gate.u_gate]
set clock_pin [[$block findBTerm core_clk] getBBox]
set pin_x [microns [$clock_pin xCenter]]
move_cell $core_mux [expr {$pin_x - 12.0}] [expr {$core_bottom + 3.0}]
move_cell $core_gate [expr {$pin_x + 4.0}] [expr {$core_bottom + 3.0}]
set gated_net [output_net $core_gate]

set sinks {}
foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
        lassign [pin_location $iterm] x y
        lappend sinks [list $iterm [microns $x] [microns $y]]
    }
}
if {[llength $sinks] < $trunk_tap_count} {
    error "clock trunk: core_clk has only [llength $sinks] gated sinks"
}

# roots
# The root gate drives two roots beside the pin, one for the western and one
# for the eastern taps, each with its own feeder to the hub. A single root
# drove 18 tap inputs and the feeder, and its stage was the slowest of the
# trunk.
set root_nets {}
set root_drivers {}
for {set side 0} {$side < $trunk_root_count} {incr side} {
    set x [expr {$pin_x + 4.0 + ($side - ($trunk_root_count - 1) / 2.0) * $hub_column_pitch}]
    lappend root_nets [trunk_buffer core_trunk_root_$side $trunk_cell $x [expr {$core_bottom + 8.0}] $gated_net]
    lappend root_drivers [trunk_inst core_trunk_root_$side]
}

# taps
# Every tap driver stands at the hub above the pin, so the roots drive
# straight feeders, and each driver runs its own wire to the middle of its
# cluster, where the tree builder puts the root of the leaves. The drivers of
# a root are packed in a block of three columns on its side of the pin,
# because the legalizer scatters cells placed on one point and the root would
# drive that spread too.
#
# The macro rows block met1 to met4, so a tap whose sinks lie on both sides of
# a row reaches some of them only around it. Such a tap was 0.6 ns later than
# the others at ss, and every tap is delayed to the latest. The sinks are
# therefore clustered within the bands that the rows divide, each band with a
# share of the taps by its sinks and at least one.
set core_height [expr {[microns [$core_area yMax]] - $core_bottom}]
set low_rows {}
set high_rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set middle [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
    if {$middle < $core_bottom + $core_height / 3.0} {
        lappend low_rows $middle
    } elseif {$middle > $core_bottom + 2.0 * $core_height / 3.0} {
        lappend high_rows $middle
    }
}
if {![llength $low_rows] || ![llength $high_rows]} {
    error "clock trunk: no macro rows found"
}
set band_limits [list [tcl::mathfunc::max {*}$low_rows] [tcl::mathfunc::min {*}$high_rows]]
set band_sinks [dict create south {} central {} north {}]
foreach sink $sinks {
    set y [lindex $sink 2]
    set band [expr {$y < [lindex $band_limits 0] ? "south" : ($y > [lindex $band_limits 1] ? "north" : "central")}]
    dict lappend band_sinks $band $sink
}
set band_taps [dict create]
set outer_taps 0
foreach band {south north} {
    set count [llength [dict get $band_sinks $band]]
    if {$count} {
        dict set band_taps $band [expr {max(1, int(round(double($trunk_tap_count) * $count / [llength $sinks])))}]
        incr outer_taps [dict get $band_taps $band]
    }
}
dict set band_taps central [expr {$trunk_tap_count - $outer_taps}]
set capacity [expr {int(ceil($trunk_tap_share * [llength $sinks] / $trunk_tap_count))}]
set clusters {}
dict for {band count} $band_taps {
    set members [dict get $band_sinks $band]
    lappend clusters {*}[best_sink_clusters $members $count $trunk_rounds $capacity]
    puts "clock trunk: $count taps for [llength $members] sinks in the $band band"
}
set clusters [lsort -real -index {0 0} $clusters]
set hub_y [lindex [centroid [concat {*}[lmap cluster $clusters { lindex $cluster 0 }]]] 1]
set taps_per_root [expr {int(ceil(double($trunk_tap_count) / $trunk_root_count))}]
set tap_nets {}
set tap_drivers {}
set tap_centres {}
foreach cluster $clusters {
    lassign $cluster centre members
    set index [llength $tap_nets]
    set side [expr {$index / $taps_per_root}]
    set place [expr {$index % $taps_per_root}]
    set column [expr {$place % $hub_columns + 0.5}]
    set row [expr {$place / $hub_columns - $taps_per_root / $hub_columns / 2}]
    set offset [expr {($side - ($trunk_root_count - 1) / 2.0) * 2.0 * $column * $hub_column_pitch}]
    set tap_net [trunk_buffer core_trunk_tap_$index $trunk_cell [expr {$pin_x + $offset}] \
        [expr {$hub_y + $row * $row_height}] [lindex $root_nets $side]]
    foreach iterm $members {
        $iterm disconnect
        $iterm connect $tap_net
    }
    lappend tap_nets $tap_net
    lappend tap_drivers [[net_driver $tap_net] getInst]
    lappend tap_centres $centre
    puts [format "clock trunk: tap %d for %d sinks around %.0f %.0f" $index [llength $members] {*}$centre]
}

# spokes
# Below each tap, the gates and leaf buffers of its cluster are split among
# spokes of about six stages each, one buffer at the middle of each group,
# so that a register lies three stages below its tap: spoke, gate or leaf,
# register. The tree builder would put two levels there and reach the gates
# early. No tap drives more than 12 spokes, because more pins broke the slew
# limit at the far end of a tap's wire.
# Spokes of eight left 3.331 ns to the latest gated registers of the FFT;
# spokes of six took the core tree to 3.232 ns and scan_clk to 3.467 ns.
set spoke_cell sky130_fd_sc_hd__clkbuf_16
set spoke_fanout 6
set spoke_count_max 12
set spoke_count 0
foreach tap_net $tap_nets {
    set members {}
    foreach iterm [$tap_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [pin_location $iterm] x y
            lappend members [list $iterm [microns $x] [microns $y]]
        }
    }
    set count [expr {min($spoke_count_max, max(1, int(ceil(double([llength $members]) / $spoke_fanout))))}]
    set capacity [expr {int(ceil(1.25 * [llength $members] / $count))}]
    foreach group [best_sink_clusters $members $count $trunk_rounds $capacity] {
        lassign $group centre iterms
        set spoke_net [trunk_buffer [$tap_net getName]_spoke_$spoke_count $spoke_cell {*}$centre $tap_net]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $spoke_net
        }
        incr spoke_count
    }
}
puts "clock trunk: $spoke_count spokes below [llength $tap_nets] taps"

# far taps
# A tap whose cluster lies farther than tap_split_reach from the hub gets a
# second driver beside the first, from the same root, and the two share its
# spokes, split at the median of the longer side of their box. Each driver
# then runs its own wire. One driver for the westernmost tap drove 1.2 mm and
# twelve spokes, and the slew at the far spokes was 0.769 ns at ss (limit
# 0.75). A repeater half-way instead added a stage and made the tap later.
set tap_split_reach 900.0
set split_count 0
foreach tap_net [lrange $tap_nets 0 end] driver [lrange $tap_drivers 0 end] {
    lassign [pin_location [cell_pin $driver X]] hub_x hub_y
    set hub_x [microns $hub_x]
    set hub_y [microns $hub_y]
    set spokes {}
    foreach iterm [$tap_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [pin_location $iterm] x y
            lappend spokes [list $iterm [microns $x] [microns $y]]
        }
    }
    set centre [centroid [concat {*}[lmap spoke $spokes { lrange $spoke 1 2 }]]]
    if {[llength $spokes] < 4 || abs([lindex $centre 0] - $hub_x) + abs([lindex $centre 1] - $hub_y) <= $tap_split_reach} {
        continue
    }
    set xs [lmap spoke $spokes { lindex $spoke 1 }]
    set ys [lmap spoke $spokes { lindex $spoke 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $spokes]
    set half [expr {[llength $sorted] / 2}]
    set index [llength $tap_nets]
    set root_net [[cell_pin $driver A] getNet]
    set clone_net [trunk_buffer core_trunk_tap_$index $trunk_cell [expr {$hub_x + $hub_column_pitch / 2.0}] $hub_y $root_net]
    foreach spoke [lrange $sorted $half end] {
        [lindex $spoke 0] disconnect
        [lindex $spoke 0] connect $clone_net
    }
    set kept_centre [centroid [concat {*}[lmap spoke [lrange $sorted 0 [expr {$half - 1}]] { lrange $spoke 1 2 }]]]
    set clone_centre [centroid [concat {*}[lmap spoke [lrange $sorted $half end] { lrange $spoke 1 2 }]]]
    lset tap_centres [lsearch -exact $tap_drivers $driver] $kept_centre
    lappend tap_nets $clone_net
    lappend tap_drivers [trunk_inst core_trunk_tap_$index]
    lappend tap_centres $clone_centre
    incr split_count
    puts [format "clock trunk: %s shares its %d spokes with core_trunk_tap_%d, %.0f um from the hub" \
        [$driver getName] [llength $spokes] $index [expr {abs([lindex $centre 0] - $hub_x) + abs([lindex $centre 1] - $hub_y)}]]
}

# trunk wiring
# The trunk nets are routed on met3 and met4 at twice the spacing, which keeps
# coupling off them. They keep the default width, because the trunk wires act
# as capacitive loads (about 17 ps of wire delay a millimetre), and twice the
# width added a fifth to their capacitance.
create_ndr -name clock_trunk_rule -spacing {met3:met4 *2}
foreach net [concat $root_nets $tap_nets] {
    assign_ndr -ndr clock_trunk_rule -net [$net getName]
    set_net_routing -layers $trunk_layers [get_nets [$net getName]]
}
foreach inst [concat $root_drivers $tap_drivers] {
    set_dont_touch [get_cells [$inst getName]]
}

# far SRAM clock pins
# Most SRAM clock pins face the outer bands, far from any register, so hung
# on the nearest leaf they would load it with a long wire. A pin farther from
# every register than the span of a leaf cluster is taken from the list that
# the clock stage attaches and gets a driver of its own after the tree.
set far_sram_pins {}
if {[info exists sram_clock_pins]} {
    set kept {}
    foreach {iterm net_name} $sram_clock_pins {
        lassign [pin_location $iterm] sram_x sram_y
        set sram_x [microns $sram_x]
        set sram_y [microns $sram_y]
        set nearest Inf
        foreach sink $sinks {
            set nearest [expr {min($nearest, abs([lindex $sink 1] - $sram_x) + abs([lindex $sink 2] - $sram_y))}]
        }
        if {$net_name eq [$gated_net getName] && $nearest > $cts_cluster_diameter} {
            lappend far_sram_pins $iterm
        } else {
            lappend kept $iterm $net_name
        }
    }
    set sram_clock_pins $kept
}

# ungated branch roots
# Each ungated branch gets a buffer of its own beside the clock mux, so that
# its tree is built apart from the root gate and can be delayed as a whole.
# Standing beside the mux, it leaves the mux the same small load before and
# after the branch is delayed, and the gated arrivals do not move with it.
set free_nets {}
foreach domain {core cfg smp rec} {
    set mux [trunk_inst u_clkctl_$domain.u_clock_mux.u_mux]
    set gate_clock [cell_pin [trunk_inst u_clkctl_$domain.u_clock_gate.u_gate] CLK]
    set mux_net [output_net $mux]
    set loads {}
    foreach iterm [$mux_net getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $gate_clock} {
            lappend loads $iterm
        }
    }
    lassign [pin_location [cell_pin $mux X]] x y
    set free_net [trunk_buffer ${domain}_clock_free $free_root_cell [microns $x] [microns $y] $mux_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $free_net
    }
    lappend free_nets $free_net
}
global_connect
detailed_placement

# tap drivers during the build
# Where a tap driver stood near its cluster, the tree builder put its root
# beside the driver and reached the cluster through a chain of buffers, two
# levels more than the other taps. Each tap driver therefore stands at the
# middle of its cluster while the tree is built, and returns to its place at
# the hub afterwards.
set tap_homes {}
foreach driver $tap_drivers centre $tap_centres {
    lappend tap_homes $driver [$driver getLocation]
    move_cell $driver {*}$centre
}

proc return_tap_drivers {} {
    global tap_homes
    foreach {driver location} $tap_homes {
        $driver setLocation {*}$location
    }
}

# nets for the tree builder
# Below each tap the tree builder makes the leaves. The other domains are
# small and keep their own trees, one on each branch after the clock mux.
# The ungated branches of cfg, smp and rec get leaf buffers in groups, as the
# ungated core registers do, and no tree from the tree builder. For the 57
# ungated rec_clk sinks (230 by 160 um) it built four to five levels, padded
# with single-load buffers, 1.26 to 1.31 ns after the branch root at ss, which
# took scan_clk 3.5 to 3.6 ns from its port through the rec mux. Two levels
# (branch root and leaves) reach them in about half that, and the balancing
# below delays the branch as a whole where it comes early.
set clock_tree_nets {}
foreach net $free_nets domain {core cfg smp rec} {
    if {$domain eq "core"} {
        lappend clock_tree_nets [$net getName]
        continue
    }
    # Bank gates stay on the branch root, a level above the registers, so
    # that the registers behind them come about as late as those behind a
    # leaf buffer.
    set sinks {}
    set gate_count 0
    foreach sink [stage_sinks $net] {
        if {[is_bank_gate [[lindex $sink 0] getInst]]} {
            incr gate_count
        } else {
            lappend sinks $sink
        }
    }
    set leaf_count 0
    foreach group [split_sinks $sinks $gate_group_size $gate_group_span] {
        set name ${domain}_free_leaf_$leaf_count
        set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_cell] $name]
        set leaf_net [odb::dbNet_create $block ${name}_net]
        $leaf_net setSigType CLOCK
        [$leaf findITerm A] connect $net
        [$leaf findITerm X] connect $leaf_net
        move_sinks $group $leaf_net
        place_at_centre $leaf $group
        incr leaf_count
    }
    puts "clock trunk: $leaf_count leaf buffers for [llength $sinks] ungated $domain registers, $gate_count bank gates on the branch root"
}
global_connect
detailed_placement
foreach domain {cfg smp rec} {
    lappend clock_tree_nets [[output_net [trunk_inst u_clkctl_$domain.u_clock_gate.u_gate]] getName]
}

# balancing
# The tree builder does not balance nets built apart, so the taps and the
# ungated branches are balanced after it by the procedures below.
proc mean_arrival {iterms} {
    set sum 0.0
    set count 0
    foreach iterm $iterms {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            continue
        }
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {!$count} {
        error "clock trunk: no timed sinks"
    }
    expr {$sum / $count}
}

proc latest_arrival {iterms} {
    set latest ""
    foreach iterm $iterms {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            continue
        }
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
        }
    }
    if {$latest eq ""} {
        error "clock trunk: no timed sinks"
    }
    return $latest
}

proc branch_registers {net} {
    set sinks {}
    foreach tree_net [tree_nets $net] {
        foreach iterm [register_sinks $tree_net] {
            set master [[$iterm getInst] getMaster]
            if {![$master isBlock] && ![string match *clkp* [$master getName]]} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# Delays the loads of a driver, one buffer at a time beside it, until the
# shortfall of its registers against the target is below the given share of
# a buffer delay. The registers are measured by their mean or latest arrival,
# and no buffer is added that would take the latest of them past the limit.
proc delay_behind {driver skip target cell name share measure limit} {
    global first_delay_step
    lassign [pin_location [cell_pin $driver X]] x y
    set step $first_delay_step
    set buffers {}
    set registers [branch_registers [output_net $driver]]
    set start [$measure $registers]
    while {[llength $buffers] < 40} {
        set shortfall [expr {$target - [$measure $registers]}]
        if {$shortfall <= $share * $step || [latest_arrival $registers] + $step > $limit} {
            break
        }
        set loads {}
        foreach iterm [[output_net $driver] getITerms] {
            if {[$iterm isInputSignal] && [lsearch -exact $skip $iterm] < 0} {
                lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        set before [$measure $registers]
        lappend buffers [insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] \
            -location [list [microns $x] [microns $y]] -buffer_name $name -net_name $name]
        detailed_placement
        estimate_parasitics -placement
        set step [expr {[$measure $registers] - $before}]
    }
    foreach buffer $buffers {
        set_dont_touch $buffer
    }
    puts [format "clock trunk: %s %d buffers, %s %.3f to %.3f ns against %.3f ns" \
        $name [llength $buffers] $measure $start [$measure $registers] $target]
}

# Each far SRAM clock pin is driven from the tap net of the nearest tap,
# beside one of its spokes, by a buffer of its own, one stage above the
# registers' gates and leaves. A port gate is moved beside that spoke in the
# same way, and the buffer after it drives the long wire to its pins.
proc hang_far_sram_pins {} {
    global far_sram_pins far_sram_taps tap_drivers tap_centres trunk_cell clock_buffers
    set far_sram_taps {}
    set index 0
    foreach iterm $far_sram_pins {
        lassign [pin_location $iterm] pin_x pin_y
        set pin_x [microns $pin_x]
        set pin_y [microns $pin_y]
        set best_distance Inf
        foreach driver $tap_drivers centre $tap_centres {
            set distance [expr {abs([lindex $centre 0] - $pin_x) + abs([lindex $centre 1] - $pin_y)}]
            if {$distance < $best_distance} {
                set best $driver
                set best_distance $distance
            }
        }
        lappend far_sram_taps $best
        set source [output_net $best]
        set place [net_driver $source]
        foreach load [$source getITerms] {
            set cell [$load getInst]
            if {[$load isInputSignal] && [[$cell getMaster] getName] in $clock_buffers} {
                set place [net_driver [output_net $cell]]
                break
            }
        }
        lassign [pin_location $place] x y
        set gate [$iterm getInst]
        if {[[$gate getMaster] isBlock]} {
            set net [trunk_buffer core_sram_clock_$index $trunk_cell [microns $x] [microns $y] $source]
            $iterm connect $net
        } else {
            # the gate stands at the tap, and a buffer after it drives the long wire
            set gated_net [[$gate findITerm GCLK] getNet]
            set pins [lmap sink [$gated_net getITerms] { expr {[$sink isInputSignal] ? $sink : [continue]} }]
            move_cell $gate [microns $x] [microns $y]
            $iterm connect $source
            set net [trunk_buffer core_sram_clock_$index $trunk_cell [microns $x] [microns $y] $gated_net]
            foreach pin $pins {
                $pin disconnect
                $pin connect $net
            }
        }
        puts [format "clock trunk: %s/%s on %s, %.0f um" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
            [$source getName] [expr {abs([microns $x] - $pin_x) + abs([microns $y] - $pin_y)}]]
        incr index
    }
    global_connect
    detailed_placement
}

# A port gate stands for the SRAM pins behind it, and is timed at the first,
# through the buffers after it.
proc sram_clock_pin {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        return $iterm
    }
    set net [[$inst findITerm GCLK] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} {
                continue
            }
            if {[[[$sink getInst] getMaster] isBlock]} {
                return $sink
            }
            set net [output_net [$sink getInst]]
            break
        }
    }
    error "clock trunk: [$inst getName] drives no SRAM pin"
}

# A far SRAM pin skips the leaf level, and its one stage is quicker than the
# level and leaf wherever its wire is short, so it can come 0.4 ns before the
# registers of its tap. Delay cells are put before its driver until the pin is
# within half a step of the mean register arrival of that tap, but no cell is
# added that would take the pin past the latest register of the tree.
proc delay_far_sram_pins {latest} {
    global far_sram_pins far_sram_taps clock_delay_cell first_delay_step sram_step_share
    set index 0
    foreach iterm $far_sram_pins tap $far_sram_taps {
        set driver core_sram_clock_$index
        set measured [sram_clock_pin $iterm]
        set target [mean_arrival [branch_registers [output_net $tap]]]
        set start [mean_arrival [list $measured]]
        lassign [pin_location [cell_pin [trunk_inst $driver] A]] x y
        set step $first_delay_step
        set buffers {}
        unset_dont_touch [get_cells $driver]
        while {[llength $buffers] < 8} {
            set before [mean_arrival [list $measured]]
            if {$target - $before <= $sram_step_share * $step || $before + $step > $latest} {
                break
            }
            lappend buffers [insert_buffer -buffer_cell $clock_delay_cell -load_pins [get_pins $driver/A] \
                -location [list [microns $x] [microns $y]] -buffer_name ${driver}_delay -net_name ${driver}_delay]
            detailed_placement
            estimate_parasitics -placement
            set step [expr {[mean_arrival [list $measured]] - $before}]
        }
        foreach buffer [concat [get_cells $driver] $buffers] {
            set_dont_touch $buffer
        }
        puts [format "clock trunk: %s %d delay cells, arrival %.3f to %.3f ns against %.3f ns" \
            $driver [llength $buffers] $start [mean_arrival [list $measured]] $target]
        incr index
    }
}

# Taps nearer the hub drive shorter wires and come early, so each is delayed
# toward the latest register of the latest tap, never past it. The far SRAM
# pins and then each ungated branch are delayed to the mean register arrival
# behind their tap or gate.
proc balance_clock_branches {} {
    global tap_drivers trunk_cell free_branch_cell tap_step_share free_step_share free_core_limit
    hang_far_sram_pins
    estimate_parasitics -placement
    set latest 0.0
    foreach driver $tap_drivers {
        set latest [expr {max($latest, [latest_arrival [branch_registers [output_net $driver]]])}]
    }
    foreach driver $tap_drivers {
        delay_behind $driver NULL $latest $trunk_cell [$driver getName]_delay $tap_step_share latest_arrival $latest
    }
    delay_far_sram_pins $latest
    foreach domain {core cfg smp rec} {
        set mux [trunk_inst u_clkctl_$domain.u_clock_mux.u_mux]
        set gate [trunk_inst u_clkctl_$domain.u_clock_gate.u_gate]
        if {$domain eq "core"} {
            set target [mean_arrival [branch_registers [output_net $gate]]]
            set limit [expr {min($latest, $free_core_limit)}]
            delay_behind $mux [cell_pin $gate CLK] $target $free_branch_cell ${domain}_free_delay $free_step_share mean_arrival $limit
        } else {
            # In cfg, smp and rec the branch is delayed toward the latest gated
            # register and never past it: balanced on the mean, the smp branch,
            # whose bank gates stand 440 um from its root, ended 0.18 ns after
            # the gated registers, and scan_clk reached it 3.467 ns after its
            # port at ss.
            set target [latest_arrival [branch_registers [output_net $gate]]]
            delay_behind $mux [cell_pin $gate CLK] $target $free_branch_cell ${domain}_free_delay $free_step_share latest_arrival $target
        }
    }
}
