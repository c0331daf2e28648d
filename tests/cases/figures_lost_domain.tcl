# The clock mux of rec_clk is cut from its tree, so that domain has no sink
# and the figures must report it as missing. The mux is kept from changes in
# the flow, so that hold is lifted first.
set block [ord::get_db_block]
set mux [$block findInst u_clkctl_rec.u_clock_mux.u_mux]
$mux setDoNotTouch 0
set pin [$mux findITerm X]
$pin disconnect
$pin connect [odb::dbNet_create $block figures_bad_mux]
puts "figures_lost_domain: u_clkctl_rec.u_clock_mux.u_mux/X drives nothing"
