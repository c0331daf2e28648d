source flow/open.tcl
open_stage 2_macros

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
set middle_x [expr {$die_x1 / 2.0}]

proc ports {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    if {![llength $names]} {
        error "pins: no port matches $patterns"
    }
    return $names
}

# The sample and stream pins meet the middle of the central band, between the
# macro rows, where their FIFOs are placed.
set macro_bottom {}
set macro_top {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {psync_ram|rs_ram} [$inst getName]]} {
        set box [$inst getBBox]
        lappend macro_bottom [microns [$box yMin]]
        lappend macro_top [microns [$box yMax]]
    }
}
set band_middle [expr {([tcl::mathfunc::min {*}$macro_bottom] + [tcl::mathfunc::max {*}$macro_top]) / 2.0}]
set band_low [expr {$band_middle - 120.0}]
set band_high [expr {$band_middle + 120.0}]

# south edge
# core_clk, its reset and stop sit at the middle of the south edge, so that the
# core tree starts as close as it can to its farthest sinks. scan_clk sits
# with them, because in shift it drives the same core tree through the
# core_clk mux.
set_io_pin_constraint -pin_names [ports {core_clk core_rst_n core_stop_* scan_clk}] \
    -region bottom:[expr {$middle_x - 15.0}]-[expr {$middle_x + 15.0}]
set_io_pin_constraint -pin_names [ports {s_axil_* cfg_*}] \
    -region bottom:[expr {$middle_x - 260.0}]-[expr {$middle_x - 20.0}]
set_io_pin_constraint -pin_names [ports {status_lock* irq}] \
    -region bottom:[expr {$middle_x + 20.0}]-[expr {$middle_x + 80.0}]

# west and east edges
set_io_pin_constraint -pin_names [ports {sample_* smp_*}] -region left:$band_low-$band_high
set_io_pin_constraint -pin_names [ports {m_axis_* rec_*}] -region right:$band_low-$band_high

# north edge, west half
set_io_pin_constraint -pin_names [ports {scan_mode scan_en scan_in* scan_out*}] -region top:100.0-[expr {$middle_x - 100.0}]

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 20.0

save_stage 3_pins
