# One bank clock gate is taken off its clock tree and left on an undriven
# net, so the registers behind it belong to no domain and the figures must
# report them as unclocked sinks.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp* [[$inst getMaster] getName]] && ![string match u_clkctl_* [$inst getName]]} {
        set pin [$inst findITerm CLK]
        $pin disconnect
        $pin connect [odb::dbNet_create $block figures_bad_gate_clock]
        puts "figures_gated_flop_lost: [$inst getName] has no clock"
        break
    }
}
