# One scan flop is taken off its clock tree and left on an undriven net, so
# the figures must report a sink that no clock reaches.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set pin [$inst findITerm CLK]
        $pin disconnect
        $pin connect [odb::dbNet_create $block figures_bad_clock]
        puts "figures_unclocked_flop: [$inst getName] has no clock"
        break
    }
}
