source flow/open.tcl
source flow/backend.tcl

# Three passes, the first on 12_finish and each later one on the result of
# the one before. func repairs setup. shift balances the scan clock again and
# repairs hold in shift and func. capture repairs hold with all three modes
# loaded, and the cells that it adds are those that capture alone needs.
# Every mode of a pass is loaded before anything changes, so that each reads
# the extracted parasitics of the same layout.
set mode $::env(ECO_MODE)
set source [expr {$mode eq "func" ? "12_finish" : "13_eco"}]
open_mode $source [expr {$mode eq "func" ? "func" : "shift"}]
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$source.$corner.spef
}
if {$mode ne "func"} {
    add_mode func $source
}
if {$mode eq "capture"} {
    add_mode capture $source
}
set_mode [expr {$mode eq "func" ? "func" : "shift"}]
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
set before [cell_names]
switch $mode {
    func {
        trim_tap_delays $tap_trim_target
        repair_limits func
        repair_timing -setup -setup_margin 0.0
    }
    shift {
        balance_scan_clock $clock_delay_cell 0
        repair_limits shift
        report_scenes 13_eco_before_hold
        repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0.0 -hold_missed_only
    }
    capture {
        report_scenes 13_eco_before_capture_hold
        report_hold_ends 13_eco_under_hold_margin $eco_hold_margin
        repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0.0 -hold_missed_only
        puts "13_eco: [write_new_cells $before $build_dir/13_eco.capture_hold.txt] cells added for capture alone"
    }
}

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
