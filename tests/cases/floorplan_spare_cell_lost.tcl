# One gate of spare cluster 0 is removed and one input of a gate in cluster 1
# is left open, so the spares item must name both faults.
set block [ord::get_db_block]
set removed [$block findInst spare_0_xor2]
$removed setDoNotTouch 0
odb::dbInst_destroy $removed

set gate [$block findInst spare_1_nand2]
$gate setDoNotTouch 0
[$block findNet spare_1_tie_lo] setDoNotTouch 0
[$gate findITerm A] disconnect
puts "floorplan_spare_cell_lost: spare_0_xor2 removed, spare_1_nand2/A open"
