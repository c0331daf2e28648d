source flow/open.tcl
open_stage 8_place
set mode $::env(FLOW_MODE)
read_constraints constraints/$mode.sdc
set_wire_values
check_constrained

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_tns
report_wns
