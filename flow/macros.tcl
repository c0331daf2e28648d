source flow/open.tcl
open_stage 1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

proc find_macro {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*$name*" [$inst getName]]} {
            return $inst
        }
    }
    error "macros: no SRAM instance matches $name"
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [microns [$master getWidth]] [microns [$master getHeight]]
}

# Top edges are set about 0.8 um above a multiple of 6.9 um, which left the
# router clean access to the SRAM pins on met3 and met4.
proc snap_top {top} {
    global macro_row_pitch macro_top_offset
    expr {floor(($top - $macro_top_offset) / $macro_row_pitch) * $macro_row_pitch + $macro_top_offset}
}

proc put_macro {inst x y orient} {
    set x [expr {round($x / 0.46) * 0.46}]
    set y [expr {round($y / 0.005) * 0.005}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macros: %-28s %-4s at %9.2f %9.2f" [$inst getName] $orient $x $y]
}

# columns
# Both macro rows share four columns. The upper row must end west of the
# keep-out, so the width left over is split between the west edge and the gap
# to the keep-out, and a margin too thin for a tapped row is closed.
set columns {
    {window_ram0 R0 window_ram2 MX}
    {window_ram1 R0 window_ram3 MX}
    {deint_ram1 R0 deint_ram0 MX}
    {survivor_ram1 MX survivor_ram0 R0}
}
set column_widths {}
foreach column $columns {
    lassign $column lower lower_orient upper upper_orient
    set width [tcl::mathfunc::max [lindex [macro_size [find_macro $lower]] 0] [lindex [macro_size [find_macro $upper]] 0]]
    lappend column_widths $width
}
set row_span [expr {$core_x1 - $keepout_width - $core_x0}]
set spare [expr {$row_span - [tcl::mathop::+ {*}$column_widths] - ([llength $columns] - 1) * $macro_spacing}]
if {$spare < 0} {
    error "macros: the upper row needs [expr {-$spare}] um more than the core gives west of the keep-out"
}
set west_gap [expr {$spare / 2.0}]
if {$west_gap < $macro_flush_limit} {
    set west_gap 0.0
}

# rows
# The south band holds the write logic of the lower row and the AXI4-Lite
# registers, the north band that of the upper row.
set south_band [expr {0.14 * ($core_y1 - $core_y0)}]
set north_band [expr {0.048 * ($core_y1 - $core_y0)}]
set x [expr {$core_x0 + $west_gap}]
set lower_row_top $core_y0
set upper_row_bottom $core_y1
foreach column $columns width $column_widths {
    lassign $column lower lower_orient upper upper_orient
    set lower_inst [find_macro $lower]
    lassign [macro_size $lower_inst] lower_width lower_height
    set lower_top [snap_top [expr {$core_y0 + $south_band + $lower_height}]]
    put_macro $lower_inst $x [expr {$lower_top - $lower_height}] $lower_orient
    set lower_row_top [expr {max($lower_row_top, $lower_top)}]

    set upper_inst [find_macro $upper]
    lassign [macro_size $upper_inst] upper_width upper_height
    set upper_top [snap_top [expr {$core_y1 - $north_band}]]
    put_macro $upper_inst $x [expr {$upper_top - $upper_height}] $upper_orient
    set upper_row_bottom [expr {min($upper_row_bottom, $upper_top - $upper_height)}]
    set x [expr {$x + $width + $macro_spacing}]
}

# central band
# psync_ram sits west with its port facing the logic to the east, rs_ram east
# with its port facing the decoder. Each leaves a channel to its edge for the
# port logic and pins.
set band_middle [expr {($lower_row_top + $upper_row_bottom) / 2.0}]
set channel 200.0

set psync [find_macro psync_ram]
lassign [macro_size $psync] width height
set top [snap_top [expr {$band_middle + $height / 2.0}]]
put_macro $psync [expr {$core_x0 + $channel}] [expr {$top - $height}] MY

set rs [find_macro rs_ram]
lassign [macro_size $rs] width height
set top [snap_top [expr {$band_middle + $height / 2.0}]]
put_macro $rs [expr {$core_x1 - $channel - $width}] [expr {$top - $height}] R0

# taps and ties
cut_rows -halo_width_x 2.0 -halo_width_y 2.0 -row_min_width $macro_flush_limit
tapcell -distance 14 -tapcell_master $tap_cell -halo_width_x 2.0 -halo_width_y 2.0 -row_min_width $macro_flush_limit
insert_tiecells $tie_cell/LO -prefix TIE_LO_
insert_tiecells $tie_cell/HI -prefix TIE_HI_

save_stage 2_macros
