-DFUNCTIONAL
-DUNIT_DELAY=#0
-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
rtl/clock_gate.sv
tb/models/sram_1rw1r_model.sv
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
rtl/sram_512x32.sv
rtl/tracker_multiplier.sv
rtl/tracker_phasor.sv
rtl/tracker_subcarrier.sv
rtl/tracker_vector.sv
rtl/eqdemap.sv
rtl/tracker.sv
