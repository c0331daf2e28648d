package leaf_figures;
  int gates;
  int pulses;
  int misses;
  real high_min_pct = 100.0;
  real low_min_pct = 100.0;
endpackage

// Each bank gate's output must pass whole cycles of its clock. A pulse or a
// gap shorter than 45% of the clock period at a gated leaf is a miss, and the
// first instance reports the figures of all of them at the end.
module leaf_clock_monitor (
  input logic clk,
  input logic clk_gated
);

  bit  leaf;
  int  index;
  real period;
  real last_clock_rise;
  real last_rise;
  real last_fall;

  function automatic bit contains(input string text, input string part);
    for (int k = 0; k + part.len() <= text.len(); k++)
      if (text.substr(k, k + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic miss(input string text);
    leaf_figures::misses++;
    stop_figures::misses++;
    if (leaf_figures::misses <= 20)
      $display("MISS %0t leaf clock %m %s", $time, text);
  endtask

  initial begin
    leaf = !contains($sformatf("%m"), "u_clkctl_");
    index = leaf_figures::gates;
    if (leaf)
      leaf_figures::gates++;
    period = 0.0;
    last_clock_rise = -1.0;
    last_rise = -1.0;
    last_fall = -1.0;
  end

  // a stopped source clock does not count as the period
  always @(posedge clk) begin
    if (last_clock_rise >= 0.0 && (period == 0.0 || $realtime - last_clock_rise < 1.5 * period))
      period = $realtime - last_clock_rise;
    last_clock_rise = $realtime;
  end

  always @(posedge clk_gated) begin
    if (leaf && period > 0.0 && last_fall >= 0.0) begin
      real low;
      low = 100.0 * ($realtime - last_fall) / period;
      if (low < leaf_figures::low_min_pct)
        leaf_figures::low_min_pct = low;
      if (low < 45.0)
        miss($sformatf("low for %.1f%% of the period", low));
    end
    last_rise = $realtime;
  end

  always @(negedge clk_gated) begin
    if (leaf && period > 0.0 && last_rise >= 0.0) begin
      real high;
      high = 100.0 * ($realtime - last_rise) / period;
      leaf_figures::pulses++;
      if (high < leaf_figures::high_min_pct)
        leaf_figures::high_min_pct = high;
      if (high < 45.0)
        miss($sformatf("high for %.1f%% of the period", high));
    end
    last_fall = $realtime;
  end

  final
    if (leaf && index == 0)
      $display("leaf clocks: %0d bank gates, %0d pulses, shortest high %.1f%% and low %.1f%% of the period, %0d misses",
               leaf_figures::gates, leaf_figures::pulses, leaf_figures::high_min_pct, leaf_figures::low_min_pct,
               leaf_figures::misses);

endmodule

bind clock_gate leaf_clock_monitor u_leaf_clock_monitor (
  .clk       (clk),
  .clk_gated (clk_gated)
);
