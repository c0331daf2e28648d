`timescale 1ns/1ps
module clkctl_tb;

  localparam realtime Period = 12.0;

  logic clk_in    = 1'b0;
  logic scan_clk  = 1'b0;
  logic scan_mode = 1'b0;
  logic rst_in_n  = 1'b0;
  logic stop_req  = 1'b0;
  logic clk_free;
  logic clk_gated;
  logic rst_n;
  logic rst_sync_n;
  logic stop_ack;
  logic running;

  int passed = 0;
  int failed = 0;
  int worst_latency = 0;

  clkctl dut (
    .clk_in     (clk_in),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .rst_in_n   (rst_in_n),
    .stop_req   (stop_req),
    .clk_free   (clk_free),
    .clk_gated  (clk_gated),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n),
    .stop_ack   (stop_ack),
    .running    (running)
  );

  logic latch_d = 1'b0;
  logic latch_q;

  lockup_latch u_lockup (
    .clk (clk_in),
    .d   (latch_d),
    .q   (latch_q)
  );

  always #(Period / 2) clk_in = ~clk_in;
  always #20 scan_clk = ~scan_clk;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%0t: %s", $realtime, what);
    end
  endtask

  // every gated pulse is a whole high phase
  realtime rise_time = 0;
  always @(posedge clk_gated) rise_time = $realtime;
  always @(negedge clk_gated) begin
    if (!scan_mode && $realtime - rise_time < 0.45 * Period) begin
      check(0, $sformatf("gated pulse of %0.2f ns", $realtime - rise_time));
    end
  end

  // gated edges that see both resets, counted from the last assertion
  int edges_in_reset = 0;
  always @(negedge rst_in_n) edges_in_reset = 0;
  always @(posedge clk_gated) begin
    if (!rst_n && !rst_sync_n) begin
      edges_in_reset++;
    end
  end

  always @(posedge rst_n) begin
    if (!scan_mode) begin
      #0.1;
      check(rst_sync_n, "both resets end at the same edge");
      check(edges_in_reset >= 2, $sformatf("released after %0d gated edges in reset", edges_in_reset));
    end
  end

  always @(posedge rst_sync_n) begin
    if (!scan_mode) begin
      #0.1;
      check(rst_n, "synchronous reset ends no earlier than the asynchronous one");
    end
  end

  always @(negedge clk_free) begin
    if (!scan_mode && rst_in_n === 1'b1) begin
      if (!rst_n && running) begin
        check(0, "running while in reset");
      end
    end
  end

  // request a stop at a given phase and count edges until the clock is held
  task automatic stop_at(input realtime offset, input string what);
    int edges;
    @(posedge clk_in);
    #(offset);
    stop_req = 1'b1;
    edges = 0;
    do begin
      @(posedge clk_free);
      edges++;
      #0.1;
    end while (clk_gated && edges < 10);
    if (edges > worst_latency) begin
      worst_latency = edges;
    end
    check(edges <= 6, $sformatf("%s: held at edge %0d after the request", what, edges));
    repeat (2) @(posedge clk_free);
    #0.1;
    check(stop_ack, $sformatf("%s: acknowledged while held", what));
  endtask

  task automatic restart(input string what);
    int edges;
    stop_req = 1'b0;
    edges = 0;
    do begin
      @(posedge clk_free);
      edges++;
      #0.1;
    end while (!clk_gated && edges < 10);
    check(clk_gated, $sformatf("%s: clock runs again", what));
    check(!stop_ack, $sformatf("%s: acknowledge falls with the first pulse", what));
  endtask

  task automatic hold_for(input int cycles, input string what);
    int pulses;
    pulses = 0;
    repeat (cycles) begin
      @(posedge clk_free);
      #0.1;
      if (clk_gated) begin
        pulses++;
      end
    end
    check(pulses == 0, $sformatf("%s: %0d gated pulses while held", what, pulses));
    check(stop_ack, $sformatf("%s: acknowledge stays high", what));
  endtask

  task automatic wait_release(input int limit, input string what);
    int edges;
    edges = 0;
    while (!rst_n && edges < limit) begin
      @(posedge clk_free);
      edges++;
    end
    check(rst_n === 1'b1, $sformatf("%s: reset ends", what));
  endtask

  // The interface asks for two whole cycles of the gated clock with the reset
  // applied, so a reset taken and ended while stopped may release the domain at
  // the third gated edge after the restart at the earliest.
  task automatic stopped_reset(input realtime pulse, input string what);
    int edges;
    stop_at(4.0, what);
    #3 rst_in_n = 1'b0;
    #(pulse) rst_in_n = 1'b1;
    hold_for(10, what);
    check(!rst_n && !rst_sync_n, $sformatf("%s: held in reset while stopped", what));
    stop_req = 1'b0;
    edges = 0;
    while (rst_n !== 1'b1 && edges < 12) begin
      @(posedge clk_gated);
      edges++;
      #0.1;
    end
    check(rst_n === 1'b1 && rst_sync_n === 1'b1, $sformatf("%s: reset ends after the restart", what));
    check(edges >= 3, $sformatf("%s: released at gated edge %0d after the restart, before two whole cycles in reset", what, edges));
    $display("clkctl: %s released at gated edge %0d", what, edges);
  endtask

  initial begin
    // start in reset
    #100;
    rst_in_n = 1'b1;
    wait_release(12, "power-up");
    check(running, "running after power-up");

    // stop requests at several phases
    for (int step = 0; step < 8; step++) begin
      stop_at(0.3 + step * 1.5, $sformatf("phase %0d", step));
      hold_for(4, $sformatf("phase %0d", step));
      check(!running, "not running while stopped");
      restart($sformatf("phase %0d", step));
      repeat (3) @(posedge clk_free);
      #0.1;
      check(running, "running after restart");
    end

    // stop, then reset while held
    stop_at(3.0, "stop then reset");
    #5 rst_in_n = 1'b0;
    #30 rst_in_n = 1'b1;
    hold_for(20, "stop then reset");
    check(!rst_n && !rst_sync_n, "a stopped domain stays in reset");
    restart("stop then reset");
    wait_release(12, "stop then reset");

    // reset, then stop while in reset
    repeat (5) @(posedge clk_free);
    #2 rst_in_n = 1'b0;
    repeat (3) @(posedge clk_free);
    stop_at(7.0, "reset then stop");
    rst_in_n = 1'b1;
    hold_for(20, "reset then stop");
    check(!rst_n, "reset held while stopped");
    restart("reset then stop");
    wait_release(12, "reset then stop");

    // reset taken and ended while stopped
    repeat (5) @(posedge clk_free);
    stopped_reset(30.0, "long reset while stopped");
    repeat (5) @(posedge clk_free);
    stopped_reset(1.0, "short reset while stopped");

    // short reset pulses at several phases
    for (int step = 0; step < 6; step++) begin
      repeat (10) @(posedge clk_in);
      #(0.5 + step * 2.0);
      rst_in_n = 1'b0;
      #1 rst_in_n = 1'b1;
      #0.1;
      check(!rst_n, "a short pulse asserts the reset");
      wait_release(12, $sformatf("short pulse %0d", step));
    end

    // lockup latch follows while the clock is low and holds while it is high
    @(negedge clk_in);
    #1 latch_d = 1'b1;
    #0.1;
    check(latch_q === 1'b1, "lockup latch open while the clock is low");
    @(posedge clk_in);
    #1 latch_d = 1'b0;
    #0.1;
    check(latch_q === 1'b1, "lockup latch holds while the clock is high");
    @(negedge clk_in);
    #0.1;
    check(latch_q === 1'b0, "lockup latch takes the data when the clock falls");

    // scan shift
    repeat (5) @(posedge clk_free);
    stop_req = 1'b1;
    scan_mode = 1'b1;
    repeat (4) @(posedge scan_clk);
    #0.1;
    check(clk_free && clk_gated, "scan clock reaches both branches");
    rst_in_n = 1'b0;
    #0.1;
    check(!rst_n && !rst_sync_n, "raw reset in scan mode");
    rst_in_n = 1'b1;
    #0.1;
    check(rst_n && rst_sync_n, "raw release in scan mode");

    $display("clkctl: worst stop latency %0d edges", worst_latency);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog");
    $finish;
  end

endmodule
