source flow/open.tcl
open_stage 8_place

# Tap cells have no signal pins, so they are left out to keep the compared
# design free of cells without a function.
write_verilog -remove_cells [list $tap_cell] $::env(EQUIV_NETLIST)
