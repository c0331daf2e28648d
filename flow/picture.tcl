source flow/settings.tcl

set def_file $::env(PICTURE_DEF)
set image_file $::env(PICTURE_FILE)

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $sram_lef_dir/$master.lef
}
read_def $def_file

save_image -resolution 2.0 $image_file
