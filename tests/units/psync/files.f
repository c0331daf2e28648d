-DFUNCTIONAL
-DUNIT_DELAY=#0
-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
rtl/clock_gate.sv
tb/models/sram_1rw1r_model.sv
tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv
rtl/sram_256x32.sv
rtl/cordic.sv
rtl/psync_multiplier.sv
rtl/psync.sv
