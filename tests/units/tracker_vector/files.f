-DFUNCTIONAL
-DUNIT_DELAY=#0
-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
rtl/clock_gate.sv
rtl/tracker_vector.sv
