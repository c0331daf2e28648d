source flow/open.tcl

read_views
read_verilog $build_dir/synth.v
link_design $design_top
read_sdc constraints/func.sdc
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu_per_um [$block getDbUnitsPerMicron]

# area of the scanned netlist
# Flops are counted at the size of their scan twins, since they are swapped
# after the floorplan and the core is sized for the scanned netlist.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight]}]
        continue
    }
    set twin [$db findMaster [scan_twin [$master getName]]]
    if {$twin ne "NULL"} {
        set master $twin
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set cell_area [expr {$cell_area / $dbu_per_um / $dbu_per_um}]
set macro_area [expr {$macro_area / $dbu_per_um / $dbu_per_um}]

# core outline
# The core keeps the outline of release 1.1, on which the pin map is drawn.
# That outline was sized for the target utilization over the core less the
# keep-out, and the utilization of the present netlist is reported against it.
set row_height 2.72
set site_width 0.46
set keepout_area [expr {$keepout_width * $keepout_height}]
set core_x0 [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($core_margin / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height - $keepout_area)}]
puts [format "floorplan: starting utilization %.2f%% against the target %.0f%%" \
    [expr {100.0 * $start_utilization}] [expr {100.0 * $core_utilization}]]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/make_tracks.tcl

# keep-out for the fuse bank
set keepout_x0 [expr {$core_x1 - $keepout_width}]
set keepout_y0 [expr {$core_y1 - $keepout_height}]
set keepout_box [list [dbu $keepout_x0] [dbu $keepout_y0] [dbu $die_x1] [dbu $die_y1]]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer {met1 met2 met3 met4} {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] {*}$keepout_box
}

# Rows are cut back out of the keep-out, so that neither cells nor their met1
# rails land there.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [dbu $keepout_y0] || [$box xMax] <= [dbu $keepout_x0]} {
        continue
    }
    set name [$row getName]
    set site_master [$row getSite]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set sites [expr {([dbu $keepout_x0] - [lindex $origin 0]) / $spacing}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site_master {*}$origin $orient HORIZONTAL $sites $spacing
}

save_stage 1_floorplan
