# Six delay buffers are put between the scan_clk port and the scan input of
# the core_clk mux, so that in shift the latest sink of scan_clk is about two
# nanoseconds late and its insertion and spread must both fail.
set block [ord::get_db_block]
set mux [$block findInst u_clkctl_core.u_clock_mux.u_mux]
$mux setDoNotTouch 0
set load u_clkctl_core.u_clock_mux.u_mux/A1
set dbu [expr {double([$block getDbUnitsPerMicron])}]
lassign [$mux getLocation] mux_x mux_y
for {set index 0} {$index < 6} {incr index} {
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_1 -load_pins [get_pins $load] \
        -location [list [expr {$mux_x / $dbu}] [expr {$mux_y / $dbu}]] \
        -buffer_name figures_bad_delay]
    set load "[get_full_name $buffer]/A"
}
puts "figures_slow_scan_feed: six buffers ahead of u_clkctl_core.u_clock_mux.u_mux/A1"
