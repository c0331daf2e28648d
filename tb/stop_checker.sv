`timescale 1ns/1ps
package stop_figures;
  int  monitors = 0;
  int  misses = 0;
  int  stops_measured [4] = '{0, 0, 0, 0};
  int  stop_edges_max [4] = '{0, 0, 0, 0};
  int  restarts_measured [4] = '{0, 0, 0, 0};
  real stop_pulse_min_pct [4] = '{100.0, 100.0, 100.0, 100.0};
  real restart_pulse_min_pct [4] = '{100.0, 100.0, 100.0, 100.0};

  // rounds that the bench has ended, for the FIFO monitors
  int  fifo_monitors = 0;
  int  fifo_checks = 0;
  int  round_count = 0;
  int  round_mask = 0;
  realtime round_begin = 0;
endpackage

module stop_checker #(
  parameter string NAME = "core",
  parameter int    LIMIT = 8
) (
  input  logic clk,
  input  logic stop_req,
  input  logic stop_ack,
  input  logic check_x,
  output int   misses,
  output int   stops
);

  int   count;
  int   edges;
  int   ack_edges_max;
  logic acked;
  logic released;
  logic req_q;

  initial begin
    misses = 0;
    stops = 0;
    count = 0;
    edges = 0;
    ack_edges_max = 0;
    acked = 1'b0;
    released = 1'b0;
    req_q = 1'b0;
  end

  // the request is asynchronous, so cycles are counted from the first edge that sees it; the
  // stop registers have no reset, so nothing is judged before power-on reset has ended
  always @(posedge clk) begin
    if (!check_x) begin
      acked = 1'b0;
      released = 1'b0;
      count = 0;
    end
    else begin
    if (check_x && $isunknown(stop_ack)) begin
      misses++;
      $display("MISS %0t %s_stop_ack is unknown", $time, NAME);
    end

    if (stop_req && !req_q) begin
      count = 0;
      acked = 1'b0;
      stops++;
    end
    if (!stop_req && req_q) begin
      count = 0;
      released = 1'b0;
    end

    if (stop_req) begin
      if (stop_ack === 1'b1)
        acked = 1'b1;
      else if (acked) begin
        misses++;
        $display("MISS %0t %s_stop_ack fell while the request was high", $time, NAME);
        acked = 1'b0;
      end
      else begin
        count++;
        if (count == LIMIT + 1) begin
          misses++;
          $display("MISS %0t %s_stop_ack not high %0d cycles after the request", $time, NAME, LIMIT);
        end
      end
    end
    else begin
      if (stop_ack === 1'b0)
        released = 1'b1;
      else if (released) begin
        misses++;
        $display("MISS %0t %s_stop_ack rose without a request", $time, NAME);
        released = 1'b0;
      end
      else begin
        count++;
        if (count == LIMIT + 1) begin
          misses++;
          $display("MISS %0t %s_stop_ack still high %0d cycles after the request fell", $time, NAME, LIMIT);
        end
      end
    end

    end

    req_q = stop_req;
  end

  // The acknowledge rises at a clock edge, after the always block above has seen that edge, so
  // the edges since the request are counted here and read when the acknowledge rises.
  always @(posedge stop_req)
    edges = 0;

  always @(posedge clk)
    if (stop_req === 1'b1)
      edges++;

  always @(posedge stop_ack)
    if (check_x && stop_req === 1'b1 && edges > ack_edges_max)
      ack_edges_max = edges;

endmodule

// Sign-off keeps the bench out of the design, so this monitor is bound into the clkctl instances
// only by the build of tests/cases/stopreset/clock_monitors.sv.
module gated_clock_monitor (
  input logic clk_free,
  input logic clk_gated,
  input logic stop_req,
  input logic scan_mode
);

  int    domain;
  string name;
  real   period;
  real   last_rise;
  int    edges;
  bit    stopping;
  bit    held;
  bit    restarting;
  int    phases;
  real   last_edge;
  real   percent;

  function automatic bit contains(input string text, input string part);
    for (int k = 0; k + part.len() <= text.len(); k++)
      if (text.substr(k, k + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic miss(input string text);
    stop_figures::misses++;
    if (stop_figures::misses <= 20)
      $display("MISS %0t %s gated clock %s", $time, name, text);
  endtask

  initial begin
    string path;
    path = $sformatf("%m");
    domain = -1;
    name = "";
    if (contains(path, "u_clkctl_core")) begin
      domain = 0;
      name = "core";
    end
    else if (contains(path, "u_clkctl_cfg")) begin
      domain = 1;
      name = "cfg";
    end
    else if (contains(path, "u_clkctl_smp")) begin
      domain = 2;
      name = "smp";
    end
    else if (contains(path, "u_clkctl_rec")) begin
      domain = 3;
      name = "rec";
    end
    if (domain >= 0)
      stop_figures::monitors++;
    period = 0.0;
    last_rise = -1.0;
    edges = 0;
    stopping = 1'b0;
    held = 1'b0;
    restarting = 1'b0;
    phases = 0;
    last_edge = -1.0;
  end

  // the bench may stop a source clock, so a long interval does not count as the period
  always @(posedge clk_free) begin
    if (last_rise >= 0.0 && (period == 0.0 || $realtime - last_rise < 1.5 * period))
      period = $realtime - last_rise;
    last_rise = $realtime;
  end

  // stop: count the edges of the free clock up to the first one that the gated clock does not follow
  always @(posedge stop_req) begin
    if (domain >= 0 && scan_mode === 1'b0) begin
      stopping = 1'b1;
      held = 1'b0;
      edges = 0;
      restarting = 1'b0;
    end
  end

  always @(negedge stop_req) begin
    if (stopping && held) begin
      restarting = 1'b1;
      phases = 0;
    end
    stopping = 1'b0;
  end

  // both clocks rise in the same time step, so the gated clock is judged a quarter period later
  always @(posedge clk_free) begin
    if (stopping && period > 0.0) begin
      if (!held)
        edges++;
      #(period / 4.0);
      if (stopping && !held) begin
        if (clk_gated === 1'b0) begin
          held = 1'b1;
          stop_figures::stops_measured[domain]++;
          if (edges > stop_figures::stop_edges_max[domain])
            stop_figures::stop_edges_max[domain] = edges;
          if (edges > 6)
            miss($sformatf("held only at edge %0d after the request", edges));
        end
        else if (edges == 7)
          miss("still running at edge 7 after the request");
      end
      else if (stopping && clk_gated !== 1'b0)
        miss("pulsed while held");
    end
  end

  // Every phase that ends between the request and the hold is measured, and after the restart
  // the first high phase, the low phase after it and the next high phase.
  always @(clk_gated) begin
    if (domain >= 0 && period > 0.0 && last_edge >= 0.0) begin
      percent = 100.0 * ($realtime - last_edge) / period;
      if (stopping && !held) begin
        if (percent < stop_figures::stop_pulse_min_pct[domain])
          stop_figures::stop_pulse_min_pct[domain] = percent;
        if (percent < 45.0)
          miss($sformatf("phase of %.1f%% of the period before the hold", percent));
      end
      else if (restarting && phases > 0) begin
        if (percent < stop_figures::restart_pulse_min_pct[domain])
          stop_figures::restart_pulse_min_pct[domain] = percent;
        if (percent < 45.0)
          miss($sformatf("phase of %.1f%% of the period after a restart", percent));
      end
    end
    if (restarting) begin
      phases++;
      if (phases == 4) begin
        restarting = 1'b0;
        stop_figures::restarts_measured[domain]++;
      end
    end
    last_edge = $realtime;
  end

endmodule
