`timescale 1ns/1ps
module stream_fifo_tb;

  localparam realtime CorePeriod = 12.0;
  localparam realtime RecPeriod  = 20.0;

  logic core_clk_in   = 1'b0;
  logic rec_clk_in    = 1'b0;
  logic core_rst_in_n = 1'b0;
  logic rec_rst_in_n  = 1'b0;
  logic core_stop_req = 1'b0;
  logic rec_stop_req  = 1'b0;

  logic core_clk_free;
  logic core_clk;
  logic core_rst_n;
  logic core_running;
  logic core_stop_ack;
  logic rec_clk_free;
  logic rec_clk;
  logic rec_rst_n;
  logic rec_running;
  logic rec_stop_ack;

  logic        sf_wr_en;
  logic [40:0] sf_wr_data;
  logic        sf_wr_ready;
  logic        sf_abort;
  logic        rec_valid;
  logic [40:0] rec_data;
  logic        rec_pop;

  logic [31:0] m_axis_tdata;
  logic [3:0]  m_axis_tkeep;
  logic        m_axis_tlast;
  logic [2:0]  m_axis_tid;
  logic        m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;

  int passed = 0;
  int failed = 0;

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

  clkctl u_clkctl_rec (
    .clk_in     (rec_clk_in),
    .scan_clk   (1'b0),
    .scan_mode  (1'b0),
    .rst_in_n   (rec_rst_in_n),
    .stop_req   (rec_stop_req),
    .clk_free   (rec_clk_free),
    .clk_gated  (rec_clk),
    .rst_n      (rec_rst_n),
    .rst_sync_n (),
    .stop_ack   (rec_stop_ack),
    .running    (rec_running)
  );

  stream_fifo dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .sf_wr_en    (sf_wr_en),
    .sf_wr_data  (sf_wr_data),
    .sf_wr_ready (sf_wr_ready),
    .sf_abort    (sf_abort),
    .rec_clk     (rec_clk),
    .rec_rst_n   (rec_rst_n),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_pop     (rec_pop)
  );

  axis_master u_axis (
    .rec_clk_free  (rec_clk_free),
    .rec_rst_n     (rec_rst_n),
    .rec_running   (rec_running),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_pop       (rec_pop),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  always #(CorePeriod / 2) core_clk_in = ~core_clk_in;
  always #(RecPeriod / 2) rec_clk_in = ~rec_clk_in;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%0t: %s", $realtime, what);
    end
  endtask

  // copier, abandoning its packet on sf_abort or a core reset
  bit copy_on = 1'b0;
  int packet = 1;
  int beat = 0;
  int committed = 0;
  int aborts = 0;

  function automatic logic [40:0] word(input int number, input int index);
    logic [31:0] data;
    data = {16'(number), 8'h5a, 8'(index)};
    return {1'(number), 3'(number), index == 12, index == 12 ? 4'b0011 : 4'b1111, data};
  endfunction

  assign sf_wr_en   = copy_on && core_rst_n;
  assign sf_wr_data = word(packet, beat);

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      if (beat != 0) begin
        packet <= packet + 1;
      end
      beat <= 0;
    end else if (sf_abort) begin
      aborts++;
      if (beat != 0 || (sf_wr_en && sf_wr_ready)) begin
        packet <= packet + 1;
      end
      beat <= 0;
    end else if (sf_wr_en && sf_wr_ready) begin
      if (beat == 12) begin
        committed = packet;
        packet <= packet + 1;
        beat <= 0;
      end else begin
        beat <= beat + 1;
      end
    end
  end

  // recorder checks
  int last_packet = 0;
  int current = 0;
  int expect_beat = 0;
  int packets = 0;
  bit rec_reset_seen = 1'b0;
  bit held_valid = 1'b0;
  logic [40:0] held_beat;

  always @(negedge rec_rst_n) rec_reset_seen = 1'b1;

  always @(posedge rec_clk_free) begin
    logic [40:0] beat_seen;
    beat_seen = {m_axis_tuser, m_axis_tid, m_axis_tlast, m_axis_tkeep, m_axis_tdata};
    if (held_valid && rec_rst_n) begin
      check(m_axis_tvalid && beat_seen == held_beat, "a presented beat holds until tready");
    end
    held_valid = m_axis_tvalid && !m_axis_tready && rec_rst_n;
    held_beat = beat_seen;
    if (m_axis_tvalid && m_axis_tready && rec_rst_n) begin
      int number;
      int index;
      number = beat_seen[31:16];
      index = beat_seen[7:0];
      if (beat_seen != word(number, index)) begin
        check(0, $sformatf("packet %0d beat %0d: fields do not match", number, index));
      end
      if (index == 0) begin
        if (expect_beat != 0 && !rec_reset_seen) begin
          check(0, $sformatf("packet %0d cut after %0d beats without a recorder reset", current, expect_beat));
        end
        if (number <= last_packet) begin
          check(0, $sformatf("packet %0d after %0d: order", number, last_packet));
        end
        current = number;
        expect_beat = 1;
        rec_reset_seen = 1'b0;
      end else if (number != current || index != expect_beat) begin
        check(0, $sformatf("beat %0d of packet %0d where beat %0d of packet %0d was due", index, number, expect_beat, current));
        expect_beat = 0;
      end else begin
        expect_beat = index == 12 ? 0 : index + 1;
      end
      if (index == 12) begin
        packets++;
        last_packet = number;
        passed++;
      end
    end
  end

  // registers of a running side change only at its own clock edges
  realtime core_edge = 0;
  realtime rec_edge = 0;
  always @(posedge core_clk_free) core_edge = $realtime;
  always @(posedge rec_clk_free) rec_edge = $realtime;

  always @(dut.wr_bin or dut.wr_gray or dut.commit_bin or dut.commit_gray
           or dut.u_core_flush.request or dut.u_core_flush.done) begin
    if (core_rst_n === 1'b1 && $realtime != core_edge) begin
      check(0, "core side register changed between its clock edges");
    end
  end

  always @(dut.rd_bin or dut.rd_gray or dut.sent_bin or dut.in_packet
           or dut.u_rec_flush.request or dut.u_rec_flush.done or m_axis_tvalid) begin
    if (rec_rst_n === 1'b1 && $realtime != rec_edge) begin
      check(0, "rec side register changed between its clock edges");
    end
  end

  // random tready unless a test holds it
  bit ready_random = 1'b1;
  // stimulus changes on the falling edge, away from the sampling edge
  always @(negedge rec_clk_in) begin
    if (ready_random) begin
      m_axis_tready = ($urandom_range(3) != 0);
    end
  end

  task automatic drain(input string what);
    copy_on = 1'b0;
    ready_random = 1'b1;
    repeat (300) @(posedge rec_clk_in);
    check(last_packet == committed, $sformatf("%s: output resumes (last %0d, committed %0d)", what, last_packet, committed));
    check(!m_axis_tvalid, $sformatf("%s: nothing left to send", what));
  endtask

  task automatic stall_in_packet(input int beats);
    ready_random = 1'b0;
    @(negedge rec_clk_in);
    m_axis_tready = 1'b1;
    while (!(m_axis_tvalid && m_axis_tdata[7:0] == 8'(beats))) begin
      @(negedge rec_clk_in);
    end
    m_axis_tready = 1'b0;
  endtask

  task automatic release_ready();
    ready_random = 1'b1;
  endtask

  initial begin
    #300;
    core_rst_in_n = 1'b1;
    rec_rst_in_n = 1'b1;
    repeat (10) @(posedge rec_clk_in);

    // steady flow
    copy_on = 1'b1;
    repeat (1500) @(posedge rec_clk_in);
    drain("steady");
    check(packets >= 40, $sformatf("steady: %0d packets", packets));

    // rec stopped with a beat presented
    copy_on = 1'b1;
    stall_in_packet(4);
    rec_stop_req = 1'b1;
    @(posedge rec_stop_ack);
    repeat (5) @(posedge rec_clk_in);
    check(m_axis_tvalid, "rec stop: the presented beat stays");
    @(negedge rec_clk_in);
    m_axis_tready = 1'b1;
    repeat (20) @(posedge rec_clk_in);
    check(!m_axis_tvalid, "rec stop: no new beat while stopped");
    rec_stop_req = 1'b0;
    release_ready();
    repeat (200) @(posedge rec_clk_in);
    drain("rec stop");

    // core reset while a started packet is stalled
    copy_on = 1'b1;
    stall_in_packet(5);
    begin
      int number;
      logic [31:0] stalled;
      repeat (2) @(posedge rec_clk_in);
      number = m_axis_tdata[31:16];
      stalled = m_axis_tdata;
      #3 core_rst_in_n = 1'b0;
      #40 core_rst_in_n = 1'b1;
      repeat (40) @(posedge rec_clk_in);
      check(m_axis_tvalid && m_axis_tdata == stalled, "core reset: the stalled beat stays presented");
      check(!sf_wr_ready, "core reset: nothing is written before the flush is done");
      release_ready();
      repeat (100) @(posedge rec_clk_in);
      check(last_packet >= number, $sformatf("core reset: started packet %0d completed (last %0d)", number, last_packet));
    end
    repeat (200) @(posedge rec_clk_in);
    drain("core reset in a packet");

    // rec reset during copy-out
    copy_on = 1'b1;
    repeat (100) @(posedge rec_clk_in);
    begin
      int aborts_before;
      aborts_before = aborts;
      wait (beat == 6);
      #2 rec_rst_in_n = 1'b0;
      #50 rec_rst_in_n = 1'b1;
      repeat (30) @(posedge rec_clk_in);
      check(aborts == aborts_before + 1, "rec reset: one abort to the copier");
    end
    repeat (300) @(posedge rec_clk_in);
    drain("rec reset in copy-out");

    // rec reset while a core reset waits for the started packet
    copy_on = 1'b1;
    stall_in_packet(7);
    #3 core_rst_in_n = 1'b0;
    #30 core_rst_in_n = 1'b1;
    repeat (20) @(posedge rec_clk_in);
    check(dut.rec_peer_flush && dut.in_packet, "core reset pending on the started packet");
    #7 rec_rst_in_n = 1'b0;
    #60 rec_rst_in_n = 1'b1;
    release_ready();
    repeat (400) @(posedge rec_clk_in);
    drain("rec reset during a core flush");

    // other orders of resets
    for (int pass = 0; pass < 4; pass++) begin
      copy_on = 1'b1;
      repeat (150 + pass * 37) @(posedge rec_clk_in);
      #(1.5 + pass * 4.0);
      case (pass)
        0: begin
          rec_rst_in_n = 1'b0;
          #30 core_rst_in_n = 1'b0;
          #40 rec_rst_in_n = 1'b1;
          #40 core_rst_in_n = 1'b1;
        end
        1: begin
          core_rst_in_n = 1'b0;
          rec_rst_in_n = 1'b0;
          #60 core_rst_in_n = 1'b1;
          rec_rst_in_n = 1'b1;
        end
        2: begin
          core_rst_in_n = 1'b0;
          #2 core_rst_in_n = 1'b1;
          #100 rec_rst_in_n = 1'b0;
          #2 rec_rst_in_n = 1'b1;
        end
        default: begin
          rec_rst_in_n = 1'b0;
          #2 rec_rst_in_n = 1'b1;
          #50 core_rst_in_n = 1'b0;
          #2 core_rst_in_n = 1'b1;
        end
      endcase
      repeat (400) @(posedge rec_clk_in);
      drain($sformatf("reset order %0d", pass));
    end

    // resets while the other domain is stopped
    copy_on = 1'b1;
    repeat (200) @(posedge rec_clk_in);
    rec_stop_req = 1'b1;
    @(posedge rec_stop_ack);
    core_rst_in_n = 1'b0;
    #50 core_rst_in_n = 1'b1;
    repeat (50) @(posedge rec_clk_in);
    check(!sf_wr_ready, "core reset while rec is stopped: the core side waits");
    rec_stop_req = 1'b0;
    repeat (400) @(posedge rec_clk_in);
    drain("core reset while rec is stopped");

    copy_on = 1'b1;
    repeat (200) @(posedge rec_clk_in);
    core_stop_req = 1'b1;
    @(posedge core_stop_ack);
    rec_rst_in_n = 1'b0;
    #50 rec_rst_in_n = 1'b1;
    repeat (50) @(posedge rec_clk_in);
    check(!m_axis_tvalid, "rec reset while core is stopped: nothing is sent");
    core_stop_req = 1'b0;
    repeat (400) @(posedge rec_clk_in);
    drain("rec reset while core is stopped");

    // core stopped with committed packets waiting
    copy_on = 1'b1;
    repeat (200) @(posedge rec_clk_in);
    wait (beat == 3);
    copy_on = 1'b0;
    core_stop_req = 1'b1;
    @(posedge core_stop_ack);
    repeat (200) @(posedge rec_clk_in);
    check(last_packet == committed, $sformatf("core stop: committed packets sent (last %0d, committed %0d)", last_packet, committed));
    core_stop_req = 1'b0;
    copy_on = 1'b1;
    repeat (200) @(posedge rec_clk_in);
    drain("core stop");

    $display("stream_fifo: %0d packets, %0d aborts", packets, aborts);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #3000000;
    $error("watchdog");
    $finish;
  end

endmodule
