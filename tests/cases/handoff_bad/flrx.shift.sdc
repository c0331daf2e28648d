current_design flrx
create_clock -name scan_clk -period 40.0000 [get_ports {core_clk}]
set_clock_uncertainty -setup 1.2000 scan_clk
set_clock_uncertainty -hold 0.0500 scan_clk
set_propagated_clock [get_clocks {scan_clk}]
set_case_analysis 0 [get_ports {core_rst_n}]
set_load -pin_load 0.0200 [get_ports {irq}]
