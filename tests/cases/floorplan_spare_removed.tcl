# The spare cluster that is the only one within 150 um of the most registers
# is removed, so the floorplan check must find registers out of its reach.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set extremes [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
        continue
    }
    set box [$inst getBBox]
    set u [expr {([$box xMin] + [$box xMax] + [$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set v [expr {([$box xMin] + [$box xMax] - [$box yMin] - [$box yMax]) / 2.0 / $dbu}]
    if {![dict exists $extremes $cluster]} {
        dict set extremes $cluster [list $u $u $v $v]
    }
    lassign [dict get $extremes $cluster] u0 u1 v0 v1
    dict set extremes $cluster [list [expr {min($u0, $u)}] [expr {max($u1, $u)}] [expr {min($v0, $v)}] [expr {max($v1, $v)}]]
}
set alone [dict create]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![regexp {^sky130_fd_sc_hd__(s?e?df|dlx|dlr)} [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set u [expr {([$box xMin] + [$box xMax] + [$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set v [expr {([$box xMin] + [$box xMax] - [$box yMin] - [$box yMax]) / 2.0 / $dbu}]
    set near {}
    dict for {cluster box} $extremes {
        lassign $box u0 u1 v0 v1
        if {max($u - $u0, $u1 - $u, $v - $v0, $v1 - $v) <= 150.0} {
            lappend near $cluster
        }
    }
    if {[llength $near] == 1} {
        dict incr alone [lindex $near 0]
    }
}
if {![dict size $alone]} {
    error "floorplan_spare_removed: no cluster is the only one within reach of a register"
}
set removed [lindex [lsort -stride 2 -index 1 -integer -decreasing $alone] 0]
foreach inst [$block getInsts] {
    if {[string match spare_${removed}_* [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}
puts "floorplan_spare_removed: cluster $removed removed, the only one within reach of [dict get $alone $removed] registers"
