-DFUNCTIONAL
-DUNIT_DELAY=#0
-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
rtl/clock_mux.sv
rtl/reset_mux.sv
rtl/clock_gate.sv
rtl/lockup_latch.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clkctl.sv
rtl/fifo_sync_3ff.sv
rtl/fifo_flush.sv
rtl/sample_fifo.sv
rtl/stream_fifo.sv
rtl/axis_master.sv
