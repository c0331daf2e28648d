source flow/open.tcl
source flow/backend.tcl

# A pass for each mode, the first on 12_finish and the second on its result.
set mode $::env(ECO_MODE)
set source [expr {$mode eq "func" ? "12_finish" : "13_eco"}]
open_mode $source $mode
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$source.$corner.spef
}
report_stage 13_eco_before.$mode
set_placement_padding -masters $tie_cell -left 1 -right 1
set_sram_gate_area $sram_gate_area
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# fill out
set block [ord::get_db_block]
remove_fillers
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}

# repair on the extracted layout
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
if {$mode eq "func"} {
    trim_tap_delays $tap_trim_target
}
if {$mode eq "shift"} {
    balance_scan_clock $clock_delay_cell 0
}
repair_limits $mode
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.0

# Cells that the repair left as they were are locked while the new and
# resized ones are legalized, so that the rest of the routing stays valid.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental
puts "13_eco.$mode: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added"

# routes
detailed_route -bottom_routing_layer $signal_min_layer -top_routing_layer $signal_max_layer \
    -output_drc $build_dir/13_eco_route_drc.rpt -droute_end_iter 64 -verbose 1
finish_layout 13_eco

extract_corners 13_eco
report_stage 13_eco.$mode
