# 100 MHz grade: core_clk at 10 ns, cfg_clk at 20 ns; the layout is built for this grade
include = ["signoff/flrx_100mhz.limits.toml", "signoff/flrx_common.toml"]
design = "design_100mhz.json"

# constraints/func.sdc takes the grade's core_clk period; cfg_clk is twice it
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "10.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan capture: scan_mode at 1, scan_en timed from scan_clk, one capture pulse
[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
