source flow/open.tcl
source flow/backend.tcl

# The scan outputs and the chain wires are constant in the functional
# constraints, so their slew and the hold of shift paths are repaired here.
open_mode 9_cts shift
check_constrained
set_placement_padding -masters $tie_cell -left 1 -right 1

# The feeds' slew is repaired before the domains are balanced: a buffer that
# the repair put on the rec feed after the balancing took scan_clk 0.21 ns
# past the core_clk registers.
buffer_scan_ports $port_buffer
estimate_parasitics -placement
repair_limits shift
balance_scan_clock $clock_delay_cell
estimate_parasitics -placement
repair_limits shift
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 9_cts_shift
save_stage 9_cts
