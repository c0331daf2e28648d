source flow/open.tcl
open_stage 3_pins

# supply connections
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power VPWR -ground VGND

# core grid
# met4 runs north-south and met5 east-west. The met5 straps are the block's
# supply pins and also cross the keep-out, which only met1 to met4 must avoid.
define_pdn_grid -name core -starts_with POWER -pins $supply_top_layer
add_pdn_stripe -layer met1 -width 0.48 -followpins
add_pdn_stripe -layer met4 -width $met4_strap_width -pitch $met4_strap_pitch -offset [expr {$met4_strap_pitch / 4.0}]
add_pdn_stripe -layer met5 -width $met5_strap_width -pitch $met5_strap_pitch -offset [expr {$met5_strap_pitch / 4.0}]
add_pdn_connect -layers {met1 met4}
add_pdn_connect -layers {met4 met5}

# sram grids
# The met5 straps pass over each SRAM and are joined to the met4 bars of its
# supply ring. Core met4 straps keep clear of the macro.
define_pdn_grid -macro -name sram -cells [join $sram_masters |] -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

save_stage 4_pdn
