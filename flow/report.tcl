source flow/open.tcl
source flow/backend.tcl

set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
open_mode $stage $mode
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$stage.$corner.spef
}

report_stage $stage.$mode
