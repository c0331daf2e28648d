source flow/open.tcl
open_stage 2_macros

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# pin table
set pin_table flow/pin_table.csv
set file [open $pin_table]
set rows {}
foreach line [split [read $file] \n] {
    if {[string trim $line] ne "" && ![string match #* $line]} {
        lappend rows [split $line ,]
    }
}
close $file
if {[lindex $rows 0] ne {pin direction layer side x_lo y_lo x_hi y_hi}} {
    error "pins: $pin_table does not start with the column names"
}
set rows [lrange $rows 1 end]

# ports against rows
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        dict set ports [$bterm getName] [$bterm getIoType]
    }
}
set faults {}
set listed {}
foreach row $rows {
    lassign $row name direction
    if {![dict exists $ports $name]} {
        lappend faults "row $name names no port"
    } elseif {[dict get $ports $name] ne $direction} {
        lappend faults "row $name is $direction, the port is [dict get $ports $name]"
    }
    dict set listed $name 1
}
foreach name [dict keys $ports] {
    if {![dict exists $listed $name]} {
        lappend faults "port $name has no row"
    }
}
if {[llength $faults]} {
    error "pins: $pin_table does not match the design: [join $faults {; }]"
}

# pin shapes
# The shapes are drawn in odb because place_pin does not keep them exactly.
# It made a 0.485 um met2 pin 0.49 um long, reaching 2 nm outside the die.
# The status is PLACED, as release 1.1 had it, so that the stage writes the
# same database as that release.
set edges {west 0 south 1 east 2 north 3}
set pins {}
foreach row $rows {
    lassign $row name direction layer_name side x_lo y_lo x_hi y_hi
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "pins: $name is on $layer_name, which the technology does not have"
    }
    set box [lmap value [list $x_lo $y_lo $x_hi $y_hi] {dbu $value}]
    if {![dict exists $edges $side]} {
        error "pins: $name has no side $side"
    }
    set edge [dict get $edges $side]
    set limit [lindex [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $edge]
    if {[lindex $box $edge] != $limit} {
        error "pins: $name is not on the $side edge"
    }
    if {![dict exists $pins $name]} {
        set bpin [odb::dbBPin_create [$block findBTerm $name]]
        $bpin setPlacementStatus PLACED
        dict set pins $name $bpin
    }
    odb::dbBox_create [dict get $pins $name] $layer {*}$box
}
puts "pins: [llength $rows] shapes of [dict size $pins] ports placed from $pin_table"

save_stage 3_pins
