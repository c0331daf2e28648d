`timescale 1ns/1ps
module sample_fifo_tb;

  localparam realtime SmpPeriod  = 50.0;
  localparam realtime CorePeriod = 12.0;

  logic smp_clk_in     = 1'b0;
  logic core_clk_in    = 1'b0;
  logic smp_rst_in_n   = 1'b0;
  logic core_rst_in_n  = 1'b0;
  logic smp_stop_req   = 1'b0;
  logic core_stop_req  = 1'b0;

  logic smp_clk_free;
  logic smp_clk;
  logic smp_rst_n;
  logic smp_running;
  logic smp_stop_ack;
  logic core_clk_free;
  logic core_clk;
  logic core_rst_n;
  logic core_running;
  logic core_stop_ack;

  logic        sample_valid = 1'b0;
  logic [11:0] sample_i     = '0;
  logic [11:0] sample_q     = '0;
  logic [2:0]  sample_chan  = '0;
  logic        fifo_valid;
  logic [27:0] fifo_data;
  logic        fifo_pop;

  int passed = 0;
  int failed = 0;

  clkctl u_clkctl_smp (
    .clk_in     (smp_clk_in),
    .scan_clk   (1'b0),
    .scan_mode  (1'b0),
    .rst_in_n   (smp_rst_in_n),
    .stop_req   (smp_stop_req),
    .clk_free   (smp_clk_free),
    .clk_gated  (smp_clk),
    .rst_n      (smp_rst_n),
    .rst_sync_n (),
    .stop_ack   (smp_stop_ack),
    .running    (smp_running)
  );

  clkctl u_clkctl_core (
    .clk_in     (core_clk_in),
    .scan_clk   (1'b0),
    .scan_mode  (1'b0),
    .rst_in_n   (core_rst_in_n),
    .stop_req   (core_stop_req),
    .clk_free   (core_clk_free),
    .clk_gated  (core_clk),
    .rst_n      (core_rst_n),
    .rst_sync_n (),
    .stop_ack   (core_stop_ack),
    .running    (core_running)
  );

  sample_fifo dut (
    .smp_clk_free (smp_clk_free),
    .smp_clk      (smp_clk),
    .smp_rst_n    (smp_rst_n),
    .smp_running  (smp_running),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_chan  (sample_chan),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fifo_valid   (fifo_valid),
    .fifo_data    (fifo_data),
    .fifo_pop     (fifo_pop)
  );

  always #(SmpPeriod / 2) smp_clk_in = ~smp_clk_in;
  always #(CorePeriod / 2) core_clk_in = ~core_clk_in;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%0t: %s", $realtime, what);
    end
  endtask

  // sample source with a sequence number in i and q
  int next_seq = 1;
  int sample_spacing = 4;
  bit source_on = 1'b0;

  // stimulus changes on the falling edge, away from the sampling edge
  always @(negedge smp_clk_in) begin
    int wait_cycles;
    if (source_on) begin
      sample_valid <= 1'b1;
      sample_i     <= 12'(next_seq >> 12);
      sample_q     <= 12'(next_seq);
      sample_chan  <= 3'(next_seq);
      next_seq++;
      wait_cycles = sample_spacing - 1;
    end else begin
      sample_valid <= 1'b0;
      wait_cycles = 0;
    end
    repeat (wait_cycles) begin
      @(negedge smp_clk_in);
      sample_valid <= 1'b0;
    end
  end

  // core reader
  int pop_spacing = 16;
  bit reader_on = 1'b1;
  int pop_wait = 0;
  assign fifo_pop = fifo_valid && reader_on && pop_wait == 0;

  always @(posedge core_clk) begin
    if (fifo_pop) begin
      pop_wait <= pop_spacing - 1;
    end else if (pop_wait > 0) begin
      pop_wait <= pop_wait - 1;
    end
  end

  // order and gap flag of every word taken
  int last_seq = 0;
  int event_seq = 1;
  int words = 0;
  int gaps = 0;

  always @(posedge core_clk) begin
    if (fifo_pop) begin
      int seq;
      bit gap;
      seq = {fifo_data[23:12], fifo_data[11:0]};
      gap = fifo_data[27];
      words++;
      if (gap) begin
        gaps++;
      end
      if (fifo_data[26:24] != 3'(seq)) begin
        check(0, $sformatf("word %0d: channel does not match", seq));
      end
      if (seq <= last_seq) begin
        check(0, $sformatf("word %0d after %0d: order", seq, last_seq));
      end else if (seq != last_seq + 1 && !gap) begin
        check(0, $sformatf("word %0d after %0d: lost samples without the gap flag", seq, last_seq));
      end else if (seq >= event_seq && last_seq < event_seq && !gap) begin
        check(0, $sformatf("word %0d: first after a stop or reset without the gap flag", seq));
      end else if (gap && seq == last_seq + 1 && !(seq >= event_seq && last_seq < event_seq)) begin
        check(0, $sformatf("word %0d: gap flag with nothing lost", seq));
      end else begin
        passed++;
      end
      last_seq = seq;
    end
  end

  // registers of a running side change only at its own clock edges
  realtime smp_edge = 0;
  realtime core_edge = 0;
  always @(posedge smp_clk_free) smp_edge = $realtime;
  always @(posedge core_clk_free) core_edge = $realtime;

  always @(dut.wr_bin or dut.wr_gray or dut.in_valid or dut.gap_pending
           or dut.u_smp_flush.request or dut.u_smp_flush.done) begin
    if (smp_rst_n === 1'b1 && $realtime != smp_edge) begin
      check(0, "smp side register changed between its clock edges");
    end
  end

  always @(dut.rd_bin or dut.rd_gray or dut.u_core_flush.request or dut.u_core_flush.done) begin
    if (core_rst_n === 1'b1 && $realtime != core_edge) begin
      check(0, "core side register changed between its clock edges");
    end
  end

  task automatic mark_event();
    event_seq = next_seq;
  endtask

  task automatic drain(input string what);
    source_on = 1'b0;
    for (int cycle = 0; cycle < 400 && (last_seq != next_seq - 1 || fifo_valid); cycle++) begin
      @(posedge smp_clk_in);
    end
    check(last_seq == next_seq - 1, $sformatf("%s: flow resumes (last %0d, sent %0d)", what, last_seq, next_seq - 1));
    check(!fifo_valid, $sformatf("%s: empty after draining", what));
  endtask

  initial begin
    #300;
    smp_rst_in_n = 1'b1;
    core_rst_in_n = 1'b1;
    repeat (10) @(posedge smp_clk_in);

    // steady flow
    source_on = 1'b1;
    repeat (400) @(posedge smp_clk_in);
    drain("steady");
    check(gaps == 1, $sformatf("steady: %0d gap flags, only the first word after reset", gaps));

    // core stopped long enough to overflow
    source_on = 1'b1;
    core_stop_req = 1'b1;
    repeat (120) @(posedge smp_clk_in);
    core_stop_req = 1'b0;
    repeat (40) @(posedge smp_clk_in);
    drain("core stop");

    // smp stopped with no sample offered
    source_on = 1'b1;
    repeat (20) @(posedge smp_clk_in);
    source_on = 1'b0;
    repeat (8) @(posedge smp_clk_in);
    smp_stop_req = 1'b1;
    @(posedge smp_stop_ack);
    mark_event();
    repeat (20) @(posedge smp_clk_in);
    smp_stop_req = 1'b0;
    repeat (10) @(posedge smp_clk_in);
    source_on = 1'b1;
    repeat (40) @(posedge smp_clk_in);
    drain("smp stop, nothing dropped");

    // smp stopped under load
    source_on = 1'b1;
    repeat (20) @(posedge smp_clk_in);
    smp_stop_req = 1'b1;
    @(posedge smp_stop_ack);
    mark_event();
    repeat (30) @(posedge smp_clk_in);
    smp_stop_req = 1'b0;
    repeat (40) @(posedge smp_clk_in);
    drain("smp stop under load");

    // back-to-back samples into a stalled reader
    reader_on = 1'b0;
    sample_spacing = 1;
    source_on = 1'b1;
    repeat (30) @(posedge smp_clk_in);
    source_on = 1'b0;
    repeat (5) @(posedge smp_clk_in);
    begin
      int first;
      first = words;
      reader_on = 1'b1;
      pop_spacing = 1;
      repeat (60) @(posedge core_clk_in);
      check(words - first == 16, $sformatf("burst: %0d words kept of 16", words - first));
    end
    sample_spacing = 4;
    pop_spacing = 16;
    source_on = 1'b1;
    repeat (40) @(posedge smp_clk_in);
    drain("burst");

    // resets of one domain under load, long and short
    for (int pass = 0; pass < 4; pass++) begin
      source_on = 1'b1;
      repeat (30 + pass * 7) @(posedge smp_clk_in);
      #(3.0 + pass * 5.5);
      mark_event();
      if (pass % 2 == 0) begin
        core_rst_in_n = 1'b0;
        #(pass < 2 ? 200 : 2) core_rst_in_n = 1'b1;
      end else begin
        smp_rst_in_n = 1'b0;
        #(pass < 2 ? 300 : 2) smp_rst_in_n = 1'b1;
      end
      repeat (60) @(posedge smp_clk_in);
      drain($sformatf("reset pass %0d", pass));
    end

    // core reset while core is stopped
    source_on = 1'b1;
    core_stop_req = 1'b1;
    repeat (10) @(posedge smp_clk_in);
    mark_event();
    core_rst_in_n = 1'b0;
    #100 core_rst_in_n = 1'b1;
    repeat (30) @(posedge smp_clk_in);
    check(dut.smp_clear, "smp side stays in flush while core is stopped");
    check(!core_rst_n, "core stays in reset while stopped");
    core_stop_req = 1'b0;
    repeat (40) @(posedge smp_clk_in);
    drain("core reset while stopped");

    // smp reset while smp is stopped
    source_on = 1'b1;
    smp_stop_req = 1'b1;
    repeat (10) @(posedge smp_clk_in);
    mark_event();
    smp_rst_in_n = 1'b0;
    #120 smp_rst_in_n = 1'b1;
    repeat (20) @(posedge smp_clk_in);
    check(!fifo_valid, "core side flushed while smp is stopped");
    smp_stop_req = 1'b0;
    repeat (40) @(posedge smp_clk_in);
    drain("smp reset while stopped");

    // overlapping resets in both orders
    for (int pass = 0; pass < 2; pass++) begin
      source_on = 1'b1;
      repeat (25) @(posedge smp_clk_in);
      mark_event();
      if (pass == 0) begin
        core_rst_in_n = 1'b0;
        #70 smp_rst_in_n = 1'b0;
        #90 core_rst_in_n = 1'b1;
        #40 smp_rst_in_n = 1'b1;
      end else begin
        smp_rst_in_n = 1'b0;
        #30 core_rst_in_n = 1'b0;
        #20 smp_rst_in_n = 1'b1;
        #5 core_rst_in_n = 1'b1;
      end
      repeat (60) @(posedge smp_clk_in);
      drain($sformatf("overlapping resets %0d", pass));
    end

    $display("sample_fifo: %0d words, %0d with the gap flag", words, gaps);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("watchdog");
    $finish;
  end

endmodule
