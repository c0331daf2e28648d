source flow/open.tcl
source flow/backend.tcl

set stage $::env(ROUTE_STAGE)
open_mode [expr {$stage eq "grt" ? "9_cts" : "10_grt"}] func
set_placement_padding -masters $tie_cell -left 1 -right 1
set_sram_gate_area $sram_gate_area
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

if {$stage eq "grt"} {
    global_route -congestion_report_file $build_dir/10_grt_congestion.rpt -verbose

    # repair on the global routes
    estimate_parasitics -global_routing
    report_stage 10_grt_before_repair
    global_route -start_incremental
    repair_limits func
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental

    # antennas
    repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin
    check_placement -verbose
    check_antennas -report_file $build_dir/10_grt_antenna.rpt

    estimate_parasitics -global_routing
    report_stage 10_grt
    save_stage 10_grt
} else {
    # detailed routes
    detailed_route -bottom_routing_layer $signal_min_layer -top_routing_layer $signal_max_layer \
        -output_drc $build_dir/11_route_drc.rpt -droute_end_iter 64 -verbose 1
    set antenna_count [check_antennas -report_file $build_dir/11_route_antenna.rpt]

    # Diodes added after detailed routing need another pass of the router.
    if {$antenna_count > 0} {
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
        detailed_placement
        detailed_route -bottom_routing_layer $signal_min_layer -top_routing_layer $signal_max_layer \
            -output_drc $build_dir/11_route_drc.rpt -droute_end_iter 64 -verbose 1
        check_antennas -report_file $build_dir/11_route_antenna.rpt
    }
    check_placement -verbose

    estimate_parasitics -global_routing
    report_stage 11_route
    save_stage 11_route
}
