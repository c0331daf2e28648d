bind clkctl gated_clock_monitor u_gated_clock_monitor (
  .clk_free  (clk_free),
  .clk_gated (clk_gated),
  .stop_req  (stop_req),
  .scan_mode (scan_mode)
);
