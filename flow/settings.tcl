# kit and views
set design_top flrx
set pdk_dir $::env(PDK_ROOT)/sky130A
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_lib $pdk_dir/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $pdk_dir/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set sram_masters {
    sky130_sram_1kbyte_1rw1r_32x256_8
    sky130_sram_2kbyte_1rw1r_32x512_8
    sky130_sram_1kbyte_1rw1r_8x1024_8
}
set sram_lef_dir $pdk_dir/libs.ref/sky130_sram_macros/lef

# cells the platform bars; and2_0 abutting a mirrored buf_1 or o21ai breaks
# the npc.2 spacing rule in the GDS (five faults in the first full sign-off)
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_8
    sky130_fd_sc_hd__probec_p_8
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__and2_0
}
set tie_cell sky130_fd_sc_hd__conb_1
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set site unithd

# floorplan
set core_utilization 0.46
set core_aspect 1.3
set core_width 2872.24
set core_height 2211.36
set core_margin 10.0
set keepout_width 250.0
set keepout_height 200.0
set macro_spacing 60.0
set macro_flush_limit 14.0
set macro_row_pitch 6.9
set macro_top_offset 0.8
set macro_orientations {R0 MX MY R180}

# routing
set signal_min_layer met1
set signal_max_layer met4
set clock_min_layer met3
set supply_top_layer met5
set pin_hor_layer met3
set pin_ver_layer met2

# power grid
set supply_nets {VPWR VGND}
set met4_strap_width 1.6
set met4_strap_pitch 150.0
set met5_strap_width 3.2
set met5_strap_pitch 100.0

# scan
set scan_chain_count 8
set lockup_cell sky130_fd_sc_hd__dlxtn_1
set scan_gate_cell sky130_fd_sc_hd__and2_1

# placement
set place_density 0.60
set cts_insertion_target 3.5
set threads 4
