source flow/settings.tcl

set def_file $::env(PICTURE_DEF)
set image_file $::env(PICTURE_FILE)

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $sram_lef_dir/$master.lef
}
read_def $def_file

# Taps, fill and decap cover every free row and hide the placement, and the
# signal and supply wires cover the rest: the picture shows the macros, the
# standard cells and the met4 and met5 clock wiring.
set hidden {
    Instances/Physical/* Layers/li1 Layers/met1 Layers/met2 Layers/met3
    Nets/Signal Nets/Power Nets/Ground
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -resolution 2.0 {*}$options $image_file

# spare clusters
# The view is drawn again with the spare cells alone and with no cells, so
# that the difference of the two marks the clusters on the picture.
set block [ord::get_db_block]
if {[$block findInst spare_0_tie] ne "NULL"} {
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    save_image -resolution 2.0 {*}$options [file rootname $image_file].spares.png
    foreach inst [$block getInsts] {
        odb::dbInst_destroy $inst
    }
    save_image -resolution 2.0 {*}$options [file rootname $image_file].empty.png
}
