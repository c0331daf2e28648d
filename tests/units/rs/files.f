-DFUNCTIONAL
-DUNIT_DELAY=#0
-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
rtl/clock_gate.sv
rtl/rs_gf_mul.sv
rtl/rs_syndrome.sv
rtl/rs_berlekamp.sv
rtl/rs_chien_forney.sv
rtl/rs_sequencer.sv
rtl/rs_copier.sv
rtl/rs_decoder.sv
rtl/sram_256x32.sv
tb/models/sram_1rw1r_model.sv
tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv
tests/units/rs/rs_decoder_tb.sv
