source flow/open.tcl

set handoff_dir $::env(HANDOFF_DIR)
set sdc $::env(HANDOFF_SDC)
set kit_dir $pdk_dir/libs.ref

# the kit's own views, not the flow's copies
read_liberty $slow_lib
foreach master $sram_masters {
    read_liberty $kit_dir/sky130_sram_macros/lib/${master}_TT_1p8V_25C.lib
}
read_verilog $handoff_dir/$design_top.v
link_design $design_top

if {[catch {read_constraints $handoff_dir/$sdc} message]} {
    puts "read_handoff_sdc: FAIL $sdc: $message"
    exit 1
}
set report [setup_findings]
if {$report ne ""} {
    puts $report
    puts "read_handoff_sdc: FAIL $sdc: check_setup reports open paths"
    exit 1
}
puts "read_handoff_sdc: PASS $sdc: [llength [all_clocks]] clocks"
