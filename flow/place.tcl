source flow/open.tcl
open_stage 6_scan_stitch
read_constraints constraints/func.sdc
set_wire_values
set_dont_use $dont_use_cells

# stage checks
check_constrained
check_macros

# timed placement
global_placement -timing_driven -density $place_density
save_stage 7_global_place

# spare clusters
# The sites are taken from the legalized register places, since the global
# placement leaves some cells over the SRAMs.
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
source flow/spares.tcl
add_spare_clusters

# repair and legalization
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

# results
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -path_group core_clk -fields {slew cap fanout}
report_tns
report_wns

save_stage 8_place
