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
  logic        sf_lost;
  logic        ev_lost;
  logic        rec_valid;
  logic [40:0] rec_data;
  logic        rec_pop;

  logic [6:0]  queue_end = 7'd0;
  logic [6:0]  queue_start;
  logic        mem_req;
  logic [7:0]  mem_addr;
  logic [31:0] ram_rdata;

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

  rs_copier u_copier (
    .scan_en     (1'b0),
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .queue_end   (queue_end),
    .queue_start (queue_start),
    .mem_req     (mem_req),
    .mem_addr    (mem_addr),
    .mem_grant   (mem_req),
    .ram_rdata   (ram_rdata),
    .sf_wr_en    (sf_wr_en),
    .sf_wr_data  (sf_wr_data),
    .sf_wr_ready (sf_wr_ready),
    .sf_abort    (sf_abort),
    .sf_lost     (sf_lost),
    .ev_lost     (ev_lost)
  );

  stream_fifo dut (
    .scan_en      (1'b0),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .sf_wr_en     (sf_wr_en),
    .sf_wr_data   (sf_wr_data),
    .sf_wr_ready  (sf_wr_ready),
    .sf_abort     (sf_abort),
    .sf_lost      (sf_lost),
    .rec_clk      (rec_clk),
    .rec_rst_n    (rec_rst_n),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_pop      (rec_pop),
    .rec_clk_free (rec_clk_free),
    .port_valid   (m_axis_tvalid),
    .port_ready   (m_axis_tready),
    .port_last    (m_axis_tlast)
  );

  axis_master u_axis (
    .scan_en       (1'b0),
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

  // packet numbers sit in the data so that every beat can be traced
  function automatic logic [31:0] ram_word(input int number, input int index);
    if (index == 12) begin
      return {12'd0, 1'(number), 3'(number), 8'(number), 8'd12};
    end
    return {16'(number), 8'h5a, 8'(index)};
  endfunction

  function automatic logic [40:0] word(input int number, input int index);
    logic [31:0] data;
    data = index == 12 ? {16'd0, 8'(number), 8'd12} : ram_word(number, index);
    return {index == 12 && 1'(number), 3'(number), index == 12, index == 12 ? 4'b0011 : 4'b1111, data};
  endfunction

  // output queue and its memory, read three cycles after the grant
  localparam int Packets = 4096;
  logic [31:0] ring [128];
  int slot_number [128];
  int next_number = 1;
  int to_produce = 0;
  bit produce_all = 1'b0;
  logic [31:0] read_pipe [3];

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_end <= 7'd0;
    end else if ((produce_all || to_produce > 0) && 7'(queue_end - queue_start) <= 7'd52) begin
      for (int index = 0; index < 13; index++) begin
        ring[7'(queue_end + 7'(index))] = ram_word(next_number, index);
      end
      slot_number[queue_end] = next_number;
      next_number++;
      if (to_produce > 0) begin
        to_produce--;
      end
      queue_end <= queue_end + 7'd13;
    end
  end

  always @(posedge core_clk) begin
    read_pipe[0] <= ring[mem_addr[6:0]];
    read_pipe[1] <= read_pipe[0];
    read_pipe[2] <= read_pipe[1];
  end

  assign ram_rdata = read_pipe[2];

  // state of every packet, for the count that LOST must give
  localparam byte Queued    = 0;
  localparam byte Writing   = 1;
  localparam byte Committed = 2;
  localparam byte OnPort    = 3;
  localparam byte Whole     = 4;
  localparam byte Gone      = 5;
  localparam byte Doubtful  = 6;

  byte state [Packets];
  int words_written = 0;
  int aborts = 0;

  initial begin
    for (int number = 0; number < Packets; number++) begin
      state[number] = Queued;
    end
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      // The copier and the queue are cleared. A committed packet not yet on
      // the port may still start before the rec side sees the flush.
      for (int number = 0; number < next_number; number++) begin
        if (state[number] == Writing) begin
          state[number] = Gone;
        end else if (state[number] == Committed) begin
          state[number] = Doubtful;
        end
      end
      words_written = 0;
    end else if (sf_abort) begin
      aborts++;
      for (int number = 0; number < next_number; number++) begin
        if (state[number] == Writing) begin
          state[number] = Gone;
        end
      end
      words_written = 0;
    end else if (sf_wr_en && sf_wr_ready) begin
      int number;
      number = slot_number[queue_start];
      if (sf_wr_data[36]) begin
        state[number] = Committed;
        words_written = 0;
      end else begin
        state[number] = Writing;
        words_written++;
      end
    end
  end

  // LOST as the status block keeps it
  int lost = 0;
  int sf_lost_total = 0;
  int ev_lost_total = 0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lost <= 0;
    end else if (ev_lost) begin
      lost <= lost + 1;
    end
  end

  always @(posedge core_clk) begin
    if (sf_lost) begin
      sf_lost_total++;
    end
    if (ev_lost) begin
      ev_lost_total++;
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

  function automatic int beat_number(input logic [40:0] beat);
    return beat[7:0] == 8'd12 ? current : int'(beat[31:16]);
  endfunction

  always @(posedge rec_clk_free) begin
    logic [40:0] beat_seen;
    beat_seen = {m_axis_tuser, m_axis_tid, m_axis_tlast, m_axis_tkeep, m_axis_tdata};
    if (held_valid && rec_rst_n) begin
      check(m_axis_tvalid && beat_seen == held_beat, "a presented beat holds until tready");
    end
    held_valid = m_axis_tvalid && !m_axis_tready && rec_rst_n;
    held_beat = beat_seen;
    if (m_axis_tvalid && rec_rst_n) begin
      int number;
      number = beat_number(beat_seen);
      if (number > 0 && number < Packets) begin
        if (state[number] == Gone) begin
          check(0, $sformatf("packet %0d sent after it was lost", number));
        end else if (state[number] != Whole) begin
          state[number] = OnPort;
        end
      end
    end
    if (m_axis_tvalid && m_axis_tready && rec_rst_n) begin
      int number;
      int index;
      number = beat_number(beat_seen);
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
        if (number > 0 && number < Packets) begin
          state[number] = Whole;
        end
        passed++;
      end
    end
  end

  // flush state of the core side, for the cases that count nothing
  realtime core_open_since = 0;
  always @(negedge dut.u_core_flush.clear) core_open_since = $realtime;

  // count due at every rec reset, checked at the 10th core_clk edge after it
  string case_name = "";
  int falls = 0;
  int lost_min = 0;
  int lost_max = 0;
  int fall_min [int];
  int fall_max [int];
  int fall_port [int];
  int fall_whole [int];
  int fall_copy [int];
  bit fall_exempt [int];
  bit fall_opening [int];
  realtime fall_open [int];
  bit fall_overlap [int];
  bit fall_cleared [int];
  int fall_rise [int];
  int fall_sf [int];
  int fall_copier [int];
  string fall_case [int];
  int checked = 0;

  always @(negedge core_rst_n) begin
    lost_min = 0;
    lost_max = 0;
    for (int id = checked + 1; id <= falls; id++) begin
      fall_cleared[id] = 1'b1;
    end
  end

  // the rule counts from the fall of the reset input, also where the domain is
  // still in reset from an earlier fall
  always @(negedge rec_rst_in_n) begin
    int port_count;
    int port_number;
    int whole;
    int copy;
    bit doubt;
    bit exempt;
    bit opening;
    real edges;
    rec_reset_seen = 1'b1;
    falls++;
    port_count = 0;
    port_number = -1;
    doubt = 1'b0;
    if (m_axis_tvalid) begin
      port_count = 1;
      port_number = beat_number({m_axis_tuser, m_axis_tid, m_axis_tlast, m_axis_tkeep, m_axis_tdata});
      // a last beat taken at the very edge of the fall may count either way
      edges = ($realtime - RecPeriod / 2) / RecPeriod;
      if (m_axis_tready && m_axis_tlast && edges == $floor(edges)) begin
        doubt = 1'b1;
      end
    end else if (expect_beat != 0) begin
      port_count = 1;
      port_number = current;
    end
    whole = 0;
    copy = 0;
    for (int number = 1; number < next_number; number++) begin
      if (number == port_number) begin
        if (state[number] != Whole) begin
          state[number] = Gone;
        end
      end else if (state[number] == Committed) begin
        whole++;
        state[number] = Gone;
      end else if (state[number] == Writing) begin
        copy++;
        state[number] = Gone;
      end
    end
    exempt = core_rst_n !== 1'b1 || dut.u_core_flush.clear !== 1'b0
             || dut.u_rec_flush.request !== 1'b0 || dut.u_rec_flush.clear !== 1'b0;

    // before the second core edge out of flush only a copy counts
    opening = !exempt && $realtime - core_open_since < 2 * CorePeriod;
    fall_port[falls] = port_count;
    fall_whole[falls] = whole;
    fall_copy[falls] = copy;
    fall_exempt[falls] = exempt;
    fall_opening[falls] = opening;
    fall_overlap[falls] = checked < falls - 1;
    fall_open[falls] = dut.u_core_flush.clear !== 1'b0 || core_rst_n !== 1'b1 ? -1 : $realtime - core_open_since;
    fall_cleared[falls] = 1'b0;
    fall_case[falls] = case_name == "" ? $sformatf("rec reset %0d", falls) : case_name;
    if (exempt) begin
      fall_min[falls] = 0;
      fall_max[falls] = 0;
    end else if (opening) begin
      fall_min[falls] = copy;
      fall_max[falls] = copy;
    end else begin
      fall_min[falls] = port_count + whole + copy - (doubt ? 1 : 0);
      fall_max[falls] = port_count + whole + copy;
    end
    lost_min += fall_min[falls];
    lost_max += fall_max[falls];
    fork
      settle(falls, lost, sf_lost_total, ev_lost_total);
    join_none
  end

  task automatic settle(input int id, input int lost_before, input int sf_before, input int ev_before);
    bit good;
    repeat (10) @(posedge core_clk);
    #1;
    fall_rise[id] = lost - lost_before;
    fall_sf[id] = sf_lost_total - sf_before;
    fall_copier[id] = (ev_lost_total - ev_before) - fall_sf[id];
    good = lost >= lost_min && lost <= lost_max;
    if (fall_cleared[id]) begin
      $display("%s: cleared by a core reset, LOST %0d, due %0d", fall_case[id], lost, lost_max);
    end else begin
      $display("%s: LOST +%0d (sf_lost %0d, copier %0d), due +%0d%s%s%s", fall_case[id], fall_rise[id],
               fall_sf[id], fall_copier[id], fall_max[id],
               fall_min[id] != fall_max[id] ? $sformatf(" or +%0d", fall_min[id]) : "",
               fall_opening[id] ? $sformatf(" (counts only a copy, core side out of flush for %0.1f ns)", fall_open[id])
               : !fall_exempt[id] ? ""
               : " (counts nothing, core side in reset or flush)",
               fall_overlap[id] ? ", the rise includes the count of the reset before" : "");
    end
    if (!good) begin
      $display("MISS %s: LOST %0d where the rule gives %0d to %0d", fall_case[id], lost, lost_min, lost_max);
    end
    check(good, $sformatf("%s: LOST %0d where the rule gives %0d to %0d", fall_case[id], lost, lost_min, lost_max));
    // a miss is reported once, and later resets are judged from what LOST shows
    if (id == falls) begin
      lost_min = lost;
      lost_max = lost;
    end
    checked = id;
  endtask

  // registers of a running side change only at its own clock edges
  realtime core_edge = 0;
  realtime rec_edge = 0;
  always @(posedge core_clk_free) core_edge = $realtime;
  always @(posedge rec_clk_free) rec_edge = $realtime;

  always @(dut.wr_bin or dut.wr_gray or dut.commit_bin or dut.commit_gray
           or dut.u_core_flush.request or dut.u_core_flush.done
           or dut.commit_held or dut.core_open_q or dut.abort_delay or dut.lost_pending) begin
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

  always @(dut.taken_gray) begin
    if ($realtime != rec_edge) begin
      check(0, "taken count changed between rec_clk edges");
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

  function automatic int unfinished();
    int count;
    count = 0;
    for (int number = 1; number < next_number; number++) begin
      if (state[number] inside {Writing, Committed, OnPort}) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic drain(input string what);
    int waited;
    produce_all = 1'b0;
    to_produce = 0;
    ready_random = 1'b1;
    waited = 0;
    while ((queue_end != queue_start || unfinished() != 0 || m_axis_tvalid) && waited < 4000) begin
      @(posedge rec_clk_in);
      waited++;
    end
    repeat (100) @(posedge rec_clk_in);
    check(unfinished() == 0 && queue_end == queue_start,
          $sformatf("%s: output resumes (last %0d, %0d packets unfinished)", what, last_packet, unfinished()));
    check(!m_axis_tvalid, $sformatf("%s: nothing left to send", what));
    check(lost >= lost_min && lost <= lost_max, $sformatf("%s: LOST %0d where the rule gives %0d to %0d", what, lost, lost_min, lost_max));
    for (int number = 1; number < next_number; number++) begin
      if (state[number] == Doubtful) begin
        state[number] = Gone;
      end
    end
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

  // beat index of a given packet presented, all beats before it taken
  task automatic stall_at(input int number, input int index);
    ready_random = 1'b0;
    @(negedge rec_clk_in);
    m_axis_tready = 1'b1;
    while (!(m_axis_tvalid && m_axis_tdata[7:0] == 8'(index)
             && (index == 12 ? m_axis_tdata[15:8] == 8'(number) : m_axis_tdata[31:16] == 16'(number)))) begin
      @(negedge rec_clk_in);
    end
    m_axis_tready = 1'b0;
  endtask

  task automatic release_ready();
    ready_random = 1'b1;
  endtask

  task automatic wait_state(input int number, input byte wanted);
    int waited;
    waited = 0;
    while (state[number] != wanted && waited < 2000) begin
      @(posedge rec_clk_in);
      waited++;
    end
    check(state[number] == wanted, $sformatf("%s: packet %0d reaches state %0d", case_name, number, wanted));
  endtask

  // the count of the latest rec reset has been checked
  task automatic settled();
    wait (checked == falls);
  endtask

  task automatic expect_case(input string name, input string due);
    case_name = name;
    $display("case %s: %s", name, due);
  endtask

  // rec reset falling at a set time from the rec_clk edge at which a beat is taken
  task automatic fall_at_take(input realtime offset, input realtime width);
    @(negedge rec_clk_in);
    m_axis_tready = 1'b1;
    fork
      begin
        #(RecPeriod / 2 + offset) rec_rst_in_n = 1'b0;
        #(width) rec_rst_in_n = 1'b1;
      end
      begin
        #(RecPeriod / 2 + 5.0) m_axis_tready = 1'b0;
      end
    join
  endtask

  task automatic rec_pulse(input realtime width);
    rec_rst_in_n = 1'b0;
    #(width) rec_rst_in_n = 1'b1;
  endtask

  // one packet that leaves whole, so that the taken count is not zero
  task automatic lead_packet(output int first);
    first = next_number;
    to_produce += 1;
    stall_at(first, 12);
    @(negedge rec_clk_in);
    m_axis_tready = 1'b1;
    @(negedge rec_clk_in);
    m_axis_tready = 1'b0;
    check(state[first] == Whole, $sformatf("%s: lead packet %0d left whole", case_name, first));
  endtask

  realtime offsets [5] = '{-1.0, -0.001, 0.0, 0.001, 1.0};

  task automatic last_beat_cases();
    for (int step = 0; step < 5; step++) begin
      int first;
      int cut;
      int behind;
      drain("before a last beat case");
      expect_case($sformatf("last beat %0.3f ns", offsets[step]),
                  offsets[step] < 0 ? "LOST +2 (last beat presented and cut, one whole packet)"
                  : offsets[step] > 0 ? "LOST +1 (packet left whole, next one cut or flushed)"
                  : "LOST +1 or +2 (last beat at the edge of the fall)");
      lead_packet(first);
      cut = next_number;
      behind = next_number + 1;
      to_produce += 2;
      stall_at(cut, 12);
      wait_state(behind, Committed);
      fall_at_take(offsets[step], 60.0);
      settled();
      case_name = "";
      repeat (10) @(posedge rec_clk_in);
    end
  endtask

  task automatic first_beat_cases();
    for (int step = 0; step < 5; step++) begin
      int first;
      int cut;
      drain("before a first beat case");
      expect_case($sformatf("first beat %0.3f ns", offsets[step]), "LOST +1 (packet presented or started, cut)");
      lead_packet(first);
      cut = next_number;
      to_produce += 1;
      stall_at(cut, 0);
      fall_at_take(offsets[step], 60.0);
      settled();
      case_name = "";
      repeat (10) @(posedge rec_clk_in);
    end
  endtask

  task automatic core_stop_cases();
    for (int step = 0; step < 2; step++) begin
      int first;
      int cut;
      int behind;
      int lost_stopped;
      drain("before a core stop case");
      expect_case(step == 0 ? "core stop copy" : "core stop whole",
                  step == 0 ? "LOST +2 (cut at beat 5, copy behind) after the restart"
                            : "LOST +2 (last beat presented and cut, one whole packet) after the restart");
      lead_packet(first);
      cut = next_number;
      behind = next_number + 1;
      to_produce += 2;
      stall_at(cut, step == 0 ? 5 : 12);
      wait_state(behind, step == 0 ? Writing : Committed);
      repeat (40) @(posedge core_clk);
      core_stop_req = 1'b1;
      @(posedge core_stop_ack);
      repeat (3) @(posedge rec_clk_in);
      lost_stopped = lost;
      #3.7 rec_pulse(60.0);
      repeat (60) @(posedge rec_clk_in);
      check(lost == lost_stopped && checked < falls, $sformatf("%s: LOST unchanged while core is stopped", case_name));
      core_stop_req = 1'b0;
      settled();
      case_name = "";
      repeat (10) @(posedge rec_clk_in);
    end
  endtask

  task automatic overlap_cases();
    int first;
    int cut;
    // rec first, core reset before the count has landed
    drain("before overlap cases");
    expect_case("rec then core 30 ns", "LOST +1 due, then 0 after the core reset clears it");
    lead_packet(first);
    cut = next_number;
    to_produce += 1;
    stall_at(cut, 6);
    @(posedge core_clk_in);
    #1.5 rec_rst_in_n = 1'b0;
    #30 core_rst_in_n = 1'b0;
    #40 rec_rst_in_n = 1'b1;
    #40 core_rst_in_n = 1'b1;
    settled();
    repeat (100) @(posedge rec_clk_in);
    check(lost == 0, $sformatf("%s: LOST %0d after the core reset", case_name, lost));
    if (lost != 0) $display("MISS %s: LOST %0d after the core reset", case_name, lost);
    case_name = "";

    // rec first, core reset after the count has landed
    drain("rec then core 300 ns");
    expect_case("rec then core 300 ns", "LOST +1 before the core reset, 0 after it");
    lead_packet(first);
    cut = next_number;
    to_produce += 1;
    stall_at(cut, 6);
    @(posedge core_clk_in);
    #1.5 rec_rst_in_n = 1'b0;
    #60 rec_rst_in_n = 1'b1;
    #230;
    check(lost == 1, $sformatf("%s: LOST %0d before the core reset", case_name, lost));
    if (lost != 1) $display("MISS %s: LOST %0d before the core reset", case_name, lost);
    #10 core_rst_in_n = 1'b0;
    #40 core_rst_in_n = 1'b1;
    settled();
    repeat (100) @(posedge rec_clk_in);
    check(lost == 0, $sformatf("%s: LOST %0d after the core reset", case_name, lost));
    if (lost != 0) $display("MISS %s: LOST %0d after the core reset", case_name, lost);
    case_name = "";

    // core first, rec reset inside the core reset
    drain("core then rec 30 ns");
    expect_case("core then rec 30 ns", "LOST 0 (rec reset during a core reset counts nothing)");
    lead_packet(first);
    cut = next_number;
    to_produce += 1;
    stall_at(cut, 6);
    @(posedge core_clk_in);
    #1.5 core_rst_in_n = 1'b0;
    #30 rec_rst_in_n = 1'b0;
    #40 core_rst_in_n = 1'b1;
    #40 rec_rst_in_n = 1'b1;
    settled();
    repeat (100) @(posedge rec_clk_in);
    check(lost == 0, $sformatf("%s: LOST %0d after the core reset", case_name, lost));
    if (lost != 0) $display("MISS %s: LOST %0d after the core reset", case_name, lost);
    case_name = "";
  endtask

  // the core side leaves the flush of a core reset with the last beat of the
  // started packet still presented
  task automatic flush_end_case(input string name, input string due, input int cycles, input bit copy);
    int first;
    int started;
    drain($sformatf("before %s", name));
    expect_case(name, due);
    lead_packet(first);
    started = next_number;
    to_produce += 1;
    stall_at(started, 7);
    @(posedge core_clk_in);
    #1.5 core_rst_in_n = 1'b0;
    #40 core_rst_in_n = 1'b1;
    if (copy) begin
      to_produce += 1;
    end
    repeat (20) @(posedge rec_clk_in);
    check(dut.u_core_flush.clear === 1'b1, $sformatf("%s: core side in flush", name));
    ready_random = 1'b0;
    // with a copy the last beat goes, so that only the copy is left to count
    fork
      begin
        stall_at(started, 12);
        if (copy) begin
          @(negedge rec_clk_in);
          m_axis_tready = 1'b1;
          @(negedge rec_clk_in);
          m_axis_tready = 1'b0;
        end
      end
      @(negedge dut.u_core_flush.clear);
    join
    @(posedge core_clk_in);
    #(1.5 + (cycles - 1) * CorePeriod) rec_pulse(60.0);
    settled();
    case_name = "";
    repeat (10) @(posedge rec_clk_in);
  endtask

  task automatic flush_cases();
    int first;
    int started;
    drain("before flush cases");
    expect_case("core flush", "LOST 0 (rec reset while the core side waits for the started packet)");
    lead_packet(first);
    started = next_number;
    to_produce += 1;
    stall_at(started, 7);
    @(posedge core_clk_in);
    #1.5 core_rst_in_n = 1'b0;
    #40 core_rst_in_n = 1'b1;
    repeat (20) @(posedge rec_clk_in);
    check(dut.u_core_flush.clear === 1'b1 && dut.in_packet, "core flush: core side waits for the started packet");
    #3.3 rec_pulse(60.0);
    settled();
    case_name = "";
    repeat (10) @(posedge rec_clk_in);

    flush_end_case("flush end +1", "LOST 0 (one core cycle after the flush, last beat presented)", 1, 1'b0);
    flush_end_case("flush end +3", "LOST +1 (three core cycles after the flush, last beat presented and cut)", 3, 1'b0);
    flush_end_case("flush end +20", "LOST +1 (packet let finish by the core reset, last beat presented and cut)", 20, 1'b0);
    flush_end_case("flush end +1 copy", "LOST +1 (one core cycle after the flush, copy started at its end and abandoned)", 1, 1'b1);
  endtask

  task automatic close_cases();
    int first;
    int cut;
    int gap [2] = '{40, 100};
    for (int step = 0; step < 2; step++) begin
      drain("before close rec resets");
      expect_case($sformatf("two resets %0d ns", gap[step]), "LOST +1 for the first (cut at beat 3), 0 for the second");
      lead_packet(first);
      cut = next_number;
      to_produce += 1;
      stall_at(cut, 3);
      @(posedge core_clk_in);
      #1.5 rec_pulse(20.0);
      case_name = $sformatf("two resets %0d ns, second", gap[step]);
      #(gap[step] - 20.0) rec_pulse(20.0);
      settled();
      case_name = "";
      repeat (10) @(posedge rec_clk_in);
    end

    // second reset before the first one's taken count is cleared
    drain("before reset at the end of a rec flush");
    expect_case("reset at request end", "LOST +1 for the first (cut at beat 3), 0 for the second");
    lead_packet(first);
    cut = next_number;
    to_produce += 1;
    stall_at(cut, 3);
    @(posedge core_clk_in);
    #1.5 rec_pulse(60.0);
    @(negedge dut.u_rec_flush.request);
    case_name = "reset at request end, second";
    #15 rec_pulse(20.0);
    settled();
    case_name = "";
    repeat (10) @(posedge rec_clk_in);
  endtask

  task automatic short_cases();
    int first;
    int cut;
    int behind;
    drain("before short pulses");
    expect_case("short pulse copy", "LOST +2 (cut at beat 4, copy behind), 2 ns pulse");
    lead_packet(first);
    cut = next_number;
    behind = next_number + 1;
    to_produce += 2;
    stall_at(cut, 4);
    wait_state(behind, Writing);
    repeat (40) @(posedge core_clk);
    @(posedge rec_clk_in);
    #4.0 rec_pulse(2.0);
    settled();
    case_name = "";
    repeat (10) @(posedge rec_clk_in);

    drain("before short pulse whole");
    expect_case("short pulse whole", "LOST +2 (last beat presented and cut, one whole packet), 0.5 ns pulse");
    lead_packet(first);
    cut = next_number;
    behind = next_number + 1;
    to_produce += 2;
    stall_at(cut, 12);
    wait_state(behind, Committed);
    @(posedge rec_clk_in);
    #13.0 rec_pulse(0.5);
    settled();
    case_name = "";
    repeat (10) @(posedge rec_clk_in);
  endtask

  initial begin
    #300;
    core_rst_in_n = 1'b1;
    rec_rst_in_n = 1'b1;
    repeat (10) @(posedge rec_clk_in);

    // steady flow
    produce_all = 1'b1;
    repeat (1500) @(posedge rec_clk_in);
    drain("steady");
    check(packets >= 30, $sformatf("steady: %0d packets", packets));

    // rec stopped with a beat presented
    produce_all = 1'b1;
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
    produce_all = 1'b1;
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
    produce_all = 1'b1;
    repeat (100) @(posedge rec_clk_in);
    begin
      int aborts_before;
      aborts_before = aborts;
      wait (words_written == 6);
      #2 rec_rst_in_n = 1'b0;
      #50 rec_rst_in_n = 1'b1;
      repeat (30) @(posedge rec_clk_in);
      check(aborts == aborts_before + 1, "rec reset: one abort to the copier");
    end
    repeat (300) @(posedge rec_clk_in);
    drain("rec reset in copy-out");

    // rec reset while a core reset waits for the started packet
    produce_all = 1'b1;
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
      produce_all = 1'b1;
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
    produce_all = 1'b1;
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

    produce_all = 1'b1;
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
    produce_all = 1'b1;
    repeat (200) @(posedge rec_clk_in);
    wait (words_written == 3);
    produce_all = 1'b0;
    to_produce = 0;
    core_stop_req = 1'b1;
    @(posedge core_stop_ack);
    repeat (200) @(posedge rec_clk_in);
    begin
      int waiting;
      waiting = 0;
      for (int number = 1; number < next_number; number++) begin
        if (state[number] inside {Committed, OnPort}) begin
          waiting++;
        end
      end
      check(waiting == 0, $sformatf("core stop: committed packets sent (%0d left)", waiting));
    end
    core_stop_req = 1'b0;
    produce_all = 1'b1;
    repeat (200) @(posedge rec_clk_in);
    drain("core stop");

    // rec resets counted in LOST
    last_beat_cases();
    first_beat_cases();
    core_stop_cases();
    overlap_cases();
    flush_cases();
    close_cases();
    short_cases();
    drain("end");

    $display("stream_fifo: %0d packets, %0d aborts, %0d rec resets, LOST %0d", packets, aborts, falls, lost);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #10000000;
    $error("watchdog");
    $finish;
  end

endmodule
