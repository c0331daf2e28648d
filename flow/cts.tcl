source flow/open.tcl
source flow/backend.tcl

set_thread_count $threads
open_corners 8_place
read_constraints constraints/func.sdc
set_wire_values
check_constrained

# clock mux and root gate of smp
# Global placement leaves each small domain's clock mux and root gate beside
# its clock port, where the stop logic is. The 479 registers behind the smp
# gate stand about 400 um east of it, so its tree spent a level and a long
# wire to reach them, the ungated branch was delayed to match, and scan_clk,
# which comes to that mux over 2.3 mm from its port, reached the smp registers
# 3.65 ns after its port at ss (kept limit 3.4). A mux whose gate is more than
# root_gate_reach from the middle of the gate's registers is moved with its
# gate to that middle: the feed from the scan_clk port is then shorter, the
# gated tree starts among its registers, and the long wires are on the clock
# port's net and on the ungated branch, which has slack to the skew limit.
# The cfg and rec gates stand within 170 um of their registers and stay.
# The stop enable of a moved gate has a whole 50 ns period to cross the gap.
set root_gate_reach 250.0
set moved_domains {}
foreach domain {cfg smp rec} {
    set block [ord::get_db_block]
    set gate [$block findInst u_clkctl_$domain.u_clock_gate.u_gate]
    set mux [$block findInst u_clkctl_$domain.u_clock_mux.u_mux]
    set xs {}
    set ys {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [pin_location $iterm] x y
            lappend xs [microns $x]
            lappend ys [microns $y]
        }
    }
    if {[llength $xs] == 0} {
        error "cts: root gate of $domain drives no pin"
    }
    set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0}]
    set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0}]
    lassign [pin_location [$gate findITerm CLK]] gate_x gate_y
    set distance [expr {abs($x - [microns $gate_x]) + abs($y - [microns $gate_y])}]
    if {$distance > $root_gate_reach} {
        $mux setLocation [dbu $x] [dbu $y]
        $mux setPlacementStatus PLACED
        $gate setLocation [dbu [expr {$x + 8.0}]] [dbu $y]
        $gate setPlacementStatus PLACED
        puts [format "cts: clock mux and root gate of %s moved %.0f um to %.0f %.0f" $domain $distance $x $y]
        lappend moved_domains $domain
    }
}
detailed_placement

# scan clock
# The trees are built under the functional constraints, where scan_clk is a
# constant, and repair in shift leaves clock nets alone, so its feeds are
# built here. The core_clk mux stands beside the port, and its tree is the
# longest, so the port net carries it and one strong repeater only: every
# further load on that net delayed the core registers. That repeater starts
# the feed of the smp mux, whose tree is the deepest of the far domains,
# because a branch buffer before it cost the smp registers a quarter of a
# nanosecond. The other feeds hang on its output, and each has few strong
# repeaters, since at ss a repeater costs far more than a millimetre of trunk
# wire.
set scan_port [[ord::get_db_block] findBTerm scan_clk]
set port_x [microns [[$scan_port getBBox] xCenter]]
set port_y [microns [[$scan_port getBBox] yCenter]]
set first_pin u_clkctl_smp.u_clock_mux.u_mux/A1
set far_pins {}
set other_pins {}
foreach pin [get_pins -of_objects [get_nets scan_clk] -filter "direction == input"] {
    set name [get_full_name $pin]
    if {$name in {u_clkctl_core.u_clock_mux.u_mux/A1 u_clkctl_smp.u_clock_mux.u_mux/A1}} {
        continue
    }
    lappend other_pins $name
}
foreach pin [concat $first_pin $other_pins] {
    lassign [split $pin /] inst_name mterm_name
    lassign [pin_location [[[ord::get_db_block] findInst $inst_name] findITerm $mterm_name]] x y
    if {abs([microns $x] - $port_x) + abs([microns $y] - $port_y) > $scan_clock_step} {
        lappend far_pins $pin
    }
}
repeat_to_pin $first_pin $port_x $port_y $scan_clock_step $scan_feed_cell
set tap_net ""
foreach pin [get_pins -of_objects [get_nets scan_clk] -filter "direction == input"] {
    if {[get_full_name $pin] ni [concat u_clkctl_core.u_clock_mux.u_mux/A1 $other_pins]} {
        set tap_net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]]]
    }
}
if {$tap_net eq ""} {
    error "cts: no repeater at the scan_clk port"
}
foreach pin $other_pins {
    lassign [split $pin /] inst_name mterm_name
    set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $mterm_name]
    $iterm disconnect
    $iterm connect $tap_net
    repeat_to_pin $pin $port_x $port_y $scan_clock_step $scan_feed_cell
}

# the muxes of the far domains drive their root gates and ungated branches harder
foreach pin $far_pins {
    replace_cell [get_cells [lindex [split $pin /] 0]] sky130_fd_sc_hd__mux2_8
}

# port buffers
buffer_ports -buffer_cell $port_buffer

# trees
# The clock muxes and root gates keep their drive strength, because repair
# would size them for data slack.
foreach gate [get_cells u_clkctl_*.u_clock_gate.u_gate] {
    set_dont_touch $gate
    set_dont_touch [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == input && name == CLK"]] -filter "direction == output"]]
}
source flow/clock_gates.tcl
set sram_clock_pins [detach_sram_clocks]
set_placement_padding -masters $tie_cell -left 1 -right 1
source flow/clock_trunk.tcl
foreach buffer [get_cells scan_clkbuf*] {
    set net [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
    assign_ndr -ndr clock_trunk_rule -net [get_full_name $net]
    set_net_routing -layers $trunk_layers $net
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -clk_nets $clock_tree_nets \
    {*}[tree_builder_options $cts_max_skew $cts_max_slew]
return_tap_drivers
restore_bank_gates
attach_sram_clocks $sram_clock_pins
remove_port_buffers

# A moved mux leaves a long port net, which the driver of the outside
# reaches with a slew of 0.80 ns at ss (limit 0.75). Such a port gets a clock
# buffer of its own beside it.
foreach domain $moved_domains {
    set port [[ord::get_db_block] findBTerm ${domain}_clk]
    insert_buffer -buffer_cell $scan_branch_cell -net [get_nets [[$port getNet] getName]] \
        -location [list [microns [[$port getBBox] xCenter]] [microns [[$port getBBox] yCenter]]] \
        -buffer_name ${domain}_clock_port_buffer
}
buffer_bare_branches

# scan enable and reset trees
# The scan_en tree is built again on the final places, now that the bank
# gates have their copies, and the reset tree is built here.
# Its buffers are legalized with every other cell locked, because moving the
# logic around them cost the core 0.4 ns of setup.
build_scan_enable_tree 0

# The reset tree is kept out of repair, which took its root and branches
# apart and strung its leaves in series.
build_reset_trees 1
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(scan_en|reset_(core|cfg|smp|rec))_} [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# repair against the built trees
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_clock_branches
repair_limits func
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# results
estimate_parasitics -placement
report_stage 9_cts

save_stage 9_cts
