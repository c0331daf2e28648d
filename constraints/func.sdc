# speed grade
# The block has two speed grades on one layout: core_clk at 12 ns (83.3 MHz)
# and at 10 ns (100 MHz), cfg_clk at twice the core period in each. The
# layout is built at 10 ns, the faster grade, and the sign-off of each grade
# sets CORE_PERIOD_NS. Setup uncertainty is 3% of each period.
set core_period 10.0
if {[info exists ::env(CORE_PERIOD_NS)]} {
    set core_period $::env(CORE_PERIOD_NS)
}
if {$core_period != 12.0 && $core_period != 10.0} {
    error "func.sdc: CORE_PERIOD_NS is $core_period ns, and the grades are 12.0 and 10.0 ns"
}
set cfg_period [expr {2.0 * $core_period}]

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# cfg_clk is core_clk divided by two outside the block, rising edges aligned,
# so it is timed against core_clk with no clock group.
create_clock -name cfg_clk -period $cfg_period -waveform [list 0 $core_period] [get_ports cfg_clk]
set_clock_uncertainty -setup [expr {0.03 * $cfg_period}] [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

create_clock -name smp_clk -period 50.0 [get_ports smp_clk]
set_clock_uncertainty -setup 1.5 [get_clocks smp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks smp_clk]

create_clock -name rec_clk -period 20.0 [get_ports rec_clk]
set_clock_uncertainty -setup 0.6 [get_clocks rec_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rec_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode
# Functional use holds both scan controls low, which selects the functional
# clocks at every clock mux and the synchronized resets.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan inputs and scan_clk are held low in functional use.
set_case_analysis 0 [get_ports {scan_in* scan_clk}]

source constraints/electrical.sdc

source /opt/signoff/sdc.tcl

# axi4-lite on cfg_clk
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set cfg_arrival [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg_arrival -max 10.0 $axil_inputs
set_input_delay {*}$cfg_arrival -min 0.0 $axil_inputs
set_output_delay {*}$cfg_arrival -max 12.0 $axil_outputs
set_output_delay {*}$cfg_arrival -min 0.0 $axil_outputs

# sample input on smp_clk
set sample_inputs [get_ports {sample_valid sample_i* sample_q* sample_chan*}]
set smp_arrival [at_mean_arrival smp_clk]
set_input_delay {*}$smp_arrival -max 20.0 $sample_inputs
set_input_delay {*}$smp_arrival -min 0.0 $sample_inputs

# axi4-stream on rec_clk
set axis_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tid* m_axis_tuser m_axis_tvalid}]
set rec_arrival [at_mean_arrival rec_clk]
set_input_delay {*}$rec_arrival -max 9.0 [get_ports m_axis_tready]
set_input_delay {*}$rec_arrival -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$rec_arrival -max 9.0 $axis_outputs
set_output_delay {*}$rec_arrival -min 0.0 $axis_outputs

# status and interrupt on core_clk
set status_outputs [get_ports {status_lock* irq}]
set core_arrival [at_mean_arrival core_clk]
set_output_delay {*}$core_arrival -max 5.4 $status_outputs
set_output_delay {*}$core_arrival -min 0.0 $status_outputs

# stop requests, acknowledges and resets
# The asynchronous ports take a zero delay on their domain's clock only so
# that they start or end timed paths for the bounds below.
foreach {domain period} [list core $core_period cfg $cfg_period smp 50.0 rec 20.0] {
    set_input_delay 0.0 -clock ${domain}_clk [get_ports [list ${domain}_stop_req ${domain}_rst_n]]

    # A stop request is asynchronous and enters a two-flop synchronizer, so it
    # is bounded to one cycle of its domain and has no hold check.
    set_max_delay -ignore_clock_latency $period -from [get_ports ${domain}_stop_req]
    set_false_path -hold -from [get_ports ${domain}_stop_req]

    # The acknowledge is read asynchronously by the requester, so it is
    # bounded to one cycle of its domain and has no hold check.
    set_output_delay 0.0 -clock ${domain}_clk [get_ports ${domain}_stop_ack]
    set_max_delay -ignore_clock_latency $period -to [get_ports ${domain}_stop_ack]
    set_false_path -hold -to [get_ports ${domain}_stop_ack]

    # A reset is asserted asynchronously and released through the reset
    # synchronizers, so the port is bounded to one cycle of its domain and has
    # no hold check.
    set_max_delay -ignore_clock_latency $period -from [get_ports ${domain}_rst_n]
    set_false_path -hold -from [get_ports ${domain}_rst_n]
}

# crossing fifos
foreach {launch capture} {smp_clk core_clk core_clk smp_clk core_clk rec_clk rec_clk core_clk} {
    # Gray pointers and packet counts cross between asynchronous clocks into
    # two-flop synchronizers. The bound of one core_clk period keeps the bits
    # of a pointer within one capture cycle of each other.
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
