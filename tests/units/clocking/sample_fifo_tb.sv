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
    .scan_en (1'b0),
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

  // sample source with a sequence number in i and q, or a data pattern
  int next_seq = 1;
  int sample_spacing = 4;
  bit source_on = 1'b0;
  bit pattern_on = 1'b0;
  int pattern_start = 0;

  // 16 sweeps of a walking one and of a walking zero over the 27 bits, then
  // random words; a sweep of 27 moves the FIFO entry of each bit by 11 of 16
  localparam int Sweeps = 16;

  function automatic logic [26:0] pattern_word(input int index);
    logic [31:0] mixed;
    if (index < 27 * Sweeps) begin
      return 27'd1 << (index % 27);
    end else if (index < 2 * 27 * Sweeps) begin
      return ~(27'd1 << (index % 27));
    end
    mixed = 32'(index) * 32'h9e3779b1;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h85ebca6b;
    mixed = mixed ^ (mixed >> 13);
    return mixed[26:0];
  endfunction

  // stimulus changes on the falling edge, away from the sampling edge
  always @(negedge smp_clk_in) begin
    int wait_cycles;
    if (source_on) begin
      sample_valid <= 1'b1;
      if (pattern_on) begin
        {sample_chan, sample_i, sample_q} <= pattern_word(next_seq - pattern_start);
      end else begin
        sample_i    <= 12'(next_seq >> 12);
        sample_q    <= 12'(next_seq);
        sample_chan <= 3'(next_seq);
      end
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
    if (fifo_pop && !pattern_on) begin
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

  // every word taken against the word put in
  // A word is put in at the smp_clk_free edge that accepts it, with the gap flag
  // pending then. A taken word may pass over words put in only when it carries
  // the gap flag and a flush of either side began after they were put in.
  typedef struct packed {
    logic [27:0] word;
    logic [31:0] flush;
  } put_t;

  put_t put_in [$];
  int flushes = 0;
  int lost_words = 0;
  string data_case = "power-up";
  logic [27:0] seen_one [16];
  logic [27:0] seen_zero [16];

  always @(posedge dut.smp_clear) flushes++;
  always @(posedge dut.core_clear) flushes++;

  always @(posedge smp_clk_free) begin
    if (dut.accept === 1'b1) begin
      put_in.push_back('{{dut.gap_pending, sample_chan, sample_i, sample_q}, 32'(flushes)});
    end
  end

  function automatic int live_words();
    int count = 0;
    foreach (put_in[index]) begin
      count += int'(put_in[index].flush == 32'(flushes));
    end
    return count;
  endfunction

  always @(posedge core_clk) begin
    if (fifo_pop) begin
      int match;
      int entry;
      entry = int'(dut.rd_bin[3:0]);
      seen_one[entry]  = seen_one[entry] | fifo_data;
      seen_zero[entry] = seen_zero[entry] | ~fifo_data;
      match = -1;
      foreach (put_in[index]) begin
        if (match < 0 && put_in[index].word === fifo_data) begin
          match = index;
        end
      end
      if (match == 0) begin
        passed++;
      end else if (match > 0 && fifo_data[27]) begin
        for (int index = 0; index < match; index++) begin
          if (put_in[index].flush == 32'(flushes)) begin
            check(0, $sformatf("%s: word %07h taken, %07h put in before it and lost without a flush",
                               data_case, fifo_data, put_in[index].word));
          end
        end
        lost_words += match;
        passed++;
      end else begin
        check(0, $sformatf("%s: word %07h taken, %07h put in", data_case, fifo_data,
                           put_in.size() > 0 ? put_in[0].word : 28'hx));
      end
      if (match < 0) begin
        match = 0;
      end
      repeat (match + 1) begin
        if (put_in.size() > 0) begin
          void'(put_in.pop_front());
        end
      end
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

  // flush handshake of each side
  logic smp_answer_fresh;
  logic core_answer_fresh;

  flush_checker #(.Side("smp")) u_smp_checker (
    .clk               (smp_clk),
    .rst_n             (smp_rst_n),
    .request           (dut.u_smp_flush.request),
    .done              (dut.u_smp_flush.done),
    .clear             (dut.u_smp_flush.clear),
    .request_seen      (dut.u_smp_flush.peer_request_sync),
    .answer_seen       (dut.u_smp_flush.peer_done_sync),
    .peer_answer_fresh (core_answer_fresh),
    .answer_fresh      (smp_answer_fresh)
  );

  flush_checker #(.Side("core")) u_core_checker (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .request           (dut.u_core_flush.request),
    .done              (dut.u_core_flush.done),
    .clear             (dut.u_core_flush.clear),
    .request_seen      (dut.u_core_flush.peer_request_sync),
    .answer_seen       (dut.u_core_flush.peer_done_sync),
    .peer_answer_fresh (smp_answer_fresh),
    .answer_fresh      (core_answer_fresh)
  );

  // nothing taken and pointers at zero during a flush
  always @(posedge smp_clk_free) begin
    logic clear_before;
    clear_before = dut.smp_clear;
    #0.001;
    if (clear_before === 1'b1 && dut.in_valid !== 1'b0) begin
      check(0, "smp side took a sample during a flush");
    end
  end

  always @(posedge smp_clk) begin
    logic clear_before;
    clear_before = dut.smp_clear;
    #0.001;
    if (clear_before === 1'b1 && (dut.wr_bin !== 5'd0 || dut.wr_gray !== 5'd0)) begin
      check(0, "smp side write pointer not held at zero during a flush");
    end
  end

  always @(posedge core_clk) begin
    logic clear_before;
    clear_before = dut.core_clear;
    #0.001;
    if (clear_before === 1'b1 && (dut.rd_bin !== 5'd0 || dut.rd_gray !== 5'd0)) begin
      check(0, "core side read pointer not held at zero during a flush");
    end
  end

  always @(dut.core_clear or fifo_valid) begin
    #0.001;
    if (dut.core_clear === 1'b1 && fifo_valid !== 1'b0) begin
      check(0, "core side shows a word during a flush");
    end
  end

  // smp_clk edges from the later reset input rise to the first sample taken
  int release_edges = -1;
  int first_taken_edge = 0;

  always @(posedge smp_clk_free) begin
    if (release_edges >= 0) begin
      release_edges++;
      if (dut.accept === 1'b1) begin
        first_taken_edge = release_edges;
        release_edges = -1;
      end
    end
  end

  int earliest_edge [string];
  int latest_edge [string];

  task automatic time_first_sample(input string what);
    realtime offset;
    offset = $realtime - smp_edge;
    first_taken_edge = 0;
    release_edges = 0;
    repeat (40) @(posedge smp_clk_in);
    release_edges = -1;
    check(first_taken_edge > 0, $sformatf("%s: no sample taken within 40 edges", what));
    $display("first sample after %s, release %0.1f ns after an smp_clk edge: smp_clk edge %0d",
             what, offset, first_taken_edge);
    if (!earliest_edge.exists(what) || first_taken_edge < earliest_edge[what]) begin
      earliest_edge[what] = first_taken_edge;
    end
    if (!latest_edge.exists(what) || first_taken_edge > latest_edge[what]) begin
      latest_edge[what] = first_taken_edge;
    end
  endtask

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

  task automatic drain_words(input string what);
    source_on = 1'b0;
    repeat (4) @(posedge smp_clk_in);
    for (int cycle = 0; cycle < 400 && (live_words() > 0 || fifo_valid); cycle++) begin
      @(posedge smp_clk_in);
    end
    check(live_words() == 0, $sformatf("%s: %0d words put in since the last flush not taken", what, live_words()));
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

    // first sample after each order of resets, with a sample at every edge
    sample_spacing = 1;
    pop_spacing = 1;
    for (int order = 0; order < 6; order++) begin
      for (int phase = 0; phase < 4; phase++) begin
        string what;
        source_on = 1'b1;
        repeat (20) @(posedge smp_clk_in);
        #(4.0 + phase * 11.5);
        mark_event();
        case (order)
          0: begin
            what = "smp reset alone";
            smp_rst_in_n = 1'b0;
            #300 smp_rst_in_n = 1'b1;
          end
          1: begin
            what = "core reset alone";
            core_rst_in_n = 1'b0;
            #200 core_rst_in_n = 1'b1;
          end
          2: begin
            what = "core reset, smp reset while answering, core released first";
            core_rst_in_n = 1'b0;
            @(posedge dut.smp_done);
            #(7.0 + phase * 11.5);
            check(core_rst_n === 1'b0 && dut.smp_done === 1'b1,
                  "smp side answers a core still in reset when the smp reset starts");
            smp_rst_in_n = 1'b0;
            #40 core_rst_in_n = 1'b1;
            #100 smp_rst_in_n = 1'b1;
          end
          3: begin
            what = "smp reset, core reset while answering, smp released first";
            smp_rst_in_n = 1'b0;
            @(posedge dut.core_done);
            #(7.0 + phase * 11.5);
            check(smp_rst_n === 1'b0 && dut.core_done === 1'b1,
                  "core side answers an smp side still in reset when the core reset starts");
            core_rst_in_n = 1'b0;
            #40 smp_rst_in_n = 1'b1;
            #300 core_rst_in_n = 1'b1;
          end
          4: begin
            what = "core reset, smp reset while answering, equal releases";
            core_rst_in_n = 1'b0;
            @(posedge dut.smp_done);
            #(7.0 + phase * 11.5);
            smp_rst_in_n = 1'b0;
            #140;
            core_rst_in_n = 1'b1;
            smp_rst_in_n = 1'b1;
          end
          default: begin
            what = "smp reset, core reset while answering, equal releases";
            smp_rst_in_n = 1'b0;
            @(posedge dut.core_done);
            #(7.0 + phase * 11.5);
            core_rst_in_n = 1'b0;
            #140;
            core_rst_in_n = 1'b1;
            smp_rst_in_n = 1'b1;
          end
        endcase
        time_first_sample(what);
        repeat (20) @(posedge smp_clk_in);
        drain(what);
      end
    end
    sample_spacing = 4;
    pop_spacing = 16;

    // every bit of every entry at 0 and at 1, across stops and resets
    pattern_on = 1'b1;
    pattern_start = next_seq;
    lost_words = 0;
    for (int entry = 0; entry < 16; entry++) begin
      seen_one[entry] = '0;
      seen_zero[entry] = '0;
    end
    data_case = "data, walking bits";
    sample_spacing = 1;
    pop_spacing = 1;
    source_on = 1'b1;
    wait (next_seq - pattern_start >= 2 * 27 * Sweeps + 200);
    drain_words(data_case);

    data_case = "data, core stop";
    source_on = 1'b1;
    core_stop_req = 1'b1;
    repeat (60) @(posedge smp_clk_in);
    core_stop_req = 1'b0;
    repeat (20) @(posedge smp_clk_in);
    drain_words(data_case);

    // the first word after each stop carries the gap flag into the next entry
    data_case = "data, smp stops";
    for (int stop = 0; stop < 32; stop++) begin
      source_on = 1'b1;
      repeat (3 + stop % 5) @(posedge smp_clk_in);
      smp_stop_req = 1'b1;
      @(posedge smp_stop_ack);
      repeat (3) @(posedge smp_clk_in);
      smp_stop_req = 1'b0;
      wait (!smp_stop_ack);
    end
    drain_words(data_case);

    // resets into a full FIFO
    sample_spacing = 2;
    pop_spacing = 16;
    for (int pass = 0; pass < 6; pass++) begin
      data_case = $sformatf("data, reset pass %0d", pass);
      source_on = 1'b1;
      repeat (30 + pass * 5) @(posedge smp_clk_in);
      #(3.0 + pass * 7.5);
      case (pass % 3)
        0: begin
          core_rst_in_n = 1'b0;
          #(pass < 3 ? 200 : 2) core_rst_in_n = 1'b1;
        end
        1: begin
          smp_rst_in_n = 1'b0;
          #(pass < 3 ? 300 : 2) smp_rst_in_n = 1'b1;
        end
        default: begin
          core_rst_in_n = 1'b0;
          #70 smp_rst_in_n = 1'b0;
          #90 core_rst_in_n = 1'b1;
          #40 smp_rst_in_n = 1'b1;
        end
      endcase
      repeat (60) @(posedge smp_clk_in);
      drain_words(data_case);
    end

    // a reset of each side while that side is stopped
    for (int side = 0; side < 2; side++) begin
      data_case = side == 0 ? "data, core reset while stopped" : "data, smp reset while stopped";
      source_on = 1'b1;
      core_stop_req = side == 0;
      smp_stop_req = side == 1;
      repeat (10) @(posedge smp_clk_in);
      if (side == 0) begin
        core_rst_in_n = 1'b0;
        #100 core_rst_in_n = 1'b1;
      end else begin
        smp_rst_in_n = 1'b0;
        #120 smp_rst_in_n = 1'b1;
      end
      repeat (30) @(posedge smp_clk_in);
      core_stop_req = 1'b0;
      smp_stop_req = 1'b0;
      repeat (40) @(posedge smp_clk_in);
      drain_words(data_case);
    end

    begin
      int complete = 0;
      for (int entry = 0; entry < 16; entry++) begin
        if (&seen_one[entry] && &seen_zero[entry]) begin
          complete++;
        end else begin
          check(0, $sformatf("data: entry %0d saw bits %07h at 1 and %07h at 0",
                             entry, seen_one[entry], seen_zero[entry]));
        end
      end
      $display("data: %0d words offered, %0d of 16 entries saw every bit at 0 and at 1, %0d words lost at flushes",
               next_seq - pattern_start, complete, lost_words);
    end
    sample_spacing = 4;

    foreach (earliest_edge[what]) begin
      $display("first sample after %s: smp_clk edge %0d to %0d", what, earliest_edge[what], latest_edge[what]);
    end
    $display("flush handshakes: %0d smp requests and %0d core requests answered",
             u_smp_checker.flushes, u_core_checker.flushes);
    failed += u_smp_checker.failed + u_core_checker.failed;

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

module flush_checker #(
  parameter string Side = "smp"
) (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  input  logic done,
  input  logic clear,
  input  logic request_seen,
  input  logic answer_seen,
  input  logic peer_answer_fresh,
  output logic answer_fresh
);

  int failed = 0;
  int flushes = 0;

  // answer raised since this side's own latest reset, and a model of this
  // side's answer synchronizer that carries the other side's such answer
  logic given_after_reset = 1'b0;
  logic fresh_stage1 = 1'b0;
  logic fresh_stage2 = 1'b0;

  assign answer_fresh = done & given_after_reset;

  task automatic fail(input string what);
    failed++;
    $error("%0t: %s flush: %s", $realtime, Side, what);
  endtask

  // own reset
  always @(negedge rst_n) begin
    given_after_reset = 1'b0;
  end

  always @(rst_n or request or done) begin
    #0.001;
    if (rst_n === 1'b0 && request !== 1'b1) begin
      fail("request low in reset");
    end
    if (rst_n === 1'b0 && done !== 1'b0) begin
      fail("answer held in reset");
    end
  end

  // transitions at the side's own clock edges
  // The new values are read 1 ps after the edge, when the nonblocking updates
  // of the edge have settled. The clocks here never have edges 1 ps apart.
  always @(posedge clk) begin
    logic request_before;
    logic done_before;
    logic request_seen_before;
    logic answer_seen_before;
    logic fresh_seen_before;
    request_before = request;
    done_before = done;
    request_seen_before = request_seen;
    answer_seen_before = answer_seen;
    fresh_seen_before = fresh_stage2;
    fresh_stage2 = fresh_stage1;
    fresh_stage1 = peer_answer_fresh;
    #0.001;

    if (rst_n === 1'b1) begin
      if (done_before === 1'b0 && done === 1'b1) begin
        given_after_reset = 1'b1;
        if (request_seen_before !== 1'b1) begin
          fail("answer rose without the other side's request seen");
        end
      end
      if (done_before === 1'b1 && done === 1'b0 && request_seen_before !== 1'b0) begin
        fail("answer fell while the other side's request is seen");
      end
      if (request_before === 1'b0 && request === 1'b1) begin
        fail("request rose outside reset");
      end
      if (request_before === 1'b1 && request === 1'b0) begin
        flushes++;
        if (answer_seen_before !== 1'b1) begin
          fail("request fell without an answer seen");
        end else if (fresh_seen_before !== 1'b1) begin
          fail("request fell on an answer given before the other side's latest reset");
        end
      end
      if ((request === 1'b1 || answer_seen === 1'b1 || done === 1'b1) && clear !== 1'b1) begin
        fail("no clear while requesting, waiting for the answer to fall, or answering");
      end
    end
  end

endmodule
