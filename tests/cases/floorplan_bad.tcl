# window_ram0 turned R90, and one tap cell moved into the keep-out
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match *window_ram0* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        $inst setPlacementStatus FIRM
    }
}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$core xMax] - 50000}] [expr {[$core yMax] - 50000}]
        break
    }
}
