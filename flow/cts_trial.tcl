source flow/open.tcl
open_stage 8_place
read_constraints constraints/func.sdc
set_wire_values
set_dont_use $dont_use_cells

# The tree is built in this session only. Nothing is saved but the report,
# so the placement stays the start of the real clock stage.
set buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list $buffers -sink_clustering_enable -repair_clock_nets
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# insertion delay of core_clk
# The SRAM clock pins are reported apart from the registers. The trial tree
# only estimates the insertion delay; the final tree's skew is measured over
# every sink, SRAM clock pins included (flow/figures.tcl).
set block [ord::get_db_block]
set arrivals [dict create register {} macro {}]
foreach pin [all_registers -clock core_clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
        continue
    }
    set inst [$block findInst [get_full_name [$pin instance]]]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
    dict lappend arrivals $kind [list $arrival [get_property $pin arrival_min_rise]]
}
set report [open $build_dir/cts_trial.rpt w]
foreach kind {register macro} {
    set late [lmap pair [dict get $arrivals $kind] { lindex $pair 0 }]
    set early [lmap pair [dict get $arrivals $kind] { lindex $pair 1 }]
    if {![llength $late]} {
        error "cts trial: no core_clk $kind sinks"
    }
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    puts $report [format "core_clk %s sinks %d, insertion late max %.3f ns, late mean %.3f ns, early min %.3f ns" \
        $kind [llength $late] [tcl::mathfunc::max {*}$late] $mean [tcl::mathfunc::min {*}$early]]
}
set worst [tcl::mathfunc::max {*}[lmap pair [concat {*}[dict values $arrivals]] { lindex $pair 0 }]]
puts $report [format "core_clk insertion %.3f ns against %.3f ns: %s" $worst $cts_insertion_target \
    [expr {$worst <= $cts_insertion_target ? "within" : "over"}]]
close $report
report_clock_skew -clock core_clk
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
puts [exec cat $build_dir/cts_trial.rpt]
