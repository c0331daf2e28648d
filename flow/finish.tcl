source flow/open.tcl
source flow/backend.tcl

open_mode 11_route func
finish_layout 12_finish

extract_corners 12_finish
report_stage 12_finish
