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

# hold in every mode
# Hold is repaired with all three modes loaded, so that no repair breaks
# another mode's setup or hold. Capture is loaded last, so that the buffers
# that it alone needs are known and counted.
add_mode func
estimate_parasitics -placement
report_scenes 9_cts_before_hold
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set before [cell_names]
add_mode capture
estimate_parasitics -placement
report_scenes 9_cts_before_capture_hold
report_hold_ends 9_cts_under_hold_margin $hold_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -hold_missed_only
puts "9_cts: [write_new_cells $before $build_dir/9_cts.capture_hold.txt] cells added for capture alone"
detailed_placement
check_placement -verbose

estimate_parasitics -placement
if {[report_scenes 9_cts_shift]} {
    error "9_cts: endpoints still fail after repair"
}
report_stage 9_cts_shift
save_stage 9_cts
