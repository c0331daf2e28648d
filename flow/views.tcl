source flow/open.tcl
source flow/backend.tcl

set stage $::env(VIEW_STAGE)
set kind $::env(VIEW_KIND)
set handoff_dir $::env(VIEW_DIR)
file mkdir $handoff_dir

# The abstract blocks every layer that the block uses over the whole die. The
# fuse bank's corner holds nothing below met5, so each of these obstructions
# is cut back to the die less that corner, and the chip can place and route
# there. The met5 obstruction stays whole, because the supply straps cross it.
proc open_keepout {lef_file} {
    global supply_top_layer
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set keep_x [$die xMax]
    set keep_y [$die yMax]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set keep_x [expr {min($keep_x, [$box xMin])}]
        set keep_y [expr {min($keep_y, [$box yMin])}]
    }
    if {$keep_x == [$die xMax] || $keep_y == [$die yMax]} {
        error "views: the database has no keep-out"
    }

    set die_box [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
    lassign $die_box x0 y0 x1 y1
    set south [format "RECT  %.3f %.3f %.3f %.3f ;" $x0 $y0 $x1 [microns $keep_y]]
    set west [format "RECT  %.3f %.3f %.3f %.3f ;" $x0 [microns $keep_y] [microns $keep_x] $y1]

    set channel [open $lef_file]
    set lines [split [read $channel] "\n"]
    close $channel
    set edited {}
    set in_obstruction 0
    set layer ""
    set opened 0
    foreach line $lines {
        set text [string trim $line]
        if {$text eq "OBS"} {
            set in_obstruction 1
            lappend edited $line
            continue
        } elseif {$text eq "END"} {
            set in_obstruction 0
        }
        if {!$in_obstruction || [regexp {^LAYER (\S+) ;$} $text -> layer] || $layer eq $supply_top_layer} {
            lappend edited $line
            continue
        }
        if {![regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $text -> rx0 ry0 rx1 ry1]} {
            error "views: unexpected obstruction line on $layer: $text"
        }
        foreach value [list $rx0 $ry0 $rx1 $ry1] edge $die_box {
            if {abs($value - $edge) > 0.001} {
                error "views: obstruction on $layer is not the whole die: $text"
            }
        }
        set indent [string range $line 0 [expr {[string first R $line] - 1}]]
        lappend edited "$indent$south" "$indent$west"
        incr opened
    }
    if {!$opened} {
        error "views: no obstruction in $lef_file to open"
    }

    set channel [open $lef_file w]
    puts -nonewline $channel [join $edited "\n"]
    close $channel
    puts [format "views: keep-out %.2f %.2f to the die corner opened on %d layers" [microns $keep_x] [microns $keep_y] $opened]
}

if {$kind eq "abstract"} {
    open_corners $stage slow
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_top.lef
    open_keepout $handoff_dir/$design_top.lef
    write_verilog -remove_cells [concat $fill_cells $tap_cell] $handoff_dir/$design_top.v
    write_verilog -include_pwr_gnd -remove_cells $fill_cells $handoff_dir/$design_top.pg.v

} elseif {$kind eq "sdc"} {
    # The port delays refer to the register nearest the mean clock arrival,
    # so the parasitics are read before the constraints and that register is
    # chosen on the extracted layout. Only the slow corner is loaded, or every
    # driving cell would be written bound to the slow library.
    # VIEW_SDC names the file; in func, CORE_PERIOD_NS gives the grade.
    set mode $::env(VIEW_MODE)
    open_corners $stage slow
    read_spef $handoff_dir/$design_top.slow.spef
    set ::clock_tree_built 1
    read_constraints constraints/$mode.sdc
    write_sdc -map_hpins $handoff_dir/$::env(VIEW_SDC)

} else {
    # One corner a session, because with both loaded the fast view takes the
    # slow clock-to-output.
    # The 83.3 MHz model extracts the parasitics, and the 100 MHz model
    # (VIEW_GRADE) reads them. The two record another minimum period for
    # core_clk and cfg_clk.
    set corner $::env(VIEW_CORNER)
    open_corners $stage $corner
    set library ${design_top}_$corner
    if {[info exists ::env(VIEW_GRADE)]} {
        set library ${design_top}_$::env(VIEW_GRADE)_$corner
    } else {
        extract_parasitics -ext_model_file $extraction_rules($corner)
        write_spef $handoff_dir/$design_top.$corner.spef
    }
    read_spef $handoff_dir/$design_top.$corner.spef

    # The driving cells are left out, or the model would count the port
    # driver into every arc.
    proc set_driving_cell {args} {}
    set ::clock_tree_built 1
    read_constraints constraints/func.sdc
    write_timing_model -corner $corner -library_name $library $handoff_dir/$library.lib
}
