# clocks
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan capture mode
# scan_mode selects scan_clk at every clock mux, opens every root gate and
# bypasses the reset synchronizers. scan_en is not held: it falls after the
# last shift edge and rises after the capture edge, so its paths to the scan
# enables of the flops and the test enables of the bank gates are timed.
set_case_analysis 1 [get_ports scan_mode]

# The tester holds the functional clocks low for the whole test.
set_case_analysis 0 [get_ports {core_clk cfg_clk smp_clk rec_clk}]

source constraints/electrical.sdc

source /opt/signoff/sdc.tcl

# scan ports
set scan_arrival [at_mean_arrival scan_clk]
set_input_delay {*}$scan_arrival -max 16.0 [get_ports {scan_en scan_in*}]
set_input_delay {*}$scan_arrival -min 0.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$scan_arrival -max 16.0 [get_ports scan_out*]
set_output_delay {*}$scan_arrival -min 0.0 [get_ports scan_out*]

# functional ports
# The functional inputs are part of each pattern and change only with the
# scan inputs, so they have the same budget.
set functional_inputs [get_ports -filter {direction == input} {sample_* s_axil_* m_axis_* *_stop_req}]
set_input_delay {*}$scan_arrival -max 16.0 $functional_inputs
set_input_delay {*}$scan_arrival -min 0.0 $functional_inputs

# The functional outputs are not strobed in test. They take a zero delay on
# scan_clk so that their paths are timed, are bounded to one scan_clk period
# and have no hold check.
set functional_outputs [get_ports -filter {direction == output} {s_axil_* m_axis_* status_lock* irq *_stop_ack}]
set_output_delay 0.0 -clock scan_clk $functional_outputs
set_max_delay -ignore_clock_latency 40.0 -to $functional_outputs
set_false_path -hold -to $functional_outputs

# resets
# As in shift, the tester changes the resets only at the falling edge of
# scan_clk and the bypassed synchronizers pass them to every flop, so
# recovery is timed to the next rising edge and removal to the one before.
set_input_delay {*}$scan_arrival 20.0 [get_ports {core_rst_n cfg_rst_n smp_rst_n rec_rst_n}]
