source flow/open.tcl
source flow/backend.tcl

# The scan outputs and the chain wires are constant in the functional
# constraints, so their slew and the hold of shift paths are repaired here.
open_mode 9_cts shift
check_constrained
set_placement_padding -masters $tie_cell -left 1 -right 1

buffer_scan_ports $port_buffer
balance_scan_clock $clock_delay_cell
estimate_parasitics -placement
repair_limits shift
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 9_cts_shift
save_stage 9_cts
