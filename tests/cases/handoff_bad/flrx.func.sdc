current_design flrx
create_clock -name core_clk -period 12.0000 [get_ports {core_clk}]
set_clock_uncertainty -setup 0.3600 core_clk
set_clock_uncertainty -hold 0.0500 core_clk
set_propagated_clock [get_clocks {core_clk}]
source constraints/electrical.sdc
set core_arrival [at_mean_arrival core_clk]
set_output_delay {*}$core_arrival -max 5.4000 [get_ports {irq}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {irq}]
set_load -pin_load 0.0200 [get_ports {irq}]
