# spare clusters
# Every cluster holds the same mix, named spare_<cluster>_<cell>. Inputs are
# tied low through the cluster's own tie cell, which also holds the flops in
# reset, and no output is connected. The gates, the tie cell and its net are
# kept from repair. The flops are left free, because the tree builder stops on
# a flop that is kept.
set spare_rows {
    {flop0 sdfrtp_1 inv0 inv_2 inv1 inv_2 nand2 nand2_1}
    {flop1 sdfrtp_1 buf0 buf_2 buf1 buf_2 nor2 nor2_1}
    {xor2 xor2_1 mux2 mux2_1 and2 and2_1 or2 or2_1 aoi21 a21oi_1 oai21 o21ai_1 tie conb_1}
}
set spare_radius 125.0
set spare_step 5.0
set spare_clearance 12.0

proc is_register {master} {
    regexp {^sky130_fd_sc_hd__(s?e?df|dlx|dlr)} $master
}

proc add_spare_clusters {} {
    global build_dir spare_rows spare_radius spare_step spare_clearance keepout_width keepout_height
    set block [ord::get_db_block]
    set db [ord::get_db]

    # registers and the places a cluster keeps clear of
    set core [$block getCoreArea]
    set x0 [expr {[microns [$core xMin]] + $spare_clearance}]
    set y0 [expr {[microns [$core yMin]] + $spare_clearance}]
    set x1 [expr {[microns [$core xMax]] - $spare_clearance}]
    set y1 [expr {[microns [$core yMax]] - $spare_clearance}]
    set sites_in $build_dir/spare_sites.in
    set file [open $sites_in w]
    puts $file "area $x0 $y0 $x1 $y1"
    puts $file "blocked [expr {[microns [$core xMax]] - $keepout_width - $spare_clearance}] \
        [expr {[microns [$core yMax]] - $keepout_height - $spare_clearance}] [microns [$core xMax]] [microns [$core yMax]]"
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            puts $file "blocked [expr {[microns [$box xMin]] - $spare_clearance}] [expr {[microns [$box yMin]] - $spare_clearance}] \
                [expr {[microns [$box xMax]] + $spare_clearance}] [expr {[microns [$box yMax]] + $spare_clearance}]"
        } elseif {[is_register [[$inst getMaster] getName]]} {
            puts $file "register [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}] \
                [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]"
        }
    }
    close $file
    set sites_out $build_dir/spare_sites.txt
    puts [exec python3 flow/spare_sites.py $sites_in $sites_out --radius $spare_radius --step $spare_step]

    # clusters
    set row_height [[lindex [$block getRows] 0] getSite]
    set row_height [microns [$row_height getHeight]]
    set cluster 0
    set file [open $sites_out]
    while {[gets $file line] >= 0} {
        lassign $line site_x site_y
        set tie_net [odb::dbNet_create $block spare_${cluster}_tie_lo]
        set y [expr {$site_y - 1.5 * $row_height}]
        foreach row $spare_rows {
            set width 0.0
            foreach {name cell} $row {
                set width [expr {$width + [microns [[$db findMaster sky130_fd_sc_hd__$cell] getWidth]]}]
            }
            set x [expr {$site_x - $width / 2.0}]
            foreach {name cell} $row {
                set master [$db findMaster sky130_fd_sc_hd__$cell]
                set inst [odb::dbInst_create $block $master spare_${cluster}_$name]
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND}} {
                        continue
                    }
                    if {[$mterm getIoType] eq "INPUT" || [$mterm getName] eq "LO"} {
                        $iterm connect $tie_net
                    }
                }
                $inst setLocation [dbu $x] [dbu $y]
                $inst setPlacementStatus PLACED
                if {![string match flop* $name]} {
                    $inst setDoNotTouch 1
                }
                set x [expr {$x + [microns [$master getWidth]]}]
            }
            set y [expr {$y + $row_height}]
        }
        $tie_net setDoNotTouch 1
        incr cluster
    }
    close $file
    global_connect

    set spares [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] spare_*]]
    puts "spares: $cluster clusters, $spares cells"
}
