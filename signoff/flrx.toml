# 83.3 MHz grade: core_clk at 12 ns, cfg_clk at 24 ns, on the layout built at 10 ns
include = ["signoff/flrx.limits.toml", "signoff/flrx_common.toml"]
design = "design.json"

# constraints/func.sdc takes the grade's core_clk period; cfg_clk is twice it
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "12.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan capture: scan_mode at 1, scan_en timed from scan_clk, one capture pulse
[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
