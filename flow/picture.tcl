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
# bank clock gates
# In a session of its own the view is drawn with the bank clock gates alone
# and with no cells, so that their difference marks the gates.
if {[info exists ::env(PICTURE_GATES)] && $::env(PICTURE_GATES) ne ""} {
    set block [ord::get_db_block]
    set gates 0
    foreach inst [$block getInsts] {
        if {[string match sky130_fd_sc_hd__sdlclkp* [[$inst getMaster] getName]] && ![string match u_clkctl_* [$inst getName]]} {
            incr gates
        } else {
            odb::dbInst_destroy $inst
        }
    }
    save_image -resolution 2.0 {*}$options $::env(PICTURE_GATES)
    foreach inst [$block getInsts] {
        odb::dbInst_destroy $inst
    }
    save_image -resolution 2.0 {*}$options [file rootname $::env(PICTURE_GATES)].empty.png
    puts "picture: $gates bank clock gates"
    exit 0
}

save_image -resolution 2.0 {*}$options $image_file

# spare clusters
# The view is drawn again with the spare cells alone, with the used ones
# alone and with no cells, so that their differences from the last mark the
# spares and, in a colour of their own, the used ones. A used spare has an input off its cluster's tie net, or, renamed by
# a metal-only change, still has its scan pins on that net.
set block [ord::get_db_block]
if {[$block findInst spare_0_tie] ne "NULL"} {
    set unused {}
    set used {}
    foreach inst [$block getInsts] {
        set spare [string match spare_* [$inst getName]]
        set on_tie 0
        set off_tie 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal]} {
                continue
            }
            if {[string match spare_*_tie_lo [$net getName]]} {
                set on_tie 1
            } else {
                set off_tie 1
            }
        }
        if {$spare && $off_tie && ![string match *_tie [$inst getName]]} {
            lappend used $inst
        } elseif {$spare} {
            lappend unused $inst
        } elseif {$on_tie} {
            lappend used $inst
        }
    }
    set others {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $unused $inst] < 0 && [lsearch -exact $used $inst] < 0} {
            lappend others $inst
        }
    }
    foreach inst $others {
        odb::dbInst_destroy $inst
    }
    save_image -resolution 2.0 {*}$options [file rootname $image_file].spares.png
    if {[llength $used]} {
        foreach inst $unused {
            odb::dbInst_destroy $inst
        }
        save_image -resolution 2.0 {*}$options [file rootname $image_file].used.png
    }
    foreach inst [$block getInsts] {
        odb::dbInst_destroy $inst
    }
    save_image -resolution 2.0 {*}$options [file rootname $image_file].empty.png
    puts "picture: [llength $unused] unused and [llength $used] used spare cells"
}
