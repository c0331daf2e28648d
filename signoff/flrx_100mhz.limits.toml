kind = "block"
kit = "sky130hd"
cells = 76000

[limits]
ir_drop_pct = 3.0

[power]
macro_mw = { sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0, sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0, sky130_sram_1kbyte_1rw1r_8x1024_8 = 4.0 }

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

# 100 MHz speed grade: core_clk at 10 ns and cfg_clk at half of it, setup
# uncertainty 3% of each period; smp_clk, rec_clk, scan_clk and every port
# budget in ns are those of the 83.3 MHz grade, on the same outline and pins
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = ["smp_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = ["rec_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = ["sample_*"]
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["status_*", "irq"]
modes = ["func"]
output_ns = [0.0, 5.4]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_cycles_per_sample"
max = 16.0

# outline at 46% starting utilization (plus or minus half a point) on the
# frozen netlist, with the 250 x 200 um keep-out and a 10 um die margin
[[goal]]
figure = "die_area_um2"
min = 6.39e6
max = 6.52e6
