`timescale 1ns/1ps
module flrx_tb;

  localparam int CORE = 0;
  localparam int CFG = 1;
  localparam int SMP = 2;
  localparam int REC = 3;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_PARAMS     = 12'h004;
  localparam logic [11:0] ADDR_CHCFG      = 12'h010;
  localparam logic [11:0] ADDR_LOCK       = 12'h040;
  localparam logic [11:0] ADDR_EVENTS     = 12'h044;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h048;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h04C;
  localparam logic [11:0] ADDR_DECODED    = 12'h050;
  localparam logic [11:0] ADDR_CORRECTED  = 12'h054;
  localparam logic [11:0] ADDR_FAILED     = 12'h058;
  localparam logic [11:0] ADDR_DROPPED    = 12'h05C;
  localparam logic [11:0] ADDR_LOST       = 12'h060;
  localparam logic [11:0] ADDR_GAPS       = 12'h064;

  localparam logic [31:0] ID_VALUE    = 32'h464C5258;
  localparam logic [31:0] CHCFG_RESET = 32'h00001001;
  localparam logic [31:0] CHCFG_MASK  = 32'h00003F07;

  localparam int SAMPLE_DEPTH = 1 << 18;
  localparam int CONFIG_DEPTH = 256;
  localparam int PACKET_LIMIT = 2048;
  localparam int CHANNEL_PACKET_LIMIT = 512;
  localparam int AXIL_TIMEOUT = 4000;

  // bench inputs change this long after the clock edge that they follow
  localparam real SKEW = 1.0;

  string test;
  string case_name;
  real   period_ns;

  int misses;
  bit finished;

  // clocks
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic rec_clk = 1'b0;
  logic scan_clk = 1'b0;
  bit   smp_run = 1'b1;
  bit   rec_run = 1'b1;
  longint core_cycles = 0;

  // resets, stop requests, modes
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic smp_rst_n = 1'b1;
  logic rec_rst_n = 1'b1;
  logic core_stop_req = 1'b0;
  logic cfg_stop_req = 1'b0;
  logic smp_stop_req = 1'b0;
  logic rec_stop_req = 1'b0;
  logic core_stop_ack;
  logic cfg_stop_ack;
  logic smp_stop_ack;
  logic rec_stop_ack;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;
  bit   check_x = 1'b0;

  // sample port
  logic        sample_valid = 1'b0;
  logic [11:0] sample_i = 12'h000;
  logic [11:0] sample_q = 12'h000;
  logic [2:0]  sample_chan = 3'd0;

  // axi4-lite
  logic [11:0] s_axil_awaddr = 12'h000;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = 32'h0;
  logic [3:0]  s_axil_wstrb = 4'h0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = 12'h000;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b1;

  // axi4-stream
  logic [31:0] m_axis_tdata;
  logic [3:0]  m_axis_tkeep;
  logic        m_axis_tlast;
  logic [2:0]  m_axis_tid;
  logic        m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;

  // status
  logic [7:0] status_lock;
  logic       irq;

  flrx dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .smp_clk        (smp_clk),
    .rec_clk        (rec_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .smp_rst_n      (smp_rst_n),
    .rec_rst_n      (rec_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .core_stop_req  (core_stop_req),
    .cfg_stop_req   (cfg_stop_req),
    .smp_stop_req   (smp_stop_req),
    .rec_stop_req   (rec_stop_req),
    .core_stop_ack  (core_stop_ack),
    .cfg_stop_ack   (cfg_stop_ack),
    .smp_stop_ack   (smp_stop_ack),
    .rec_stop_ack   (rec_stop_ack),
    .sample_valid   (sample_valid),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .sample_chan    (sample_chan),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tid     (m_axis_tid),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .status_lock    (status_lock),
    .irq            (irq)
  );

  // protocol and handshake checkers
  int axil_misses;
  int axil_writes;
  int axil_reads;
  int axis_misses;
  int axis_beats;
  int axis_packets;
  int stop_misses [4];
  int stop_count [4];

  axil_checker u_axil_checker (
    .clk      (cfg_clk),
    .rst_n    (cfg_rst_n),
    .stop_req (cfg_stop_req),
    .stop_ack (cfg_stop_ack),
    .check_x  (check_x),
    .awaddr   (s_axil_awaddr),
    .awvalid  (s_axil_awvalid),
    .awready  (s_axil_awready),
    .wdata    (s_axil_wdata),
    .wstrb    (s_axil_wstrb),
    .wvalid   (s_axil_wvalid),
    .wready   (s_axil_wready),
    .bresp    (s_axil_bresp),
    .bvalid   (s_axil_bvalid),
    .bready   (s_axil_bready),
    .araddr   (s_axil_araddr),
    .arvalid  (s_axil_arvalid),
    .arready  (s_axil_arready),
    .rdata    (s_axil_rdata),
    .rresp    (s_axil_rresp),
    .rvalid   (s_axil_rvalid),
    .rready   (s_axil_rready),
    .misses   (axil_misses),
    .writes   (axil_writes),
    .reads    (axil_reads)
  );

  axis_checker u_axis_checker (
    .clk      (rec_clk),
    .rst_n    (rec_rst_n),
    .stop_req (rec_stop_req),
    .stop_ack (rec_stop_ack),
    .check_x  (check_x),
    .tdata    (m_axis_tdata),
    .tkeep    (m_axis_tkeep),
    .tlast    (m_axis_tlast),
    .tid      (m_axis_tid),
    .tuser    (m_axis_tuser),
    .tvalid   (m_axis_tvalid),
    .tready   (m_axis_tready),
    .misses   (axis_misses),
    .beats    (axis_beats),
    .packets  (axis_packets)
  );

  stop_checker #(.NAME("core")) u_core_stop (
    .clk      (core_clk),
    .stop_req (core_stop_req),
    .stop_ack (core_stop_ack),
    .check_x  (check_x),
    .misses   (stop_misses[CORE]),
    .stops    (stop_count[CORE])
  );

  stop_checker #(.NAME("cfg")) u_cfg_stop (
    .clk      (cfg_clk),
    .stop_req (cfg_stop_req),
    .stop_ack (cfg_stop_ack),
    .check_x  (check_x),
    .misses   (stop_misses[CFG]),
    .stops    (stop_count[CFG])
  );

  stop_checker #(.NAME("smp")) u_smp_stop (
    .clk      (smp_clk),
    .stop_req (smp_stop_req),
    .stop_ack (smp_stop_ack),
    .check_x  (check_x),
    .misses   (stop_misses[SMP]),
    .stops    (stop_count[SMP])
  );

  stop_checker #(.NAME("rec")) u_rec_stop (
    .clk      (rec_clk),
    .stop_req (rec_stop_req),
    .stop_ack (rec_stop_ack),
    .check_x  (check_x),
    .misses   (stop_misses[REC]),
    .stops    (stop_count[REC])
  );

  task automatic miss(input string text);
    misses++;
    if (misses <= 40)
      $display("MISS %0t %s", $time, text);
  endtask

  // core and cfg share one process, so their rising edges fall in the same time step
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.0;
    #(2.0);
    forever begin
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      core_cycles++;
      #(period_ns / 2.0);
      core_clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // A bound on a wait that the sample stream paces is written in ns, because the stream keeps its
  // pace in ns at every core_clk period, and it is counted in core_clk cycles of the run's period.
  // The bounds in ns are the bounds in cycles of earlier releases times 12 ns, so at 12 ns every
  // bound is the same number of cycles as before.
  function automatic int stream_cycles(input real ns);
    return int'($ceil(ns / period_ns));
  endfunction

  // smp and rec drift slowly against core, so the crossings see every phase
  // A retune stops smp_clk at its source at the end of a low phase, while smp_source_stop is
  // set, and starts it again with a rising edge at smp_restart_at.
  bit      smp_source_stop = 1'b0;
  bit      smp_source_stopped = 1'b0;
  realtime smp_restart_at = 0.0;

  initial begin
    #(7.3);
    forever begin
      if (smp_run)
        smp_clk = 1'b1;
      #(25.003);
      smp_clk = 1'b0;
      #(25.003);
      if (smp_source_stop) begin
        smp_source_stopped = 1'b1;
        wait (!smp_source_stop);
        #(smp_restart_at - $realtime);
        smp_source_stopped = 1'b0;
      end
    end
  end

  initial begin
    #(4.1);
    forever begin
      if (rec_run)
        rec_clk = 1'b1;
      #(9.999);
      rec_clk = 1'b0;
      #(9.999);
    end
  end

  // case data
  logic [31:0] sample_mem [0:SAMPLE_DEPTH-1];
  logic [31:0] config_mem [0:CONFIG_DEPTH-1];
  logic [31:0] expected_mem [0:14*PACKET_LIMIT];
  logic [31:0] counter_mem [0:2];
  int sample_slots;
  int config_writes;
  int expected_total;
  int channel_expected [8];
  int channel_packets [8][CHANNEL_PACKET_LIMIT];
  int active_channels;
  int first_channel;
  int frame_slots;

  task automatic load_case();
    string dir;
    int chan;
    int seen [8];
    int valid_seen;
    dir = {"tests/cases/", case_name, "/"};
    for (int k = 0; k < SAMPLE_DEPTH; k++)
      sample_mem[k] = 32'h0;
    for (int k = 0; k < CONFIG_DEPTH; k++)
      config_mem[k] = 32'hFFFFFFFF;
    for (int k = 0; k <= 14 * PACKET_LIMIT; k++)
      expected_mem[k] = 32'hFFFFFFFF;
    for (int k = 0; k < 3; k++)
      counter_mem[k] = 32'hFFFFFFFF;
    $readmemh({dir, "samples.hex"}, sample_mem);
    $readmemh({dir, "config.hex"}, config_mem);
    $readmemh({dir, "expected.hex"}, expected_mem);
    $readmemh({dir, "counters.hex"}, counter_mem);

    sample_slots = 0;
    for (int k = 0; k < SAMPLE_DEPTH; k++)
      if (sample_mem[k][31] === 1'b1)
        sample_slots = k + 1;
    if (sample_slots == 0)
      miss({"no samples read from ", dir, "samples.hex"});

    config_writes = config_mem[0];
    if ($isunknown(config_mem[0]) || config_writes < 0 || config_writes > (CONFIG_DEPTH - 1) / 2) begin
      miss({"no register writes read from ", dir, "config.hex"});
      config_writes = 0;
    end

    // a case of noise alone expects no packet, and an unread file leaves the count at -1
    expected_total = expected_mem[0];
    if ($isunknown(expected_mem[0]) || expected_total < 0 || expected_total > PACKET_LIMIT) begin
      miss({"no packets read from ", dir, "expected.hex"});
      expected_total = 0;
    end
    else if (expected_mem[14 * expected_total] === 32'hFFFFFFFF || $isunknown(expected_mem[14 * expected_total]))
      miss({dir, "expected.hex is shorter than its packet count"});

    if ($isunknown({counter_mem[0], counter_mem[1], counter_mem[2]}) || counter_mem[2] === 32'hFFFFFFFF)
      miss({"no counters read from ", dir, "counters.hex"});
    else if (counter_mem[0] != expected_total)
      miss({dir, "counters.hex does not match the packet count of expected.hex"});

    for (int c = 0; c < 8; c++)
      channel_expected[c] = 0;
    for (int p = 0; p < expected_total; p++) begin
      chan = expected_mem[1 + 14 * p][2:0];
      if (channel_expected[chan] < CHANNEL_PACKET_LIMIT)
        channel_packets[chan][channel_expected[chan]] = p;
      channel_expected[chan]++;
    end

    // frame length in slots, from the channels seen and the configured frame length
    for (int c = 0; c < 8; c++)
      seen[c] = 0;
    valid_seen = 0;
    for (int k = 0; k < sample_slots && valid_seen < 256; k++)
      if (sample_mem[k][31] === 1'b1) begin
        seen[sample_mem[k][26:24]] = 1;
        valid_seen++;
      end
    active_channels = 0;
    first_channel = -1;
    for (int c = 0; c < 8; c++)
      if (seen[c] != 0) begin
        active_channels++;
        if (first_channel < 0)
          first_channel = c;
      end
    if (first_channel < 0)
      first_channel = 0;
    frame_slots = (active_channels == 0 ? 1 : active_channels) * 75 * (2 + configured_frame_length(first_channel));

    $display("case %s: %0d sample slots, %0d register writes, %0d packets, %0d channels, frame %0d slots",
             case_name, sample_slots, config_writes, expected_total, active_channels, frame_slots);
  endtask

  function automatic int configured_frame_length(input int chan);
    int length;
    length = 16;
    for (int k = 0; k < config_writes; k++)
      if (config_mem[1 + 2 * k][11:0] == ADDR_CHCFG + 12'(4 * chan))
        length = config_mem[2 + 2 * k][13:8];
    if (length < 2)
      length = 2;
    return length;
  endfunction

  // sample driver: one slot of the case every four smp_clk cycles
  int  slot = 0;
  int  smp_phase = 0;
  bit  stream_on = 1'b0;
  bit  stream_hold = 1'b0;
  bit  flood = 1'b0;
  bit  present_now = 1'b0;
  int  presented = 0;
  logic [31:0] flood_word = 32'h1;

  always @(posedge smp_clk) begin
    #(SKEW);
    sample_valid = 1'b0;
    if (flood) begin
      flood_word = {flood_word[30:0], flood_word[31] ^ flood_word[21] ^ flood_word[1] ^ flood_word[0]};
      sample_valid = 1'b1;
      sample_chan = flood_word[26:24];
      sample_i = flood_word[23:12] >>> 3;
      sample_q = flood_word[11:0] >>> 3;
      presented++;
    end
    else if (stream_on && !stream_hold) begin
      if (present_now) begin
        smp_phase = 0;
        present_now = 1'b0;
      end
      if (smp_phase == 0 && slot < sample_slots) begin
        if (sample_mem[slot][31] === 1'b1) begin
          sample_valid = 1'b1;
          sample_chan = sample_mem[slot][26:24];
          sample_i = sample_mem[slot][23:12];
          sample_q = sample_mem[slot][11:0];
          presented++;
        end
        slot++;
      end
      smp_phase = (smp_phase + 1) % 4;
    end
  end

  // recorder: ready pattern, packet capture and comparison
  int   ready_mode = 0;
  logic [15:0] ready_lfsr = 16'hACE1;
  bit   stall_request = 1'b0;
  int   stall_beat = 0;
  bit   stalled = 1'b0;
  int   rx_beat = 0;
  logic [31:0] rx_words [13];
  logic [2:0]  rx_tid;
  logic        rx_tuser;
  bit   loss_allowed = 1'b0;
  int   next_packet [8];
  int   compared = 0;
  int   skipped = 0;
  int   differed = 0;
  bit   check_cuts = 1'b0;
  bit   packet_whole [PACKET_LIMIT];
  bit   packet_cut [PACKET_LIMIT];
  int   compared_at_mark = 0;

  always @(posedge rec_clk) begin
    if (!rec_rst_n) begin
      if (check_cuts && rx_beat > 0)
        score_cut();
      rx_beat = 0;
    end
    else if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      if (rx_beat == 0)
        rx_tid = m_axis_tid;
      if (rx_beat < 13)
        rx_words[rx_beat] = m_axis_tdata;
      rx_beat++;
      if (m_axis_tlast === 1'b1 || rx_beat == 13) begin
        rx_tuser = m_axis_tuser;
        if (rx_beat == 13)
          score_packet();
        rx_beat = 0;
      end
    end

    #(SKEW);
    if (stall_request && m_axis_tvalid === 1'b1 && rx_beat == stall_beat)
      stalled = 1'b1;
    ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    if (stalled)
      m_axis_tready = 1'b0;
    else
      case (ready_mode)
        0: m_axis_tready = 1'b1;
        1: m_axis_tready = (ready_lfsr[1:0] != 2'b00);
        default: m_axis_tready = 1'b0;
      endcase
  end

  // a packet is accepted only if it equals the expected packet of its sequence number, and
  // the sequence numbers of a channel increase; without loss_allowed it must be the next one
  task automatic score_packet();
    int chan;
    int found;
    int packet;
    int misses_before;
    logic [7:0] sequence_low;
    chan = rx_tid;
    sequence_low = rx_words[0][15:8];
    found = -1;
    for (int k = next_packet[chan]; k < channel_expected[chan] && k < CHANNEL_PACKET_LIMIT && found < 0; k++) begin
      packet = channel_packets[chan][k];
      if (!loss_allowed || expected_mem[1 + 14 * packet][23:16] == sequence_low)
        found = k;
    end
    if (found < 0) begin
      miss($sformatf("unexpected packet on channel %0d, sequence byte %0d, after %0d of %0d expected",
                     chan, sequence_low, next_packet[chan], channel_expected[chan]));
      return;
    end
    packet = channel_packets[chan][found];
    misses_before = misses;
    if (expected_mem[1 + 14 * packet][3] !== rx_tuser)
      miss($sformatf("packet %0d of channel %0d: tuser %0d, expected %0d",
                     found, chan, rx_tuser, expected_mem[1 + 14 * packet][3]));
    for (int w = 0; w < 13; w++) begin
      logic [31:0] want;
      want = expected_mem[2 + 14 * packet + w];
      if (w == 12)
        want[31:16] = rx_words[w][31:16];
      if (rx_words[w] !== want) begin
        miss($sformatf("packet %0d of channel %0d: word %0d is %h, expected %h",
                       found, chan, w, rx_words[w], want));
        w = 13;
      end
    end
    if (misses != misses_before)
      differed++;
    packet_whole[packet] = 1'b1;
    skipped += found - next_packet[chan];
    next_packet[chan] = found + 1;
    compared++;
  endtask

  // beats taken before a rec reset cut the packet must be the first beats of the expected packet
  task automatic score_cut();
    int chan;
    int packet;
    logic [7:0] sequence_low;
    chan = rx_tid;
    sequence_low = rx_words[0][15:8];
    packet = -1;
    for (int k = next_packet[chan]; k < channel_expected[chan] && k < CHANNEL_PACKET_LIMIT && packet < 0; k++)
      if (expected_mem[1 + 14 * channel_packets[chan][k]][23:16] == sequence_low)
        packet = channel_packets[chan][k];
    if (packet < 0) begin
      miss($sformatf("packet cut after %0d beats on channel %0d matches no expected packet", rx_beat, chan));
      return;
    end
    packet_cut[packet] = 1'b1;
    $display("packet %0d of channel %0d cut by a rec reset after %0d beats", packet, chan, rx_beat);
    for (int w = 0; w < rx_beat && w < 13; w++)
      if (rx_words[w] !== expected_mem[2 + 14 * packet + w]) begin
        miss($sformatf("cut packet %0d of channel %0d: word %0d is %h, expected %h",
                       packet, chan, w, rx_words[w], expected_mem[2 + 14 * packet + w]));
        differed++;
        w = 13;
      end
  endtask

  function automatic bit all_packets_received();
    for (int c = 0; c < 8; c++)
      if (next_packet[c] < channel_expected[c])
        return 1'b0;
    return 1'b1;
  endfunction

  // status outputs: known after reset, held while core is stopped, lock edges counted
  logic [7:0] lock_q = 8'h00;
  logic       irq_q = 1'b0;
  bit         core_stopped_q = 1'b0;
  logic       core_rst_q = 1'b0;
  int         lock_rises = 0;
  int         lock_falls = 0;
  int         lock_rise_slot = -1;
  longint     lock_fall_cycle = 0;

  always @(posedge core_clk) begin
    if (check_x) begin
      if ($isunknown({status_lock, irq}))
        miss("status_lock or irq is unknown");
      if (scan_out !== 8'h00)
        miss("scan_out is not zero with scan_mode low");
      // a core reset clears lock and irq even while the clock is held
      if (core_stop_ack === 1'b1 && core_stopped_q && core_rst_n && core_rst_q
          && (status_lock !== lock_q || irq !== irq_q))
        miss("status_lock or irq changed while core is stopped");
      if ((status_lock & ~lock_q) != 8'h00) begin
        lock_rises++;
        if (status_lock[first_channel] && !lock_q[first_channel])
          lock_rise_slot = slot;
      end
      if ((lock_q & ~status_lock) != 8'h00) begin
        lock_falls++;
        lock_fall_cycle = core_cycles;
      end
    end
    lock_q = status_lock;
    irq_q = irq;
    core_stopped_q = (core_stop_ack === 1'b1);
    core_rst_q = core_rst_n;
  end

  // axi4-lite master, one transaction at a time
  bit axil_busy = 1'b0;

  task automatic axil_acquire();
    while (axil_busy)
      @(posedge cfg_clk);
    axil_busy = 1'b1;
  endtask

  task automatic axil_drop();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
  endtask

  // aw_delay and w_delay are cycles before each half of a write is presented; a negative read
  // delay leaves out the read, and a negative write delay leaves out the write.
  // accept_cycles counts to the edge that takes the whole write, or the read when there is no
  // write, because a read presented with a write is only taken once the write is done.
  task automatic axil_transfer(input int aw_delay, input int w_delay,
                               input logic [11:0] waddr, input logic [31:0] wdata, input logic [3:0] wstrb,
                               input int ar_delay, input logic [11:0] raddr,
                               output logic [1:0] bresp, output logic [31:0] rdata, output logic [1:0] rresp,
                               output bit ok, output int accept_cycles);
    bit do_write;
    bit do_read;
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    int cycle;
    do_write = (aw_delay >= 0);
    do_read = (ar_delay >= 0);
    aw_done = !do_write;
    w_done = !do_write;
    b_done = !do_write;
    ar_done = !do_read;
    r_done = !do_read;
    bresp = 2'b11;
    rresp = 2'b11;
    rdata = 32'h0;
    ok = 1'b0;
    accept_cycles = -1;
    cycle = 0;
    @(posedge cfg_clk);
    #(SKEW);
    forever begin
      if (do_write && !aw_done && cycle >= aw_delay && !s_axil_awvalid) begin
        s_axil_awaddr = waddr;
        s_axil_awvalid = 1'b1;
      end
      if (do_write && !w_done && cycle >= w_delay && !s_axil_wvalid) begin
        s_axil_wdata = wdata;
        s_axil_wstrb = wstrb;
        s_axil_wvalid = 1'b1;
      end
      if (do_read && !ar_done && cycle >= ar_delay && !s_axil_arvalid) begin
        s_axil_araddr = raddr;
        s_axil_arvalid = 1'b1;
      end
      @(posedge cfg_clk);
      cycle++;
      if (!cfg_rst_n) begin
        #(SKEW);
        axil_drop();
        return;
      end
      if (s_axil_awvalid && s_axil_awready === 1'b1)
        aw_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready === 1'b1)
        w_done = 1'b1;
      if (s_axil_arvalid && s_axil_arready === 1'b1)
        ar_done = 1'b1;
      if (accept_cycles < 0 && aw_done && w_done && (do_write || ar_done))
        accept_cycles = cycle;
      if (!b_done && s_axil_bvalid === 1'b1 && s_axil_bready) begin
        bresp = s_axil_bresp;
        b_done = 1'b1;
      end
      if (!r_done && s_axil_rvalid === 1'b1 && s_axil_rready) begin
        rdata = s_axil_rdata;
        rresp = s_axil_rresp;
        r_done = 1'b1;
      end
      #(SKEW);
      if (aw_done)
        s_axil_awvalid = 1'b0;
      if (w_done)
        s_axil_wvalid = 1'b0;
      if (ar_done)
        s_axil_arvalid = 1'b0;
      if (b_done && r_done) begin
        ok = 1'b1;
        return;
      end
      if (cycle > AXIL_TIMEOUT) begin
        miss($sformatf("axil transfer to %h / %h timed out", waddr, raddr));
        axil_drop();
        return;
      end
    end
  endtask

  task automatic reg_write_strobe(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                  output logic [1:0] resp);
    logic [31:0] rdata;
    logic [1:0]  rresp;
    bit ok;
    int accept_cycles;
    axil_acquire();
    axil_transfer(0, 0, addr, data, strb, -1, 12'h0, resp, rdata, rresp, ok, accept_cycles);
    axil_busy = 1'b0;
    if (!ok)
      resp = 2'b11;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    reg_write_strobe(addr, data, 4'hF, resp);
    if (resp !== 2'b00)
      miss($sformatf("write of %h to %h: response %b", data, addr, resp));
  endtask

  task automatic reg_read_resp(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    logic [1:0] bresp;
    bit ok;
    int accept_cycles;
    axil_acquire();
    axil_transfer(-1, -1, 12'h0, 32'h0, 4'h0, 0, addr, bresp, data, resp, ok, accept_cycles);
    axil_busy = 1'b0;
    if (!ok)
      resp = 2'b11;
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    reg_read_resp(addr, data, resp);
    if (resp !== 2'b00)
      miss($sformatf("read of %h: response %b", addr, resp));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] want, input logic [31:0] mask,
                            input string text);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (want & mask))
      miss($sformatf("%s: register %h reads %h, expected %h under mask %h", text, addr, data, want, mask));
  endtask

  function automatic int count(input logic [31:0] value);
    return value;
  endfunction

  task automatic read_count(input logic [11:0] addr, output int value);
    logic [31:0] data;
    reg_read(addr, data);
    value = count(data);
  endtask

  task automatic program_config();
    for (int k = 0; k < config_writes; k++)
      reg_write(config_mem[1 + 2 * k][11:0], config_mem[2 + 2 * k]);
  endtask

  task automatic expect_config();
    for (int k = 0; k < config_writes; k++)
      if (config_mem[1 + 2 * k][11:0] >= ADDR_CHCFG && config_mem[1 + 2 * k][11:0] < ADDR_CHCFG + 12'h20)
        reg_expect(config_mem[1 + 2 * k][11:0], config_mem[2 + 2 * k], CHCFG_MASK, "configuration");
  endtask

  task automatic expect_chcfg_reset(input string text);
    for (int c = 0; c < 8; c++)
      reg_expect(ADDR_CHCFG + 12'(4 * c), CHCFG_RESET, 32'hFFFFFFFF, text);
  endtask

  // irq against IRQ_STATUS, and IRQ_STATUS against EVENTS and IRQ_ENABLE, on two equal reads
  task automatic check_irq(input string text);
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] events;
    logic [31:0] enable;
    logic        level;
    bit          done;
    done = 1'b0;
    for (int attempt = 0; attempt < 6 && !done; attempt++) begin
      reg_read(ADDR_IRQ_STATUS, first);
      reg_read(ADDR_EVENTS, events);
      reg_read(ADDR_IRQ_ENABLE, enable);
      repeat (4) @(posedge core_clk);
      level = irq;
      reg_read(ADDR_IRQ_STATUS, second);
      if (first === second) begin
        done = 1'b1;
        if (level !== (first[3:0] != 4'h0))
          miss($sformatf("%s: irq is %b with IRQ_STATUS %h", text, level, first));
        if (first[3:0] !== (events[3:0] & enable[3:0]))
          miss($sformatf("%s: IRQ_STATUS %h, EVENTS %h, IRQ_ENABLE %h", text, first, events, enable));
      end
    end
    if (!done)
      miss({text, ": IRQ_STATUS did not settle"});
  endtask

  task automatic check_lock_register(input string text);
    logic [31:0] value;
    bit done;
    done = 1'b0;
    for (int attempt = 0; attempt < 6 && !done; attempt++) begin
      logic [7:0] old_count;
      old_count = status_lock;
      reg_read(ADDR_LOCK, value);
      if (status_lock === old_count) begin
        done = 1'b1;
        if (value[7:0] !== old_count)
          miss($sformatf("%s: LOCK %h, status_lock %h", text, value, old_count));
      end
    end
    if (!done)
      miss({text, ": status_lock did not settle"});
  endtask

  // domain control
  task automatic wait_cycles(input int domain, input int cycles);
    case (domain)
      CORE: repeat (cycles) @(posedge core_clk);
      CFG: repeat (cycles) @(posedge cfg_clk);
      SMP: repeat (cycles) @(posedge smp_clk);
      default: repeat (cycles) @(posedge rec_clk);
    endcase
  endtask

  function automatic logic ack_of(input int domain);
    case (domain)
      CORE: return core_stop_ack;
      CFG: return cfg_stop_ack;
      SMP: return smp_stop_ack;
      default: return rec_stop_ack;
    endcase
  endfunction

  function automatic string name_of(input int domain);
    case (domain)
      CORE: return "core";
      CFG: return "cfg";
      SMP: return "smp";
      default: return "rec";
    endcase
  endfunction

  task automatic set_stop(input int domain, input logic value);
    case (domain)
      CORE: core_stop_req = value;
      CFG: cfg_stop_req = value;
      SMP: smp_stop_req = value;
      default: rec_stop_req = value;
    endcase
  endtask

  task automatic set_reset(input int domain, input logic value);
    case (domain)
      CORE: core_rst_n = value;
      CFG: cfg_rst_n = value;
      SMP: smp_rst_n = value;
      default: rec_rst_n = value;
    endcase
  endtask

  task automatic wait_ack(input int domain, input logic value);
    int cycle;
    cycle = 0;
    while (ack_of(domain) !== value && cycle < 40) begin
      wait_cycles(domain, 1);
      cycle++;
    end
    if (ack_of(domain) !== value)
      miss($sformatf("%s_stop_ack did not become %b", name_of(domain), value));
  endtask

  // requests and resets change between clock edges, at an offset that varies from call to call
  int async_offset = 0;

  task automatic async_step();
    async_offset = (async_offset + 7) % 23;
    #(0.3 + 0.41 * async_offset);
  endtask

  task automatic stop_domain(input int domain);
    async_step();
    set_stop(domain, 1'b1);
    wait_ack(domain, 1'b1);
  endtask

  task automatic start_domain(input int domain);
    async_step();
    set_stop(domain, 1'b0);
    wait_ack(domain, 1'b0);
  endtask

  task automatic reset_domain(input int domain, input int cycles);
    async_step();
    set_reset(domain, 1'b0);
    wait_cycles(domain, cycles);
    async_step();
    set_reset(domain, 1'b1);
  endtask

  // stopreset schedule, one entry for each stop, reset and restart of a domain
  localparam int EVENT_LIMIT = 16;

  int     events = 0;
  int     event_domain [EVENT_LIMIT];
  int     event_round [EVENT_LIMIT];
  longint event_stop_cycle [EVENT_LIMIT];
  longint event_held_cycle [EVENT_LIMIT];
  longint event_reset_cycle [EVENT_LIMIT];
  longint event_release_cycle [EVENT_LIMIT];
  longint event_restart_cycle [EVENT_LIMIT];
  longint event_running_cycle [EVENT_LIMIT];
  int     event_first_slot [EVENT_LIMIT];
  int     event_last_slot [EVENT_LIMIT];

  // The event is counted from the request until 32 smp_clk cycles after the acknowledge falls,
  // which covers the end of a reset taken while held and the flush of the sample FIFO.
  task automatic stop_reset_start(input int domain, input int held_cycles, input int round);
    int index;
    index = events;
    events++;
    event_domain[index] = domain;
    event_round[index] = round;
    event_last_slot[index] = -1;

    async_step();
    set_stop(domain, 1'b1);
    event_first_slot[index] = slot;
    event_stop_cycle[index] = core_cycles;
    wait_ack(domain, 1'b1);
    event_held_cycle[index] = core_cycles;
    wait_cycles(domain, held_cycles);

    async_step();
    set_reset(domain, 1'b0);
    event_reset_cycle[index] = core_cycles;
    wait_cycles(domain, 6);
    async_step();
    set_reset(domain, 1'b1);
    event_release_cycle[index] = core_cycles;
    wait_cycles(domain, held_cycles);

    async_step();
    set_stop(domain, 1'b0);
    event_restart_cycle[index] = core_cycles;
    wait_ack(domain, 1'b0);
    event_running_cycle[index] = core_cycles;
    fork
      begin
        repeat (32) @(posedge smp_clk);
        event_last_slot[index] = slot;
      end
    join_none

    $display("stopreset %s round %0d: stop at cycle %0d (slot %0d), held at %0d, reset from %0d to %0d, restart at %0d, running at %0d",
             name_of(domain), round + 1, event_stop_cycle[index], event_first_slot[index], event_held_cycle[index],
             event_reset_cycle[index], event_release_cycle[index], event_restart_cycle[index],
             event_running_cycle[index]);
  endtask

  // access at every port in the first cycle after a reset ends
  // With release_edge set, the cfg reset input rose just before the first cfg_clk edge that the
  // task waits for. The readies then rise at the fifth edge, so the write is taken at the sixth,
  // five cycles after the first. An earlier or later release is a miss.
  task automatic first_cycle_access(input int domain, input logic [31:0] enable_value, input bit release_edge = 1'b0);
    logic [1:0]  bresp;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    bit          ok;
    int          accept_cycles;
    stall_request = 1'b0;
    stalled = 1'b0;
    ready_mode = 0;
    present_now = 1'b1;
    axil_acquire();
    axil_transfer(0, 0, ADDR_IRQ_ENABLE, enable_value, 4'hF, 0, ADDR_IRQ_ENABLE,
                  bresp, rdata, rresp, ok, accept_cycles);
    axil_busy = 1'b0;
    if (!ok || bresp !== 2'b00 || rresp !== 2'b00)
      miss($sformatf("after %s reset: first access responses %b %b", name_of(domain), bresp, rresp));
    else if (rdata[3:0] !== enable_value[3:0])
      miss($sformatf("after %s reset: read with the write returned %h, expected %h",
                     name_of(domain), rdata, enable_value));
    $display("after %s reset: write taken after %0d cfg cycles", name_of(domain), accept_cycles);
    if (accept_cycles < 0 || accept_cycles > 6)
      miss($sformatf("after %s reset: first access accepted after %0d cfg cycles", name_of(domain), accept_cycles));
    if (release_edge && accept_cycles != 5)
      miss($sformatf("after %s reset: write taken after %0d cfg cycles, the fifth edge gives 5",
                     name_of(domain), accept_cycles));
  endtask

  task automatic wait_slot(input int target);
    while (slot < target && slot < sample_slots)
      @(posedge smp_clk);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_lock(input int limit_cycles, input string text);
    int cycle;
    cycle = 0;
    while (status_lock[first_channel] !== 1'b1 && cycle < limit_cycles) begin
      @(posedge core_clk);
      cycle++;
    end
    if (status_lock[first_channel] !== 1'b1)
      miss({text, ": no lock"});
  endtask

  task automatic wait_unlock(input int limit_cycles, input string text);
    int cycle;
    cycle = 0;
    while (status_lock !== 8'h00 && cycle < limit_cycles) begin
      @(posedge core_clk);
      cycle++;
    end
    if (status_lock !== 8'h00)
      miss({text, ": lock did not drop"});
  endtask

  task automatic wait_packets(input int count_more, input int limit_cycles, input string text);
    int target;
    int cycle;
    target = compared + count_more;
    cycle = 0;
    while (compared < target && cycle < limit_cycles) begin
      @(posedge core_clk);
      cycle++;
    end
    if (compared < target)
      miss($sformatf("%s: %0d of %0d packets in %0d cycles", text, compared - target + count_more,
                     count_more, limit_cycles));
  endtask

  // the slot at which a lock-dropping event ends shortly before the next frame starts
  task automatic wait_before_frame(input int skip, input string text);
    int target;
    if (lock_rise_slot < 0)
      wait_lock(stream_cycles(768.0 * frame_slots), text);
    target = lock_rise_slot + (1 + skip) * frame_slots - active_channels * 200;
    while (target < slot + 8)
      target += frame_slots;
    wait_slot(target);
  endtask

  task automatic start_traffic();
    program_config();
    stream_on = 1'b1;
  endtask

  // resets fall after time zero, so that every asynchronous reset in the design sees an edge
  task automatic power_on_reset();
    check_x = 1'b0;
    #(0.5);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    rec_rst_n = 1'b0;
    repeat (8) @(posedge smp_clk);
    async_step();
    core_rst_n = 1'b1;
    async_step();
    cfg_rst_n = 1'b1;
    async_step();
    smp_rst_n = 1'b1;
    async_step();
    rec_rst_n = 1'b1;
    repeat (8) @(posedge smp_clk);
    check_x = 1'b1;
  endtask

  localparam int STOPRESET_CYCLES = 50000;

  logic [31:0] span_mem [0:2*PACKET_LIMIT];
  int span_first [PACKET_LIMIT];
  int span_last [PACKET_LIMIT];

  task automatic expect_count(input logic [11:0] addr, input int want, input string text);
    int value;
    read_count(addr, value);
    if (value != want)
      miss($sformatf("%s: counter %h is %0d, expected %0d", text, addr, value, want));
  endtask

  task automatic expect_event(input int index, input logic value, input string text);
    logic [31:0] events;
    reg_read(ADDR_EVENTS, events);
    if (events[index] !== value)
      miss($sformatf("%s: EVENTS[%0d] is %b, expected %b (EVENTS %h)", text, index, events[index], value, events));
  endtask

  task automatic wait_event(input int index, input int limit_cycles, input string text);
    logic [31:0] events;
    longint start;
    start = core_cycles;
    events = 32'h0;
    while (events[index] !== 1'b1 && core_cycles - start < limit_cycles)
      reg_read(ADDR_EVENTS, events);
    if (events[index] !== 1'b1)
      miss($sformatf("%s: EVENTS[%0d] not set in %0d cycles", text, index, limit_cycles));
  endtask

  function automatic int expected_failed();
    int total;
    total = 0;
    for (int p = 0; p < expected_total; p++)
      if (expected_mem[1 + 14 * p][3] === 1'b1)
        total++;
    return total;
  endfunction

  task automatic wait_all_packets(input int limit_cycles, input string text);
    longint start;
    while (!all_packets_received() && slot < sample_slots)
      @(posedge core_clk);
    start = core_cycles;
    while (!all_packets_received() && core_cycles - start < limit_cycles)
      @(posedge core_clk);
    if (!all_packets_received())
      for (int c = 0; c < 8; c++)
        if (next_packet[c] < channel_expected[c])
          miss($sformatf("%s: channel %0d gave %0d of %0d packets", text, c, next_packet[c], channel_expected[c]));
  endtask

  task automatic check_clean_counters(input string text);
    if (counter_mem[2] != expected_failed())
      miss($sformatf("%s: counters.hex gives %0d uncorrectable codewords, expected.hex %0d", text,
                     counter_mem[2], expected_failed()));
    expect_count(ADDR_DECODED, counter_mem[0], text);
    expect_count(ADDR_CORRECTED, counter_mem[1], text);
    expect_count(ADDR_FAILED, counter_mem[2], text);
    expect_count(ADDR_DROPPED, 0, text);
    expect_count(ADDR_LOST, 0, text);
    expect_count(ADDR_GAPS, 1, text);
  endtask

  // a gap without a lost sample: the stream pauses across an smp stop
  task automatic cause_gap(input string text);
    int old_count;
    int new_count;
    longint start;
    read_count(ADDR_GAPS, old_count);
    @(posedge smp_clk);
    while (smp_phase != 1)
      @(posedge smp_clk);
    stream_hold = 1'b1;
    stop_domain(SMP);
    wait_cycles(SMP, 10);
    start_domain(SMP);
    wait_cycles(SMP, 2);
    stream_hold = 1'b0;

    // EVENTS[2] may still be set from an earlier gap, so the count itself is awaited
    start = core_cycles;
    new_count = old_count;
    while (new_count == old_count && core_cycles - start < stream_cycles(24000.0))
      read_count(ADDR_GAPS, new_count);
    if (new_count != old_count + 1)
      miss($sformatf("%s: GAPS went from %0d to %0d, expected one more", text, old_count, new_count));
    expect_event(2, 1'b1, text);
  endtask

  // throughput: with a sample every smp_clk cycle the FIFO stays full, so every sample that it
  // accepts follows a dropped one and carries the gap flag, and GAPS counts the samples taken
  task automatic measure_throughput();
    int     first;
    int     last;
    int     value;
    longint first_cycle;
    longint last_cycle;
    real    cycles_per_sample;
    stream_on = 1'b0;
    flood = 1'b1;
    wait_core(2000);
    read_count(ADDR_GAPS, value);
    first = value;
    while (value == first)
      read_count(ADDR_GAPS, value);
    first = value;
    first_cycle = core_cycles;
    wait_core(32000);
    read_count(ADDR_GAPS, value);
    last = value;
    while (value == last)
      read_count(ADDR_GAPS, value);
    last = value;
    last_cycle = core_cycles;
    flood = 1'b0;
    if (last <= first)
      miss("throughput: GAPS did not advance under a full sample FIFO");
    else begin
      cycles_per_sample = real'(last_cycle - first_cycle) / real'(last - first);
      $display("throughput: %0d samples in %0d core cycles", last - first, last_cycle - first_cycle);
      $display("FIGURE cycles_per_sample %.2f", cycles_per_sample);
      // the end points are found by polling GAPS, so the figure is good to about 0.01 and
      // is judged as printed
      if ($rtoi(cycles_per_sample * 100.0 + 0.5) > 1600)
        miss($sformatf("throughput: %.2f core cycles per sample, more than 16", cycles_per_sample));
    end
  endtask

  task automatic run_workload();
    ready_mode = 1;
    reg_write(ADDR_IRQ_ENABLE, 32'hF);
    start_traffic();
    expect_config();
    wait_lock(stream_cycles(2400000.0), "workload");
    check_lock_register("workload locked");
    check_irq("workload locked");
    wait_all_packets(stream_cycles(3600000.0), "workload");
    $display("FIGURE traffic_end_ns %0d", longint'($time / 1000));
    check_clean_counters("workload");
    check_irq("workload end");
    measure_throughput();
  endtask

  task automatic run_strict_case();
    ready_mode = 1;
    reg_write(ADDR_IRQ_ENABLE, 32'hF);
    start_traffic();
    expect_config();
    wait_all_packets(stream_cycles(2400000.0), test);
    check_clean_counters(test);
    check_irq(test);
  endtask

  task automatic run_rs_errors();
    run_strict_case();
    if (expected_failed() == 0 || counter_mem[1] == 0)
      miss("rs_errors: the case holds no uncorrectable or no corrected codeword");
    expect_event(1, 1'b1, "rs_errors");
    reg_write(ADDR_EVENTS, 32'h2);
    expect_event(1, 1'b0, "rs_errors cleared");
    check_irq("rs_errors cleared");
  endtask

  // the rule of the interface for a packet that a stop or reset may lose; empty when none does
  function automatic string loss_reason(input int packet);
    for (int e = 0; e < events; e++) begin
      int domain;
      bit loses_samples;
      bit clears_output;
      domain = event_domain[e];
      loses_samples = (domain == CORE || domain == SMP);
      clears_output = (domain == CORE || domain == REC);
      if (event_last_slot[e] < 0)
        continue;
      if (loses_samples && span_first[packet] <= event_last_slot[e] && span_last[packet] >= event_first_slot[e])
        return $sformatf("its span holds slots of the %s round %0d (slots %0d to %0d)",
                         name_of(domain), event_round[e] + 1, event_first_slot[e], event_last_slot[e]);
      if (clears_output && !packet_cut[packet] && span_last[packet] <= event_last_slot[e])
        return $sformatf("its span ended before the %s round %0d ended (slot %0d)",
                         name_of(domain), event_round[e] + 1, event_last_slot[e]);
    end
    return "";
  endfunction

  function automatic bit stopreset_settled();
    for (int e = 0; e < events; e++)
      if (event_last_slot[e] < 0)
        return 1'b0;
    for (int p = 0; p < expected_total; p++)
      if (!packet_whole[p] && !packet_cut[p] && loss_reason(p) == "")
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic print_load();
    string channels;
    string modulations [4];
    int    frames;
    modulations[0] = "QPSK";
    modulations[1] = "16-QAM";
    modulations[2] = "64-QAM";
    modulations[3] = "QPSK";
    channels = "";
    for (int k = 0; k < config_writes; k++)
      if (config_mem[2 + 2 * k][0] === 1'b1 && config_mem[1 + 2 * k][11:0] >= ADDR_CHCFG
          && config_mem[1 + 2 * k][11:0] < ADDR_CHCFG + 12'h20)
        channels = {channels, $sformatf(" channel %0d at %s with frame length %0d,",
                                        (config_mem[1 + 2 * k][11:0] - ADDR_CHCFG) / 4,
                                        modulations[config_mem[2 + 2 * k][2:1]], config_mem[2 + 2 * k][13:8])};
    frames = (span_last[expected_total - 1] - span_first[0] + 1) / frame_slots;
    $display("stopreset load:%s %0d frames and %0d packets in %0d sample slots, one slot every 4 smp_clk cycles",
             channels, frames, expected_total, sample_slots);
    $display("stopreset load: tready high three cycles in four, and held low from beat 5 of the packet on the port at each core and smp round until the core reset");
  endtask

  // Four frames of one packet each. Each round takes two frames. Rec and then cfg are stopped
  // and reset in the data of the first frame, whose packet must arrive. Core and smp follow
  // while that packet is held at beat 5, so it must still finish, and the packet of the second
  // frame is lost. Four frames fit the 50,000 core_clk cycles at 10 ns as well as at 12 ns,
  // because the samples come at their pace in ns.
  task automatic run_stopreset();
    int gaps_before;
    int gaps_after;
    int delivered;
    int cut;
    int lost;
    int held_worst;
    int ack_worst;
    int compared_before;
    int monitors_expected;
    bit held;
    real stop_pulse_worst;
    real restart_pulse_worst;
    longint start;
    loss_allowed = 1'b1;
    check_cuts = 1'b1;
    ready_mode = 1;
    events = 0;
    differed = 0;
    for (int p = 0; p < PACKET_LIMIT; p++) begin
      packet_whole[p] = 1'b0;
      packet_cut[p] = 1'b0;
    end
    for (int d = 0; d < 4; d++) begin
      stop_figures::stops_measured[d] = 0;
      stop_figures::stop_edges_max[d] = 0;
      stop_figures::restarts_measured[d] = 0;
      stop_figures::stop_pulse_min_pct[d] = 100.0;
      stop_figures::restart_pulse_min_pct[d] = 100.0;
    end

    for (int k = 0; k <= 2 * PACKET_LIMIT; k++)
      span_mem[k] = 32'hFFFFFFFF;
    $readmemh({"tests/cases/", case_name, "/spans.hex"}, span_mem);
    if (span_mem[0] !== expected_total)
      miss($sformatf("stopreset: spans.hex lists %0d packets, expected.hex %0d", span_mem[0], expected_total));
    for (int p = 0; p < expected_total; p++) begin
      span_first[p] = span_mem[1 + 2 * p];
      span_last[p] = span_mem[2 + 2 * p];
      if (p > 0 && span_first[p] - span_first[p - 1] != frame_slots)
        miss($sformatf("stopreset: packet %0d does not start a frame after packet %0d", p, p - 1));
    end
    if (expected_total != 4 || active_channels != 1)
      miss($sformatf("stopreset: the case must hold four frames of one packet on one channel, not %0d packets on %0d channels",
                     expected_total, active_channels));
    print_load();

    start_traffic();
    for (int round = 0; round < 2; round++) begin
      // a rec round leaves the sample stream alone, and the core round that follows would
      // excuse a packet that it lost, so GAPS is read on either side of it
      wait_slot(span_first[2 * round] + 250);
      read_count(ADDR_GAPS, gaps_before);
      stop_reset_start(REC, 20, round);
      while (event_last_slot[events - 1] < 0)
        @(posedge smp_clk);
      read_count(ADDR_GAPS, gaps_after);
      if (gaps_after != gaps_before)
        miss($sformatf("stopreset rec round %0d: GAPS went from %0d to %0d, a rec reset must leave the sample stream",
                       round + 1, gaps_before, gaps_after));
      wait_slot(span_first[2 * round] + 400);
      stop_reset_start(CFG, 10, round);
      program_config();
      expect_config();

      stall_request = 1'b1;
      stall_beat = 5;
      while (!stalled && slot < span_last[2 * round] + 300)
        @(posedge core_clk);
      if (!stalled)
        miss($sformatf("stopreset round %0d: packet %0d did not reach beat 5 by slot %0d",
                       round + 1, 2 * round, span_last[2 * round] + 300));
      else if (rx_words[0][15:8] !== expected_mem[1 + 14 * (2 * round)][23:16])
        miss($sformatf("stopreset round %0d: the packet at beat 5 has sequence byte %0d, not that of packet %0d",
                       round + 1, rx_words[0][15:8], 2 * round));
      else
        $display("stopreset round %0d: packet %0d held at beat 5 at cycle %0d (slot %0d)",
                 round + 1, 2 * round, core_cycles, slot);
      held = stalled;
      compared_before = compared;
      fork
        stop_reset_start(CORE, 20, round);
        stop_reset_start(SMP, 5, round);
        begin
          wait (core_rst_n === 1'b0);
          wait_cycles(REC, 10);
          stall_request = 1'b0;
          stalled = 1'b0;
        end
      join
      start = core_cycles;
      while (compared == compared_before && core_cycles - start < 2000)
        @(posedge core_clk);
      if (held && compared == compared_before)
        miss($sformatf("stopreset round %0d: the packet held across the core reset did not finish", round + 1));
    end

    while (!stopreset_settled() && core_cycles < STOPRESET_CYCLES - 400)
      @(posedge core_clk);

    // The last round loses the last packet, so the receiver shows that it takes the stream
    // again by locking on the closing sync symbols of the case, with GAPS at the one gap since
    // the core reset.
    while (status_lock[first_channel] !== 1'b1 && core_cycles < STOPRESET_CYCLES - 400)
      @(posedge core_clk);
    if (status_lock[first_channel] !== 1'b1)
      miss($sformatf("stopreset: channel %0d not locked again after the last round by cycle %0d (slot %0d of %0d)",
                     first_channel, core_cycles, slot, sample_slots));
    else
      $display("stopreset: channel %0d locked again after the last round at cycle %0d (slot %0d of %0d)",
               first_channel, core_cycles, slot, sample_slots);
    expect_count(ADDR_GAPS, 1, "stopreset after the last round");
    check_irq("stopreset");

    // every expected packet is delivered whole, cut as the rule allows, or lost as it allows
    delivered = 0;
    cut = 0;
    lost = 0;
    for (int p = 0; p < expected_total; p++) begin
      string reason;
      if (packet_whole[p])
        delivered++;
      else if (packet_cut[p])
        cut++;
      else begin
        reason = loss_reason(p);
        if (reason == "")
          miss($sformatf("stopreset: packet %0d (slots %0d to %0d) was not delivered, and no stop or reset allows its loss",
                         p, span_first[p], span_last[p]));
        else begin
          lost++;
          $display("stopreset: packet %0d (slots %0d to %0d) lost, as the interface allows: %s",
                   p, span_first[p], span_last[p], reason);
        end
      end
    end
    $display("stopreset: %0d packets expected, %0d delivered whole and compared with the model, %0d differed, %0d cut, %0d lost",
             expected_total, delivered, differed, cut, lost);
    for (int d = 0; d < 4; d++) begin
      int rounds;
      rounds = 0;
      for (int e = 0; e < events; e++)
        if (event_domain[e] == d)
          rounds++;
      if (rounds != 2)
        miss($sformatf("stopreset: %s was stopped, reset and restarted %0d times, not twice", name_of(d), rounds));
    end

    // The acknowledge rises once the clock is held, so at the ports it bounds the stop. The gated
    // clocks themselves are seen only in the build that binds the clock monitors into the RTL.
    ack_worst = u_core_stop.ack_edges_max;
    if (u_cfg_stop.ack_edges_max > ack_worst)
      ack_worst = u_cfg_stop.ack_edges_max;
    if (u_smp_stop.ack_edges_max > ack_worst)
      ack_worst = u_smp_stop.ack_edges_max;
    if (u_rec_stop.ack_edges_max > ack_worst)
      ack_worst = u_rec_stop.ack_edges_max;
    $display("stopreset: every stop acknowledged by edge %0d after its request (core %0d, cfg %0d, smp %0d, rec %0d)",
             ack_worst, u_core_stop.ack_edges_max, u_cfg_stop.ack_edges_max, u_smp_stop.ack_edges_max,
             u_rec_stop.ack_edges_max);
    $display("FIGURE stop_ack_cycles_max %0d", ack_worst);
    if (ack_worst > 6)
      miss($sformatf("stopreset: a stop was acknowledged only at edge %0d after its request", ack_worst));

    if (!$value$plusargs("gated_clocks=%d", monitors_expected))
      monitors_expected = 0;
    if (stop_figures::monitors != monitors_expected)
      miss($sformatf("stopreset: %0d gated clock monitors found, %0d expected", stop_figures::monitors,
                     monitors_expected));
    if (stop_figures::monitors == 0)
      $display("stopreset: the gated clocks are not observed in this build, so the hold and the restart phases are not measured");
    else begin
      held_worst = 0;
      stop_pulse_worst = 100.0;
      restart_pulse_worst = 100.0;
      for (int d = 0; d < 4; d++) begin
        $display("stopreset: %s clock held from edge %0d after the request at worst over %0d stops, phases at least %.1f%% of the period before the hold and %.1f%% after %0d restarts",
                 name_of(d), stop_figures::stop_edges_max[d], stop_figures::stops_measured[d],
                 stop_figures::stop_pulse_min_pct[d], stop_figures::restart_pulse_min_pct[d],
                 stop_figures::restarts_measured[d]);
        if (stop_figures::stops_measured[d] != 2 || stop_figures::restarts_measured[d] != 2)
          miss($sformatf("stopreset: %0d stops and %0d restarts of the %s clock measured, expected 2 each",
                         stop_figures::stops_measured[d], stop_figures::restarts_measured[d], name_of(d)));
        if (stop_figures::stop_edges_max[d] > held_worst)
          held_worst = stop_figures::stop_edges_max[d];
        if (stop_figures::stop_pulse_min_pct[d] < stop_pulse_worst)
          stop_pulse_worst = stop_figures::stop_pulse_min_pct[d];
        if (stop_figures::restart_pulse_min_pct[d] < restart_pulse_worst)
          restart_pulse_worst = stop_figures::restart_pulse_min_pct[d];
      end
      $display("FIGURE stop_cycles_max %0d", held_worst);
      $display("FIGURE stop_pulse_min_pct %.1f", stop_pulse_worst);
      $display("FIGURE restart_pulse_min_pct %.1f", restart_pulse_worst);
    end

    $display("stopreset: %0d core cycles", core_cycles);
    if (core_cycles > STOPRESET_CYCLES)
      miss($sformatf("stopreset: %0d core cycles, more than %0d", core_cycles, STOPRESET_CYCLES));
  endtask

  // sample port across a reset of smp or core
  // While withholding, the slots that pass are skipped without being presented, as a reset
  // drops them, so the stream keeps its timing against the frames.
  bit withholding = 1'b0;

  always @(posedge smp_clk) begin
    #(SKEW);
    if (withholding) begin
      if (smp_phase == 0 && slot < sample_slots)
        slot++;
      smp_phase = (smp_phase + 1) % 4;
    end
  end

  // one edge more, so that the port is idle before the reset falls
  task automatic withhold_stream();
    @(posedge smp_clk);
    stream_hold = 1'b1;
    withholding = 1'b1;
    @(posedge smp_clk);
  endtask

  task automatic resume_stream();
    @(posedge smp_clk);
    withholding = 1'b0;
    stream_hold = 1'b0;
  endtask

  // Called at the rise of the reset input. The one sample is set up after the edge before
  // take_edge, so the design samples it at take_edge, and the port stays idle until GAPS is read.
  task automatic sample_after_reset(input int domain, input int take_edge, input int gaps_want);
    int presented_before;
    int gaps;
    realtime rise;
    rise = $realtime;
    repeat (take_edge - 1) @(posedge smp_clk);
    if (sample_mem[slot][31] !== 1'b1)
      miss($sformatf("after %s reset: slot %0d holds no sample", name_of(domain), slot));
    presented_before = presented;
    withholding = 1'b0;
    stream_hold = 1'b0;
    present_now = 1'b1;
    @(posedge smp_clk);
    stream_hold = 1'b1;
    withholding = 1'b1;
    if (presented != presented_before + 1 || sample_valid !== 1'b1)
      miss($sformatf("after %s reset: no sample on the port at smp_clk edge %0d", name_of(domain), take_edge));

    // the core pops one sample every 16 core_clk cycles, about four smp_clk cycles
    repeat (24) @(posedge smp_clk);
    read_count(ADDR_GAPS, gaps);
    $display("after %s reset: one sample at smp_clk edge %0d after the reset rose at %.3f ns, GAPS %0d",
             name_of(domain), take_edge, rise, gaps);
    if (gaps == gaps_want - 1)
      miss($sformatf("after %s reset: the sample at smp_clk edge %0d after the reset rose was dropped, GAPS stayed at %0d",
                     name_of(domain), take_edge, gaps));
    else if (gaps != gaps_want)
      miss($sformatf("after %s reset: GAPS is %0d after the sample at smp_clk edge %0d, expected %0d",
                     name_of(domain), gaps, take_edge, gaps_want));
  endtask

  task automatic run_reset_alone();
    int old_count;
    int new_count;
    int falls;
    logic [31:0] value;
    loss_allowed = 1'b1;
    ready_mode = 1;
    start_traffic();
    wait_lock(stream_cycles(2400000.0), "reset_alone");

    // cfg
    falls = lock_falls;
    reset_domain(CFG, 6);
    first_cycle_access(CFG, 32'h5, 1'b1);
    expect_chcfg_reset("after cfg reset");
    program_config();
    wait_core(500);
    if (lock_falls != falls)
      miss("cfg reset alone dropped lock");

    // rec, cutting a packet in progress
    ready_mode = 1;
    while (rx_beat < 4)
      @(posedge rec_clk);
    reset_domain(REC, 6);
    first_cycle_access(REC, 32'h6);

    // smp
    read_count(ADDR_GAPS, old_count);
    wait_before_frame(0, "before smp reset");
    withhold_stream();
    fork
      begin
        reset_domain(SMP, 6);
        first_cycle_access(SMP, 32'h7);
      end
      begin
        @(posedge smp_rst_n);
        sample_after_reset(SMP, 12, old_count + 1);
      end
    join
    resume_stream();
    wait_unlock(4000, "after smp reset");
    read_count(ADDR_GAPS, new_count);
    if (new_count != old_count + 1)
      miss($sformatf("after smp reset: GAPS went from %0d to %0d, expected one more", old_count, new_count));
    wait_lock(stream_cycles(768.0 * frame_slots), "after smp reset");
    wait_packets(1, stream_cycles(2400000.0), "after smp reset");

    // core, with reads while it is held in reset
    wait_before_frame(0, "before core reset");
    withhold_stream();
    fork
      begin
        fork
          reset_domain(CORE, 80);
          begin
            wait_core(8);
            reg_expect(ADDR_LOCK, 32'h0, 32'hFFFFFFFF, "during core reset");
            reg_expect(ADDR_DECODED, 32'h0, 32'hFFFFFFFF, "during core reset");
          end
        join
        first_cycle_access(CORE, 32'h3);
      end
      begin
        @(posedge core_rst_n);
        sample_after_reset(CORE, 12, 1);
      end
    join
    resume_stream();
    if (status_lock !== 8'h00)
      miss("after core reset: status_lock is not zero");
    expect_count(ADDR_DECODED, 0, "after core reset");
    reg_read(ADDR_EVENTS, value);
    if (value[1] !== 1'b0 || value[3] !== 1'b0)
      miss($sformatf("after core reset: EVENTS %h", value));
    wait_lock(stream_cycles(768.0 * frame_slots), "after core reset");
    wait_packets(1, stream_cycles(2400000.0), "after core reset");
    check_irq("reset_alone");
  endtask

  task automatic run_stops();
    logic [31:0] value;
    int old_count;
    int new_count;
    int falls;
    loss_allowed = 1'b1;
    ready_mode = 0;
    start_traffic();
    wait_lock(stream_cycles(2400000.0), "stops");

    // cfg stop at every phase of a read and of a write
    for (int offset = 0; offset < 12; offset++) begin
      fork
        reg_expect(ADDR_ID, ID_VALUE, 32'hFFFFFFFF, "read across a cfg stop");
        begin
          @(posedge cfg_clk);
          #(0.5 + 11.0 * offset);
          cfg_stop_req = 1'b1;
          wait_ack(CFG, 1'b1);
          wait_cycles(CFG, 12);
          start_domain(CFG);
        end
      join
      fork
        reg_write(ADDR_IRQ_ENABLE, 32'(offset));
        begin
          @(posedge cfg_clk);
          #(0.5 + 11.0 * offset);
          cfg_stop_req = 1'b1;
          wait_ack(CFG, 1'b1);
          wait_cycles(CFG, 12);
          start_domain(CFG);
        end
      join
      reg_expect(ADDR_IRQ_ENABLE, 32'(offset), 32'hF, "write across a cfg stop");
    end

    // responses presented before the stop complete while it is held
    s_axil_bready = 1'b0;
    fork
      reg_write(ADDR_IRQ_ENABLE, 32'h9);
      begin
        wait (s_axil_bvalid === 1'b1);
        stop_domain(CFG);
        wait_cycles(CFG, 6);
        #(SKEW);
        s_axil_bready = 1'b1;
        wait_cycles(CFG, 10);
        start_domain(CFG);
      end
    join
    s_axil_rready = 1'b0;
    fork
      reg_expect(ADDR_IRQ_ENABLE, 32'h9, 32'hF, "read response held across a cfg stop");
      begin
        wait (s_axil_rvalid === 1'b1);
        stop_domain(CFG);
        wait_cycles(CFG, 6);
        #(SKEW);
        s_axil_rready = 1'b1;
        wait_cycles(CFG, 10);
        start_domain(CFG);
      end
    join

    // rec stop during a stalled beat; the beat is taken while rec is held
    stall_request = 1'b1;
    stall_beat = 5;
    wait (stalled);
    wait_cycles(REC, 5);
    stop_domain(REC);
    wait_cycles(REC, 10);
    if (m_axis_tvalid !== 1'b1)
      miss("rec stop: the stalled beat was withdrawn");
    stall_request = 1'b0;
    stalled = 1'b0;
    wait_cycles(REC, 20);
    if (m_axis_tvalid !== 1'b0)
      miss("rec stop: a beat is presented after the held one was taken");
    start_domain(REC);
    wait_packets(1, 2000, "rec stop");

    // short core stop: the sample FIFO holds the backlog and nothing is lost
    read_count(ADDR_GAPS, old_count);
    falls = lock_falls;
    stop_domain(CORE);
    wait_core(120);
    start_domain(CORE);
    wait_core(3000);
    read_count(ADDR_GAPS, new_count);
    if (new_count != old_count || lock_falls != falls)
      miss($sformatf("short core stop: GAPS %0d to %0d, lock falls %0d to %0d", old_count, new_count, falls, lock_falls));

    // smp stop in the middle of the sample stream
    read_count(ADDR_GAPS, old_count);
    stop_domain(SMP);
    wait_cycles(SMP, 30);
    start_domain(SMP);
    wait_unlock(4000, "smp stop");
    read_count(ADDR_GAPS, new_count);
    if (new_count != old_count + 1)
      miss($sformatf("smp stop: GAPS went from %0d to %0d, expected one more", old_count, new_count));
    expect_event(2, 1'b1, "smp stop");
    wait_lock(stream_cycles(768.0 * frame_slots), "after smp stop");
    wait_packets(1, stream_cycles(2400000.0), "after smp stop");
    check_irq("stops");
  endtask

  task automatic run_stop_reset_order();
    int order [4];
    order[0] = CFG;
    order[1] = REC;
    order[2] = SMP;
    order[3] = CORE;
    loss_allowed = 1'b1;
    ready_mode = 1;
    start_traffic();
    wait_lock(stream_cycles(2400000.0), "stop_reset_order");

    for (int k = 0; k < 4; k++) begin
      int domain;
      domain = order[k];

      // stop, then reset while held
      stop_domain(domain);
      wait_cycles(domain, 4);
      reset_domain(domain, 8);
      wait_cycles(domain, 4);
      start_domain(domain);
      if (domain == CFG) begin
        expect_chcfg_reset("cfg reset while cfg is stopped");
        program_config();
      end

      // reset, then a stop request during the reset
      async_step();
      set_reset(domain, 1'b0);
      wait_cycles(domain, 3);
      async_step();
      set_stop(domain, 1'b1);
      wait_ack(domain, 1'b1);
      wait_cycles(domain, 8);
      async_step();
      set_reset(domain, 1'b1);
      wait_cycles(domain, 6);
      start_domain(domain);
      if (domain == CFG) begin
        expect_chcfg_reset("cfg reset then stop");
        program_config();
      end

      // source clock stopped while the domain is held and reset
      if (domain == SMP || domain == REC) begin
        stop_domain(domain);
        if (domain == SMP)
          smp_run = 1'b0;
        else
          rec_run = 1'b0;
        #(300.0);
        async_step();
        set_reset(domain, 1'b0);
        #(300.0);
        if (domain == SMP)
          smp_run = 1'b1;
        else
          rec_run = 1'b1;
        wait_cycles(domain, 4);
        async_step();
        set_reset(domain, 1'b1);
        wait_cycles(domain, 4);
        start_domain(domain);
      end
      first_cycle_access(domain, 32'(k));
    end

    // core and rec resets in each order
    for (int order = 0; order < 3; order++) begin
      async_step();
      if (order == 1)
        rec_rst_n = 1'b0;
      else
        core_rst_n = 1'b0;
      if (order == 2)
        rec_rst_n = 1'b0;
      wait_core(5);
      async_step();
      if (order == 0)
        rec_rst_n = 1'b0;
      if (order == 1)
        core_rst_n = 1'b0;
      wait_core(5);
      async_step();
      if (order == 0)
        core_rst_n = 1'b1;
      else
        rec_rst_n = 1'b1;
      wait_core(5);
      async_step();
      core_rst_n = 1'b1;
      rec_rst_n = 1'b1;
      first_cycle_access(CORE, 32'(order));
    end
    wait_lock(stream_cycles(768.0 * frame_slots), "stop_reset_order");
    wait_packets(1, stream_cycles(2400000.0), "stop_reset_order");
    check_irq("stop_reset_order");
  endtask

  task automatic run_copyout();
    int old_count;
    int new_count;
    int decoded;
    int value;
    longint start;
    loss_allowed = 1'b1;
    ready_mode = 0;
    start_traffic();
    wait_lock(stream_cycles(2400000.0), "copyout");

    // core reset while a packet is stalled at beat 5
    stall_request = 1'b1;
    stall_beat = 5;
    start = core_cycles;
    while (!stalled && core_cycles - start < stream_cycles(2400000.0))
      @(posedge core_clk);
    if (!stalled)
      miss("copyout: no packet to stall");
    old_count = compared;
    reset_domain(CORE, 10);
    wait_cycles(REC, 100);
    stall_request = 1'b0;
    stalled = 1'b0;
    wait_cycles(REC, 100);
    if (compared != old_count + 1)
      miss("copyout: the stalled packet did not complete after a core reset");
    expect_count(ADDR_DECODED, 0, "after core reset");
    wait_lock(stream_cycles(768.0 * frame_slots), "copyout relock");

    // rec reset while the next codeword is being copied behind a stalled packet
    // The first beat of the stalled packet is presented, so that packet is lost
    // with the one being copied, and LOST rises by two.
    stall_request = 1'b1;
    stall_beat = 0;
    start = core_cycles;
    while (!stalled && core_cycles - start < stream_cycles(2400000.0))
      @(posedge core_clk);
    read_count(ADDR_DECODED, decoded);
    value = decoded;
    start = core_cycles;
    while (value == decoded && core_cycles - start < stream_cycles(480000.0))
      read_count(ADDR_DECODED, value);
    if (value == decoded)
      miss("copyout: no codeword followed the stalled packet");
    wait_core(100);
    read_count(ADDR_LOST, old_count);
    reset_domain(REC, 6);
    stall_request = 1'b0;
    stalled = 1'b0;
    wait_core(40);
    read_count(ADDR_LOST, new_count);
    if (new_count != old_count + 2)
      miss($sformatf("copyout: LOST went from %0d to %0d on a rec reset during copy-out, expected %0d",
                     old_count, new_count, old_count + 2));
    wait_packets(1, stream_cycles(2400000.0), "after rec reset during copy-out");

    check_irq("copyout");
  endtask

  task automatic run_gap();
    int old_count;
    int new_count;
    loss_allowed = 1'b1;
    ready_mode = 0;
    start_traffic();
    reg_write(ADDR_IRQ_ENABLE, 32'h4);
    wait_lock(stream_cycles(2400000.0), "gap");
    reg_write(ADDR_EVENTS, 32'hF);
    expect_event(2, 1'b0, "gap cleared");

    // no sample is lost, yet the first one after the stop carries the gap
    cause_gap("smp stop without a lost sample");
    wait_unlock(4000, "smp stop without a lost sample");
    expect_event(0, 1'b1, "lock change on a gap");
    check_irq("gap");
    reg_write(ADDR_EVENTS, 32'h5);
    expect_event(2, 1'b0, "gap cleared");
    check_irq("gap cleared");

    // overflow: a long core stop fills the sample FIFO
    wait_lock(stream_cycles(768.0 * frame_slots), "gap relock");
    read_count(ADDR_GAPS, old_count);
    stop_domain(CORE);
    wait_core(600);
    start_domain(CORE);
    wait_unlock(4000, "overflow");
    read_count(ADDR_GAPS, new_count);
    if (new_count != old_count + 1)
      miss($sformatf("overflow: GAPS went from %0d to %0d, expected one more", old_count, new_count));
    expect_event(2, 1'b1, "overflow");
    check_irq("overflow");
    wait_lock(stream_cycles(768.0 * frame_slots), "after overflow");
    wait_packets(1, stream_cycles(2400000.0), "after overflow");
  endtask

  task automatic run_backpressure();
    int dropped;
    longint start;
    loss_allowed = 1'b1;
    ready_mode = 2;
    start_traffic();
    reg_write(ADDR_IRQ_ENABLE, 32'h8);
    dropped = 0;
    start = core_cycles;
    while (dropped == 0 && core_cycles - start < stream_cycles(3600000.0)) begin
      wait_core(1000);
      read_count(ADDR_DROPPED, dropped);
    end
    if (dropped == 0)
      miss("backpressure: no codeword was dropped");
    expect_event(3, 1'b1, "backpressure");
    check_irq("backpressure");
    ready_mode = 0;
    wait_packets(2, 4000, "backpressure release");
    wait_packets(1, stream_cycles(2400000.0), "after backpressure");
    reg_write(ADDR_EVENTS, 32'h8);
    expect_event(3, 1'b0, "dropped cleared");
    check_irq("dropped cleared");
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [1:0]  resp;
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    bit          ok;
    int          accept_cycles;
    int          falls;
    logic [11:0] unmapped [6];

    // reset values
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFFFFFF, "reset value");
    reg_read(ADDR_PARAMS, value);
    if (value[7:0] !== 8'd8 || (value[15:8] !== 8'd16 && value[15:8] !== 8'd32))
      miss($sformatf("PARAMS reads %h", value));
    expect_chcfg_reset("reset value");
    reg_expect(ADDR_LOCK, 32'h0, 32'hFFFFFFFF, "reset value");
    reg_expect(ADDR_EVENTS, 32'h0, 32'hFFFFFFFF, "reset value");
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFFFFFF, "reset value");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFFFFFF, "reset value");
    for (int k = 0; k < 6; k++)
      reg_expect(ADDR_DECODED + 12'(4 * k), 32'h0, 32'hFFFFFFFF, "reset value");
    if (irq !== 1'b0)
      miss("irq is high after reset");

    // address bits 1:0 are ignored
    for (int k = 1; k < 4; k++)
      reg_expect(ADDR_ID + 12'(k), ID_VALUE, 32'hFFFFFFFF, "unaligned address");

    // unmapped addresses
    unmapped[0] = 12'h008;
    unmapped[1] = 12'h00C;
    unmapped[2] = 12'h030;
    unmapped[3] = 12'h068;
    unmapped[4] = 12'h100;
    unmapped[5] = 12'hFFC;
    for (int k = 0; k < 6; k++) begin
      reg_read_resp(unmapped[k], value, resp);
      if (resp !== 2'b10 || value !== 32'h0)
        miss($sformatf("read of unmapped %h: response %b, data %h", unmapped[k], resp, value));
      reg_write_strobe(unmapped[k], 32'hFFFFFFFF, 4'hF, resp);
      if (resp !== 2'b10)
        miss($sformatf("write to unmapped %h: response %b", unmapped[k], resp));
    end
    expect_chcfg_reset("after unmapped writes");
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFFFFFF, "after unmapped writes");

    // read-only registers
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFFFFFF, "ID after a write");
    reg_write(ADDR_DECODED, 32'h1234);
    reg_expect(ADDR_DECODED, 32'h0, 32'hFFFFFFFF, "DECODED after a write");
    reg_write(ADDR_LOCK, 32'hFF);
    reg_expect(ADDR_LOCK, 32'h0, 32'hFFFFFFFF, "LOCK after a write");

    // byte strobes
    reg_write_strobe(ADDR_CHCFG + 12'hC, 32'hFFFFFFFF, 4'b0001, resp);
    reg_expect(ADDR_CHCFG + 12'hC, 32'h1007, CHCFG_MASK, "strobe 0001");
    reg_write_strobe(ADDR_CHCFG + 12'hC, 32'h00003F00, 4'b0010, resp);
    reg_expect(ADDR_CHCFG + 12'hC, 32'h3F07, CHCFG_MASK, "strobe 0010");
    reg_write_strobe(ADDR_CHCFG + 12'hC, 32'h00000000, 4'b1100, resp);
    reg_expect(ADDR_CHCFG + 12'hC, 32'h3F07, CHCFG_MASK, "strobe 1100");
    reg_write(ADDR_CHCFG + 12'hC, CHCFG_RESET);

    // address and data in either order, and a read presented with a write
    axil_acquire();
    axil_transfer(0, 3, ADDR_IRQ_ENABLE, 32'h3, 4'hF, -1, 12'h0, bresp, value, rresp, ok, accept_cycles);
    axil_busy = 1'b0;
    reg_expect(ADDR_IRQ_ENABLE, 32'h3, 32'hFFFFFFFF, "address before data");
    axil_acquire();
    axil_transfer(3, 0, ADDR_IRQ_ENABLE, 32'hC, 4'hF, -1, 12'h0, bresp, value, rresp, ok, accept_cycles);
    axil_busy = 1'b0;
    reg_expect(ADDR_IRQ_ENABLE, 32'hC, 32'hFFFFFFFF, "data before address");
    for (int k = 0; k < 2; k++) begin
      axil_acquire();
      axil_transfer(0, 0, ADDR_IRQ_ENABLE, k == 0 ? 32'h5 : 32'hA, 4'hF, 0, ADDR_IRQ_ENABLE,
                    bresp, value, rresp, ok, accept_cycles);
      axil_busy = 1'b0;
      if (!ok || value !== (k == 0 ? 32'h5 : 32'hA))
        miss($sformatf("read with a write returned %h", value));
    end

    // a read presented while half of a write is held waits for the whole write
    for (int k = 0; k < 2; k++) begin
      axil_acquire();
      axil_transfer(k == 0 ? 0 : 4, k == 0 ? 4 : 0, ADDR_IRQ_ENABLE, k == 0 ? 32'h6 : 32'h9, 4'hF, 1,
                    ADDR_IRQ_ENABLE, bresp, value, rresp, ok, accept_cycles);
      axil_busy = 1'b0;
      if (!ok || value !== (k == 0 ? 32'h6 : 32'h9))
        miss($sformatf("read behind half a write returned %h", value));
    end
    reg_write(ADDR_IRQ_ENABLE, 32'h0);

    // traffic with nothing lost
    loss_allowed = 1'b0;
    ready_mode = 1;
    start_traffic();
    wait_lock(stream_cycles(2400000.0), "registers");
    wait_event(0, 2000, "lock change");
    reg_write(ADDR_IRQ_ENABLE, 32'hF);
    check_irq("lock change");
    reg_write(ADDR_EVENTS, 32'h0);
    expect_event(0, 1'b1, "write of zero to EVENTS");
    check_lock_register("registers");
    wait_packets(1, stream_cycles(2400000.0), "registers");

    // a cfg reset alone leaves traffic undisturbed
    falls = lock_falls;
    reset_domain(CFG, 6);
    expect_chcfg_reset("cfg reset alone");
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFFFFFF, "cfg reset alone");
    program_config();
    reg_write(ADDR_IRQ_ENABLE, 32'hF);
    wait_packets(2, stream_cycles(2400000.0), "after cfg reset alone");
    if (lock_falls != falls)
      miss("cfg reset alone dropped lock");

    // a clear written while core is stopped acts once
    stop_domain(CORE);
    reg_write(ADDR_EVENTS, 32'h1);
    start_domain(CORE);
    wait_core(20);
    expect_event(0, 1'b0, "clear while core is stopped");
    check_irq("clear while core is stopped");
    loss_allowed = 1'b1;
    cause_gap("after a clear while core is stopped");
    wait_unlock(4000, "after a clear while core is stopped");
    expect_event(0, 1'b1, "lock change after a clear while core is stopped");

    // a clear accepted as cfg stops acts once
    for (int offset = 0; offset < 6; offset++) begin
      fork
        reg_write(ADDR_EVENTS, 32'h4);
        begin
          @(posedge cfg_clk);
          #(0.5 + 12.0 * offset);
          cfg_stop_req = 1'b1;
          wait_ack(CFG, 1'b1);
          wait_cycles(CFG, 10);
          start_domain(CFG);
        end
      join
      wait_core(20);
      expect_event(2, 1'b0, "clear across a cfg stop");
      cause_gap("after a clear across a cfg stop");
      wait_core(200);
      expect_event(2, 1'b1, "gap after a clear across a cfg stop");
    end

    // a cfg reset while cfg is stopped
    stop_domain(CFG);
    reset_domain(CFG, 6);
    wait_cycles(CFG, 4);
    start_domain(CFG);
    expect_chcfg_reset("cfg reset while cfg is stopped");
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFFFFFF, "cfg reset while cfg is stopped");
    program_config();
    check_irq("registers end");
  endtask

  // the lane of corners on this channel is sent a frame without its S2
  localparam int ABSENT_SYNC_CHANNEL = 3;

  task automatic wait_channel_lock(input int chan, input logic value, input int limit_cycles, input string text);
    int cycle;
    cycle = 0;
    while (status_lock[chan] !== value && cycle < limit_cycles) begin
      @(posedge core_clk);
      cycle++;
    end
    if (status_lock[chan] !== value)
      miss($sformatf("%s: lock of channel %0d did not become %b in %0d cycles", text, chan, value, limit_cycles));
  endtask

  task automatic run_corners();
    int lost_slot;
    ready_mode = 1;
    reg_write(ADDR_IRQ_ENABLE, 32'hF);
    start_traffic();
    expect_config();

    // lock lost at the missing S2 and regained
    wait_channel_lock(ABSENT_SYNC_CHANNEL, 1'b1, 4 * 16 * frame_slots, "corners first frame");
    wait_channel_lock(ABSENT_SYNC_CHANNEL, 1'b0, 2 * 16 * frame_slots, "corners frame without S2");
    lost_slot = slot;
    check_lock_register("corners lock lost");
    expect_event(0, 1'b1, "corners lock lost");
    wait_channel_lock(ABSENT_SYNC_CHANNEL, 1'b1, 2 * 16 * frame_slots, "corners frame after the missing S2");
    if (lost_slot >= sample_slots)
      miss($sformatf("corners: lock of channel %0d fell at slot %0d, after the stream", ABSENT_SYNC_CHANNEL, lost_slot));

    wait_all_packets(stream_cycles(2400000.0), test);
    check_clean_counters(test);
    expect_event(1, 1'b1, "corners");
    check_irq(test);
  endtask

  // stop, reset and restart of every domain under the eight-channel load
  localparam real STOPRESET8_NS = 4080000.0;
  localparam int STOPRESET8_PACKETS = 20;

  // slots of the case that the schedule is aimed at
  localparam int CORE1_SLOT = 5250;
  localparam int OVERFLOW_SLOT = 5628;
  localparam int CORE2_SLOT = 5757;
  localparam int REC1_SLOT = 5900;
  localparam int CFG1_SLOT = 8300;
  localparam int CFG2_SLOT = 10000;
  localparam int REC2_SLOT = 10700;
  localparam int OVERFLOW_SLOTS = 60;

  bit     event_reset [EVENT_LIMIT];
  int     event_held_slot [EVENT_LIMIT];
  real    event_offset [EVENT_LIMIT];
  int     lost_delta [EVENT_LIMIT];
  int     event_cuts [EVENT_LIMIT];
  int     gaps_expected = 0;
  int     lost_expected = 0;
  realtime last_rise [4];

  always @(posedge core_clk) last_rise[CORE] = $realtime;
  always @(posedge cfg_clk) last_rise[CFG] = $realtime;
  always @(posedge smp_clk) last_rise[SMP] = $realtime;
  always @(posedge rec_clk) last_rise[REC] = $realtime;

  function automatic real period_of(input int domain);
    case (domain)
      CORE: return period_ns;
      CFG: return 2.0 * period_ns;
      SMP: return 50.006;
      default: return 19.998;
    endcase
  endfunction

  // a fraction of the domain's period after its next rising edge
  task automatic at_phase(input int domain, input real fraction);
    real frac;
    frac = fraction - $floor(fraction);
    wait_cycles(domain, 1);
    #(frac * period_of(domain));
  endtask

  // Like stop_reset_start, with the request, the reset edges and the restart placed at chosen
  // phases of the domain clock. Without reset the domain is only stopped and restarted.
  task automatic stop_reset_phase(input int domain, input int held_cycles, input int round, input real fraction,
                                  input bit with_reset);
    int index;
    index = events;
    events++;
    event_domain[index] = domain;
    event_round[index] = round;
    event_reset[index] = with_reset;
    event_last_slot[index] = -1;
    lost_delta[index] = 0;

    at_phase(domain, fraction);
    set_stop(domain, 1'b1);
    event_offset[index] = $realtime - last_rise[domain];
    event_first_slot[index] = slot;
    event_stop_cycle[index] = core_cycles;
    wait_ack(domain, 1'b1);
    event_held_cycle[index] = core_cycles;
    event_held_slot[index] = slot;
    wait_cycles(domain, held_cycles);

    event_reset_cycle[index] = -1;
    event_release_cycle[index] = -1;
    if (with_reset) begin
      at_phase(domain, fraction + 0.37);
      set_reset(domain, 1'b0);
      event_reset_cycle[index] = core_cycles;
      wait_cycles(domain, 5);
      at_phase(domain, fraction + 0.71);
      set_reset(domain, 1'b1);
      event_release_cycle[index] = core_cycles;
      wait_cycles(domain, held_cycles);
    end

    at_phase(domain, fraction + 0.5);
    set_stop(domain, 1'b0);
    event_restart_cycle[index] = core_cycles;
    wait_ack(domain, 1'b0);
    event_running_cycle[index] = core_cycles;
    fork
      begin
        repeat (32) @(posedge smp_clk);
        event_last_slot[index] = slot;
      end
    join_none

    if (with_reset)
      $display("stopreset8 %s round %0d: request %.2f ns after the clock edge at cycle %0d (slot %0d), held at %0d, reset from %0d to %0d, restart at %0d, running at %0d",
               name_of(domain), round + 1, event_offset[index], event_stop_cycle[index], event_first_slot[index],
               event_held_cycle[index], event_reset_cycle[index], event_release_cycle[index],
               event_restart_cycle[index], event_running_cycle[index]);
    else
      $display("stopreset8 %s stop without reset: request %.2f ns after the clock edge at cycle %0d (slot %0d), held at %0d (slot %0d), restart at %0d, running at %0d",
               name_of(domain), event_offset[index], event_stop_cycle[index], event_first_slot[index],
               event_held_cycle[index], event_held_slot[index], event_restart_cycle[index],
               event_running_cycle[index]);
  endtask

  // the rule of the interface that allows the loss of a packet, empty when none does
  function automatic string loss_rule(input int packet);
    for (int e = 0; e < events; e++) begin
      int domain;
      int first;
      domain = event_domain[e];
      if (event_last_slot[e] < 0)
        continue;
      first = event_first_slot[e];
      // a core stop drops samples only once the sample FIFO is full, about 16 slots after the hold
      if (domain == CORE && !event_reset[e])
        first = event_held_slot[e] + 14;
      if ((domain == SMP || domain == CORE) && span_first[packet] <= event_last_slot[e] && span_last[packet] >= first) begin
        string kind;
        kind = event_reset[e] ? "round" : "stop";
        return $sformatf("%s %s %0d holds slots %0d to %0d of its span", name_of(domain), kind,
                         event_round[e] + 1, first, event_last_slot[e]);
      end
      if ((domain == REC || (domain == CORE && event_reset[e])) && !packet_cut[packet]
          && span_last[packet] <= event_last_slot[e])
        return $sformatf("its span ended before %s round %0d ended (slot %0d)", name_of(domain), event_round[e] + 1,
                         event_last_slot[e]);
    end
    return "";
  endfunction

  function automatic bit samples_lost(input int packet);
    for (int e = 0; e < events; e++) begin
      int first;
      first = event_domain[e] == CORE && !event_reset[e] ? event_held_slot[e] + 14 : event_first_slot[e];
      if ((event_domain[e] == SMP || event_domain[e] == CORE) && event_last_slot[e] >= 0
          && span_first[packet] <= event_last_slot[e] && span_last[packet] >= first)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // A core reset clears the datapath and the output queue, so a packet that it allowed to lose
  // cannot be the one that a later rec reset abandons.
  function automatic int rule_event(input int packet);
    if (samples_lost(packet))
      return -1;
    for (int e = 0; e < events; e++) begin
      if (event_last_slot[e] < 0)
        continue;
      if (event_domain[e] == CORE && event_reset[e] && !packet_cut[packet] && span_last[packet] <= event_last_slot[e])
        return -1;
      if (event_domain[e] == REC && !packet_cut[packet] && span_last[packet] <= event_last_slot[e])
        return e;
    end
    return -1;
  endfunction

  function automatic bit stopreset8_settled();
    for (int e = 0; e < events; e++)
      if (event_last_slot[e] < 0)
        return 1'b0;
    for (int p = 0; p < expected_total; p++)
      if (!packet_whole[p] && !packet_cut[p] && loss_rule(p) == "")
        return 1'b0;
    return 1'b1;
  endfunction

  // The rounds of a group end once each has had its 32 smp_clk cycles. The bound FIFO monitors
  // are then told which domains were reset, and GAPS and LOST must read as the interface states.
  task automatic end_round_group(input int first_event, input int last_event, input realtime began,
                                 input string text);
    int mask;
    int gaps;
    int lost;
    longint start;
    mask = 0;
    for (int e = first_event; e <= last_event; e++) begin
      while (event_last_slot[e] < 0)
        @(posedge core_clk);
      if (event_reset[e])
        mask |= 1 << event_domain[e];
    end
    stop_figures::round_mask = mask;
    stop_figures::round_begin = began;
    stop_figures::round_count++;

    // the gap sample may wait behind a full sample FIFO, 16 samples of 16 core_clk cycles
    start = core_cycles;
    read_count(ADDR_GAPS, gaps);
    while (gaps < gaps_expected && core_cycles - start < 4000)
      read_count(ADDR_GAPS, gaps);
    read_count(ADDR_LOST, lost);
    if (gaps != gaps_expected)
      miss($sformatf("%s %s: GAPS reads %0d, expected %0d", test, text, gaps, gaps_expected));
    if (event_domain[last_event] == REC) begin
      lost_delta[last_event] = lost - lost_expected;
      if (lost < lost_expected || lost > lost_expected + 3)
        miss($sformatf("%s %s: LOST went from %0d to %0d, a rec reset loses three packets at most",
                       test, text, lost_expected, lost));
      lost_expected = lost;
    end
    else if (lost != lost_expected)
      miss($sformatf("%s %s: LOST reads %0d, expected %0d", test, text, lost, lost_expected));
    $display("%s %s: ended at slot %0d, GAPS %0d, LOST %0d, %0d packets compared so far",
             test, text, event_last_slot[last_event], gaps, lost, compared);
  endtask

  // the configuration of target_chan is written last, shortly before the S2 that starts at s2_slot
  task automatic cfg_round(input int round, input real fraction, input int target_chan, input int s2_slot);
    int index;
    int written_slot;
    realtime began;
    began = $realtime;
    index = events;
    stop_reset_phase(CFG, 10, round, fraction, 1'b1);
    for (int k = 0; k < config_writes; k++)
      if (config_mem[1 + 2 * k][11:0] != ADDR_CHCFG + 12'(4 * target_chan))
        reg_write(config_mem[1 + 2 * k][11:0], config_mem[2 + 2 * k]);
    wait_slot(s2_slot - 16);
    for (int k = 0; k < config_writes; k++)
      if (config_mem[1 + 2 * k][11:0] == ADDR_CHCFG + 12'(4 * target_chan))
        reg_write(config_mem[1 + 2 * k][11:0], config_mem[2 + 2 * k]);
    written_slot = slot;
    $display("stopreset8 cfg round %0d: CHCFG[%0d] written again at slot %0d, %0d slots before its S2 at slot %0d",
             round + 1, target_chan, written_slot, s2_slot - written_slot, s2_slot);
    if (written_slot >= s2_slot)
      miss($sformatf("stopreset8 cfg round %0d: CHCFG[%0d] written at slot %0d, not before the S2 at %0d",
                     round + 1, target_chan, written_slot, s2_slot));
    expect_config();
    end_round_group(index, index, began, $sformatf("cfg round %0d", round + 1));
  endtask

  // core and smp together; the packet on m_axis may be held at beat 5 until after the core reset
  task automatic core_smp_round(input int round, input real core_fraction, input real smp_fraction,
                                input bit hold_packet, output int end_slot);
    int index;
    int compared_before;
    longint start;
    realtime began;
    began = $realtime;
    index = events;
    compared_before = compared;
    fork
      stop_reset_phase(CORE, 20, round, core_fraction, 1'b1);
      stop_reset_phase(SMP, 5, round, smp_fraction, 1'b1);
      if (hold_packet) begin
        wait (core_rst_n === 1'b0);
        wait_cycles(REC, 10);
        stall_request = 1'b0;
        stalled = 1'b0;
      end
    join
    if (hold_packet) begin
      start = core_cycles;
      while (compared == compared_before && core_cycles - start < 2000)
        @(posedge core_clk);
      if (compared == compared_before)
        miss($sformatf("stopreset8 core round %0d: the packet held across the core reset did not finish", round + 1));
    end
    gaps_expected = 1;
    lost_expected = 0;
    end_round_group(index, index + 1, began, $sformatf("core and smp round %0d", round + 1));
    end_slot = event_last_slot[index] > event_last_slot[index + 1] ? event_last_slot[index] : event_last_slot[index + 1];
  endtask

  task automatic rec_round(input int round, input real fraction, input bit cut_packet);
    int index;
    int cuts_before;
    realtime began;
    cuts_before = 0;
    for (int p = 0; p < expected_total; p++)
      cuts_before += packet_cut[p];
    if (cut_packet) begin
      while (!(rx_beat >= 2 && rx_beat <= 4) && slot < REC2_SLOT + 3000)
        @(posedge rec_clk);
      $display("stopreset8 rec round %0d: channel %0d packet at beat %0d when the stop is requested",
               round + 1, rx_tid, rx_beat);
    end
    began = $realtime;
    index = events;
    stop_reset_phase(REC, 20, round, fraction, 1'b1);
    for (int p = 0; p < expected_total; p++)
      cuts_before -= packet_cut[p];
    event_cuts[index] = -cuts_before;
    if (cut_packet && cuts_before == 0)
      miss($sformatf("stopreset8 rec round %0d: no packet was cut", round + 1));
    end_round_group(index, index, began, $sformatf("rec round %0d", round + 1));
  endtask

  // a core stop long enough to fill the sample FIFO. The stream is paused for 7 slots after the
  // restart, inside the round, so that the FIFO drains and the drop stays one gap.
  task automatic core_overflow_stop(input real fraction);
    int index;
    realtime began;
    began = $realtime;
    index = events;
    fork
      stop_reset_phase(CORE, 16 * OVERFLOW_SLOTS, 0, fraction, 1'b0);
      begin
        wait (core_stop_req === 1'b1);
        wait (core_stop_req === 1'b0);
        @(posedge smp_clk);
        stream_hold = 1'b1;
        withholding = 1'b1;
        repeat (28) @(posedge smp_clk);
        withholding = 1'b0;
        stream_hold = 1'b0;
      end
    join
    gaps_expected++;
    end_round_group(index, index, began, "core stop without reset");
  endtask

  task automatic print_load8(input string name);
    string modulations [4];
    modulations[0] = "QPSK";
    modulations[1] = "16-QAM";
    modulations[2] = "64-QAM";
    modulations[3] = "QPSK";
    for (int k = 0; k < config_writes; k++)
      if (config_mem[2 + 2 * k][0] === 1'b1 && config_mem[1 + 2 * k][11:0] >= ADDR_CHCFG
          && config_mem[1 + 2 * k][11:0] < ADDR_CHCFG + 12'h20) begin
        int chan;
        chan = (config_mem[1 + 2 * k][11:0] - ADDR_CHCFG) / 4;
        $display("%s load: channel %0d at %s, frame length %0d, %0d packets", name, chan,
                 modulations[config_mem[2 + 2 * k][2:1]], config_mem[2 + 2 * k][13:8], channel_expected[chan]);
      end
    $display("%s load: %0d packets in %0d sample slots of 8 interleaved channels, tready high three cycles in four",
             name, expected_total, sample_slots);
  endtask

  task automatic report_clocks8(input int stops_want [4]);
    int held_worst;
    int ack_worst;
    int monitors_expected;
    real stop_pulse_worst;
    real restart_pulse_worst;
    ack_worst = u_core_stop.ack_edges_max;
    if (u_cfg_stop.ack_edges_max > ack_worst)
      ack_worst = u_cfg_stop.ack_edges_max;
    if (u_smp_stop.ack_edges_max > ack_worst)
      ack_worst = u_smp_stop.ack_edges_max;
    if (u_rec_stop.ack_edges_max > ack_worst)
      ack_worst = u_rec_stop.ack_edges_max;
    $display("stopreset8: every stop acknowledged by edge %0d after its request (core %0d, cfg %0d, smp %0d, rec %0d)",
             ack_worst, u_core_stop.ack_edges_max, u_cfg_stop.ack_edges_max, u_smp_stop.ack_edges_max,
             u_rec_stop.ack_edges_max);
    $display("FIGURE stop_ack_cycles_max %0d", ack_worst);
    if (ack_worst > 6)
      miss($sformatf("stopreset8: a stop was acknowledged only at edge %0d after its request", ack_worst));

    if (!$value$plusargs("gated_clocks=%d", monitors_expected))
      monitors_expected = 0;
    if (stop_figures::monitors != monitors_expected)
      miss($sformatf("stopreset8: %0d gated clock monitors found, %0d expected", stop_figures::monitors,
                     monitors_expected));
    if (stop_figures::monitors == 0) begin
      $display("stopreset8: the gated clocks are not observed in this build, so the hold and the restart phases are not measured");
      return;
    end
    held_worst = 0;
    stop_pulse_worst = 100.0;
    restart_pulse_worst = 100.0;
    for (int d = 0; d < 4; d++) begin
      $display("stopreset8: %s clock held from edge %0d after the request at worst over %0d stops, phases at least %.1f%% of the period before the hold and %.1f%% after %0d restarts",
               name_of(d), stop_figures::stop_edges_max[d], stop_figures::stops_measured[d],
               stop_figures::stop_pulse_min_pct[d], stop_figures::restart_pulse_min_pct[d],
               stop_figures::restarts_measured[d]);
      if (stop_figures::stops_measured[d] != stops_want[d] || stop_figures::restarts_measured[d] != stops_want[d])
        miss($sformatf("stopreset8: %0d stops and %0d restarts of the %s clock measured, expected %0d each",
                       stop_figures::stops_measured[d], stop_figures::restarts_measured[d], name_of(d), stops_want[d]));
      if (stop_figures::stop_edges_max[d] > held_worst)
        held_worst = stop_figures::stop_edges_max[d];
      if (stop_figures::stop_pulse_min_pct[d] < stop_pulse_worst)
        stop_pulse_worst = stop_figures::stop_pulse_min_pct[d];
      if (stop_figures::restart_pulse_min_pct[d] < restart_pulse_worst)
        restart_pulse_worst = stop_figures::restart_pulse_min_pct[d];
    end
    $display("FIGURE stop_cycles_max %0d", held_worst);
    $display("FIGURE stop_pulse_min_pct %.1f", stop_pulse_worst);
    $display("FIGURE restart_pulse_min_pct %.1f", restart_pulse_worst);
  endtask

  // every packet of every channel: delivered whole, cut by a rec reset or lost as a rule allows
  task automatic account_packets8(input string name, output int delivered, output int cut, output int lost);
    delivered = 0;
    cut = 0;
    lost = 0;
    for (int c = 0; c < 8; c++) begin
      int chan_delivered;
      int chan_cut;
      int chan_lost;
      chan_delivered = 0;
      chan_cut = 0;
      chan_lost = 0;
      for (int k = 0; k < channel_expected[c] && k < CHANNEL_PACKET_LIMIT; k++) begin
        int p;
        string reason;
        p = channel_packets[c][k];
        if (packet_whole[p]) begin
          chan_delivered++;
          $display("%s channel %0d packet %0d (slots %0d to %0d): delivered and equal", name, c, k,
                   span_first[p], span_last[p]);
        end
        else if (packet_cut[p]) begin
          chan_cut++;
          $display("%s channel %0d packet %0d (slots %0d to %0d): cut by a rec reset, taken beats equal",
                   name, c, k, span_first[p], span_last[p]);
        end
        else begin
          reason = loss_rule(p);
          if (reason == "")
            miss($sformatf("%s: channel %0d packet %0d (slots %0d to %0d) was not delivered, and no stop or reset allows its loss",
                           name, c, k, span_first[p], span_last[p]));
          else begin
            chan_lost++;
            $display("%s channel %0d packet %0d (slots %0d to %0d): lost, %s", name, c, k,
                     span_first[p], span_last[p], reason);
          end
        end
      end
      $display("%s channel %0d: %0d packets, %0d delivered, %0d cut, %0d lost", name, c,
               channel_expected[c], chan_delivered, chan_cut, chan_lost);
      delivered += chan_delivered;
      cut += chan_cut;
      lost += chan_lost;
    end
  endtask

  task automatic run_stopreset8();
    int delivered;
    int cut;
    int lost;
    int value;
    int fifo_monitors_expected;
    int fifo_checks_expected;
    int boundary_end;
    int stops_want [4];
    loss_allowed = 1'b1;
    check_cuts = 1'b1;
    ready_mode = 1;
    stall_request = 1'b0;
    stalled = 1'b0;
    events = 0;
    differed = 0;
    gaps_expected = 1;
    lost_expected = 0;
    for (int p = 0; p < PACKET_LIMIT; p++) begin
      packet_whole[p] = 1'b0;
      packet_cut[p] = 1'b0;
    end
    for (int d = 0; d < 4; d++) begin
      stop_figures::stops_measured[d] = 0;
      stop_figures::stop_edges_max[d] = 0;
      stop_figures::restarts_measured[d] = 0;
      stop_figures::stop_pulse_min_pct[d] = 100.0;
      stop_figures::restart_pulse_min_pct[d] = 100.0;
    end
    stop_figures::fifo_checks = 0;

    read_spans8();
    print_load8("stopreset8");

    start_traffic();
    reg_write(ADDR_IRQ_ENABLE, 32'hF);

    // The core rounds come early, because a core or rec reset allows the loss of every packet not
    // yet started whose span has ended. The spans of the frames after the last of them must not
    // end before it, so that their packets have to arrive.
    wait_slot(CORE1_SLOT);
    stall_request = 1'b1;
    stall_beat = 5;
    while (!stalled && slot < CORE1_SLOT + 300)
      @(posedge core_clk);
    if (!stalled)
      miss($sformatf("stopreset8 core and smp round 1: no packet reached beat 5 by slot %0d", CORE1_SLOT + 300));
    else
      $display("stopreset8 core and smp round 1: channel %0d packet with sequence byte %0d held at beat 5 at slot %0d",
               rx_tid, rx_words[0][15:8], slot);
    core_smp_round(0, 0.5, 0.25, 1'b1, value);

    // the core stop that fills the sample FIFO ends before the span of packet 5 begins
    wait_slot(OVERFLOW_SLOT);
    core_overflow_stop(0.99);

    // core and smp round 2 ends between the span starts of packet 5 (channel 7) and packet 6 (channel 0)
    wait_slot(CORE2_SLOT);
    core_smp_round(1, 0.01, 0.996, 1'b0, boundary_end);
    $display("stopreset8 core and smp round 2: ends at slot %0d, packet 5 on channel %0d begins %0d slots before, packet 6 on channel %0d %0d slots after",
             boundary_end, expected_mem[1 + 14 * 5][2:0], boundary_end - span_first[5],
             expected_mem[1 + 14 * 6][2:0], span_first[6] - boundary_end);
    if (!(span_first[5] <= boundary_end && boundary_end < span_first[6]))
      miss($sformatf("stopreset8: core and smp round 2 ends at slot %0d, not between slots %0d and %0d",
                     boundary_end, span_first[5], span_first[6] - 1));

    wait_slot(REC1_SLOT);
    rec_round(0, 0.5, 1'b0);

    wait_slot(CFG1_SLOT);
    cfg_round(0, 0.02, 4, span_first[11] + 600);
    wait_slot(CFG2_SLOT);
    cfg_round(1, 0.98, 7, span_first[14] + 600);

    wait_slot(REC2_SLOT);
    rec_round(1, 0.01, 1'b1);

    while (!stopreset8_settled() && core_cycles < stream_cycles(STOPRESET8_NS) - 2000)
      @(posedge core_clk);
    check_irq("stopreset8");
    expect_count(ADDR_DROPPED, 0, "stopreset8 end");
    expect_count(ADDR_GAPS, gaps_expected, "stopreset8 end");
    expect_count(ADDR_LOST, lost_expected, "stopreset8 end");

    account_packets8("stopreset8", delivered, cut, lost);

    // LOST counts the packet cut on the port and every packet that the round lost from the stream FIFO
    for (int e = 0; e < events; e++)
      if (event_domain[e] == REC) begin
        value = 0;
        for (int p = 0; p < expected_total; p++)
          if (!packet_whole[p] && !packet_cut[p] && rule_event(p) == e)
            value++;
        $display("stopreset8 rec round %0d: LOST rose by %0d, %0d packets cut and %0d lost under its rule",
                 event_round[e] + 1, lost_delta[e], event_cuts[e], value);
        if (lost_delta[e] != event_cuts[e] + value)
          miss($sformatf("stopreset8 rec round %0d: LOST rose by %0d, but %0d packets were cut and %0d lost under its rule",
                         event_round[e] + 1, lost_delta[e], event_cuts[e], value));
      end

    $display("stopreset8: %0d packets expected, %0d delivered whole and compared with the model, %0d differed, %0d cut, %0d lost",
             expected_total, delivered, differed, cut, lost);

    stops_want[CORE] = 3;
    stops_want[CFG] = 2;
    stops_want[SMP] = 2;
    stops_want[REC] = 2;
    for (int d = 0; d < 4; d++) begin
      int rounds;
      rounds = 0;
      for (int e = 0; e < events; e++)
        if (event_domain[e] == d && event_reset[e])
          rounds++;
      if (rounds != 2)
        miss($sformatf("stopreset8: %s was stopped, reset and restarted %0d times, not twice", name_of(d), rounds));
    end
    report_clocks8(stops_want);

    // pointer checks are made by monitors bound into the FIFOs, in the RTL build with the clock monitors
    if (!$value$plusargs("fifo_monitors=%d", fifo_monitors_expected))
      fifo_monitors_expected = 0;
    fifo_checks_expected = fifo_monitors_expected == 0 ? 0 : 6;
    if (stop_figures::fifo_monitors != fifo_monitors_expected)
      miss($sformatf("stopreset8: %0d FIFO monitors found, %0d expected", stop_figures::fifo_monitors,
                     fifo_monitors_expected));
    if (stop_figures::fifo_monitors == 0)
      $display("stopreset8: the FIFO pointers are not observed in this build");
    else begin
      $display("stopreset8: FIFO pointers at the flush value on both sides in %0d of %0d FIFO flushes",
               stop_figures::fifo_checks, fifo_checks_expected);
      if (stop_figures::fifo_checks != fifo_checks_expected)
        miss($sformatf("stopreset8: %0d FIFO flushes checked, expected %0d", stop_figures::fifo_checks,
                       fifo_checks_expected));
    end

    $display("stopreset8: %0d core cycles", core_cycles);
    if (core_cycles > stream_cycles(STOPRESET8_NS))
      miss($sformatf("stopreset8: %0d core cycles, more than %0d", core_cycles, stream_cycles(STOPRESET8_NS)));
  endtask

  // smp reset alone, twice, under the eight-channel load of stopreset8
  localparam real SMP_ALONE_NS = 4080000.0;
  localparam int SMP_ALONE_HOLD_SLOT = 5500;
  localparam int SMP_ALONE1_SLOT = 7890;
  localparam int SMP_ALONE2_SLOT = 12585;
  localparam int SMP_ALONE_HELD_PACKET = 1;
  localparam int SMP_ALONE_WAITING_PACKET = 2;
  localparam int SMP_ALONE_NEXT_PACKET = 18;

  task automatic read_spans8();
    for (int k = 0; k <= 2 * PACKET_LIMIT; k++)
      span_mem[k] = 32'hFFFFFFFF;
    $readmemh({"tests/cases/", case_name, "/spans.hex"}, span_mem);
    if (span_mem[0] !== expected_total)
      miss($sformatf("%s: spans.hex lists %0d packets, expected.hex %0d", test, span_mem[0], expected_total));
    for (int p = 0; p < expected_total; p++) begin
      span_first[p] = span_mem[1 + 2 * p];
      span_last[p] = span_mem[2 + 2 * p];
    end
    if (expected_total != STOPRESET8_PACKETS || active_channels != 8)
      miss($sformatf("%s: the case must hold %0d packets on 8 channels, not %0d on %0d", test,
                     STOPRESET8_PACKETS, expected_total, active_channels));
  endtask

  // The reset falls and rises at set phases of smp_clk, with no stop, while core, cfg and rec run.
  task automatic smp_reset_phase(input int round, input real fraction);
    int index;
    index = events;
    events++;
    event_domain[index] = SMP;
    event_round[index] = round;
    event_reset[index] = 1'b1;
    event_last_slot[index] = -1;
    lost_delta[index] = 0;

    at_phase(SMP, fraction);
    set_reset(SMP, 1'b0);
    event_offset[index] = $realtime - last_rise[SMP];
    // a sample already on the port is sampled at the next edge, inside the reset
    event_first_slot[index] = sample_valid === 1'b1 ? slot - 1 : slot;
    event_held_slot[index] = event_first_slot[index];
    event_stop_cycle[index] = core_cycles;
    event_held_cycle[index] = -1;
    event_reset_cycle[index] = core_cycles;
    wait_cycles(SMP, 5);
    at_phase(SMP, fraction + 0.34);
    set_reset(SMP, 1'b1);
    event_release_cycle[index] = core_cycles;
    event_restart_cycle[index] = -1;
    event_running_cycle[index] = -1;
    fork
      begin
        repeat (32) @(posedge smp_clk);
        event_last_slot[index] = slot;
      end
    join_none

    $display("%s smp round %0d: reset falls %.2f ns after the smp_clk edge at cycle %0d (slot %0d) and rises at %0d",
             test, round + 1, event_offset[index], event_reset_cycle[index], event_first_slot[index],
             event_release_cycle[index]);
  endtask

  // The core keeps running, so the counters and the packets already past the sample FIFO stay,
  // and the gap that the flush leaves drops lock on every channel.
  task automatic smp_alone_round(input int round, input real fraction, input bit hold_packet, output int end_slot);
    int index;
    int compared_before;
    int decoded_before;
    int decoded_after;
    longint start;
    realtime began;
    $display("%s smp round %0d: status_lock %h at slot %0d", test, round + 1, status_lock, slot);
    read_count(ADDR_DECODED, decoded_before);
    began = $realtime;
    index = events;
    compared_before = compared;
    fork
      smp_reset_phase(round, fraction);
      if (hold_packet) begin
        wait (smp_rst_n === 1'b0);
        wait (smp_rst_n === 1'b1);
        wait_cycles(REC, 10);
        stall_request = 1'b0;
        stalled = 1'b0;
      end
    join
    wait_unlock(4000, $sformatf("%s smp round %0d", test, round + 1));
    if (hold_packet) begin
      start = core_cycles;
      while (compared == compared_before && core_cycles - start < 2000)
        @(posedge core_clk);
      if (compared == compared_before)
        miss($sformatf("%s smp round %0d: the packet held across the smp reset did not finish", test, round + 1));
      else
        $display("%s smp round %0d: the packet held across the smp reset finished at slot %0d", test, round + 1, slot);
    end

    gaps_expected++;
    end_round_group(index, index, began, $sformatf("smp round %0d", round + 1));
    end_slot = event_last_slot[index];
    read_count(ADDR_DECODED, decoded_after);
    $display("%s smp round %0d: DECODED %0d before the reset, %0d after the round", test, round + 1,
             decoded_before, decoded_after);
    if (decoded_after < decoded_before)
      miss($sformatf("%s smp round %0d: DECODED fell from %0d to %0d, an smp reset leaves the core counters",
                     test, round + 1, decoded_before, decoded_after));
  endtask

  task automatic run_smp_reset8();
    int delivered;
    int cut;
    int lost;
    int rounds;
    int end_slot;
    int fifo_monitors_expected;
    int fifo_checks_expected;
    loss_allowed = 1'b1;
    check_cuts = 1'b1;
    ready_mode = 1;
    stall_request = 1'b0;
    stalled = 1'b0;
    events = 0;
    differed = 0;
    gaps_expected = 1;
    lost_expected = 0;
    for (int p = 0; p < PACKET_LIMIT; p++) begin
      packet_whole[p] = 1'b0;
      packet_cut[p] = 1'b0;
    end
    stop_figures::fifo_checks = 0;
    flood = 1'b0;
    stream_hold = 1'b0;
    withholding = 1'b0;
    read_spans8();
    print_load8(test);

    start_traffic();
    reg_write(ADDR_IRQ_ENABLE, 32'hF);

    // Packet 1 is held at beat 5 from soon after its data symbols end until after round 1, and
    // packet 2 is decoded meanwhile and waits behind it. Both spans end before round 1 begins,
    // with every channel locked, so no rule allows the loss of either.
    wait_slot(SMP_ALONE_HOLD_SLOT);
    stall_request = 1'b1;
    stall_beat = 5;
    while (!stalled && slot < SMP_ALONE1_SLOT)
      @(posedge core_clk);
    if (!stalled)
      miss($sformatf("%s smp round 1: no packet reached beat 5 by slot %0d", test, SMP_ALONE1_SLOT));
    else if (rx_tid !== expected_mem[1 + 14 * SMP_ALONE_HELD_PACKET][2:0]
             || rx_words[0][15:8] !== expected_mem[1 + 14 * SMP_ALONE_HELD_PACKET][23:16])
      miss($sformatf("%s smp round 1: the packet at beat 5 is on channel %0d with sequence byte %0d, not packet %0d",
                     test, rx_tid, rx_words[0][15:8], SMP_ALONE_HELD_PACKET));
    else
      $display("%s smp round 1: packet %0d (channel %0d) held at beat 5 from slot %0d", test, SMP_ALONE_HELD_PACKET,
               rx_tid, slot);
    wait_slot(SMP_ALONE1_SLOT);
    if (status_lock !== 8'hFF)
      miss($sformatf("%s smp round 1: status_lock %h at slot %0d, not every channel locked", test, status_lock, slot));
    if (span_last[SMP_ALONE_HELD_PACKET] >= slot || span_last[SMP_ALONE_WAITING_PACKET] >= slot)
      miss($sformatf("%s smp round 1: begins at slot %0d, inside the span of packet %0d or %0d", test, slot,
                     SMP_ALONE_HELD_PACKET, SMP_ALONE_WAITING_PACKET));
    if (packet_whole[SMP_ALONE_WAITING_PACKET])
      miss($sformatf("%s smp round 1: packet %0d passed the held packet", test, SMP_ALONE_WAITING_PACKET));
    smp_alone_round(0, 0.5, 1'b1, end_slot);

    // round 2 ends shortly before the span of packet 18 begins, so that packet must arrive
    wait_slot(SMP_ALONE2_SLOT);
    smp_alone_round(1, 0.73, 1'b0, end_slot);
    $display("%s smp round 2: ends at slot %0d, %0d slots before packet %0d on channel %0d begins", test, end_slot,
             span_first[SMP_ALONE_NEXT_PACKET] - end_slot, SMP_ALONE_NEXT_PACKET,
             expected_mem[1 + 14 * SMP_ALONE_NEXT_PACKET][2:0]);
    if (end_slot >= span_first[SMP_ALONE_NEXT_PACKET])
      miss($sformatf("%s: smp round 2 ends at slot %0d, not before slot %0d", test, end_slot,
                     span_first[SMP_ALONE_NEXT_PACKET]));

    while (!stopreset8_settled() && core_cycles < stream_cycles(SMP_ALONE_NS) - 2000)
      @(posedge core_clk);
    check_irq(test);
    expect_count(ADDR_DROPPED, 0, {test, " end"});
    expect_count(ADDR_GAPS, gaps_expected, {test, " end"});
    expect_count(ADDR_LOST, lost_expected, {test, " end"});

    account_packets8(test, delivered, cut, lost);
    $display("%s: %0d packets expected, %0d delivered whole and compared with the model, %0d differed, %0d cut, %0d lost",
             test, expected_total, delivered, differed, cut, lost);
    rounds = 0;
    for (int e = 0; e < events; e++)
      if (event_domain[e] == SMP && event_reset[e])
        rounds++;
    if (rounds != 2 || events != 2)
      miss($sformatf("%s: %0d smp resets in %0d rounds, expected 2 smp resets alone", test, rounds, events));

    // only the sample FIFO is flushed, on both sides, once in each round
    if (!$value$plusargs("fifo_monitors=%d", fifo_monitors_expected))
      fifo_monitors_expected = 0;
    fifo_checks_expected = fifo_monitors_expected == 0 ? 0 : 2;
    if (stop_figures::fifo_monitors != fifo_monitors_expected)
      miss($sformatf("%s: %0d FIFO monitors found, %0d expected", test, stop_figures::fifo_monitors,
                     fifo_monitors_expected));
    if (stop_figures::fifo_monitors == 0)
      $display("%s: the FIFO pointers are not observed in this build", test);
    else begin
      $display("%s: FIFO pointers at the flush value on both sides in %0d of %0d FIFO flushes", test,
               stop_figures::fifo_checks, fifo_checks_expected);
      if (stop_figures::fifo_checks != fifo_checks_expected)
        miss($sformatf("%s: %0d FIFO flushes checked, expected %0d", test, stop_figures::fifo_checks,
                       fifo_checks_expected));
    end

    $display("%s: %0d core cycles", test, core_cycles);
    if (core_cycles > stream_cycles(SMP_ALONE_NS))
      miss($sformatf("%s: %0d core cycles, more than %0d", test, core_cycles, stream_cycles(SMP_ALONE_NS)));
  endtask

  // sample port after a stop and restart
  localparam int RULE_EDGE = 12;

  // An smp_clk edge is at a core phase when it falls between the phase and the phase plus
  // PHASE_WINDOW_NS after a core_clk edge. From one smp_clk edge to the next the phase moves by
  // the slip, the part of smp_clk's period above a whole number of core_clk periods: 2.006 ns at
  // 12 ns, so that one edge in six is in the window, but 6 ps at 10 ns, where a phase can take
  // 1,700 edges to come. Where the slip does not bring every phase within PHASE_EDGES edges, the
  // bench stops smp_clk at its source while smp is held and starts it again with an edge inside
  // the window.
  localparam real PHASE_WINDOW_NS = 2.006;
  localparam real PHASE_START_NS = 0.1;
  localparam real PHASE_STEP_NS = 0.4;
  localparam int  PHASE_EDGES = 8;

  // successive restarts start at 0.1, 0.5, 0.9 and 1.3 ns into the window, as the slip spreads
  // them over it at 12 ns; a core probe adds up to 0.5 ns of slip before its restart
  int phase_restarts = 0;

  function automatic real phase_start_ns();
    return PHASE_START_NS + PHASE_STEP_NS * (phase_restarts % 4);
  endfunction

  function automatic real smp_slip_ns();
    return period_of(SMP) - period_ns * $floor(period_of(SMP) / period_ns);
  endfunction

  // the window is the slip at 12 ns, so the two are compared to within 1 ps
  function automatic bit slip_gives_phase();
    return smp_slip_ns() < PHASE_WINDOW_NS + 0.001 && smp_slip_ns() * PHASE_EDGES >= period_ns;
  endfunction

  // Called while smp_stop_ack is high, as the specification requires before the source stops.
  // The source stops after its next low phase and starts again with a rising edge at the phase
  // after a core_clk edge that is at least one smp_clk period away.
  task automatic restart_smp_source(input real core_phase);
    realtime start_at;
    if (smp_stop_ack !== 1'b1)
      miss($sformatf("%s: smp_clk stopped at its source with smp_stop_ack low", test));
    smp_source_stop = 1'b1;
    wait (smp_source_stopped);
    start_at = last_rise[CORE] + core_phase;
    while (start_at < $realtime + period_of(SMP))
      start_at += period_ns;
    smp_restart_at = start_at;
    smp_source_stop = 1'b0;
    $display("%s: smp_clk stopped at its source at %.3f ns, to start again at %.3f ns", test, $realtime, start_at);
  endtask

  // A retune: smp_stop_req rises, the source stops once smp_stop_ack is high and starts again at
  // the phase, and the request falls. The first sample after it carries the gap flag, so one
  // sample is taken before the probe counts GAPS, at an edge past the rule's.
  task automatic retune_smp(input real core_phase);
    int gaps_before;
    int gaps_after;
    read_count(ADDR_GAPS, gaps_before);
    async_step();
    smp_stop_req = 1'b1;
    wait_ack(SMP, 1'b1);
    restart_smp_source(core_phase);
    wait_cycles(SMP, 4);
    async_step();
    smp_stop_req = 1'b0;
    wait_ack(SMP, 1'b0);
    repeat (2 * RULE_EDGE) @(posedge smp_clk);
    present_one("after a retune");
    repeat (24) @(posedge smp_clk);
    read_count(ADDR_GAPS, gaps_after);
    if (gaps_after != gaps_before + 1)
      miss($sformatf("%s: GAPS went from %0d to %0d across a retune, expected one more", test, gaps_before,
                     gaps_after));
  endtask

  // The first smp_clk edge at the core phase, within PHASE_EDGES edges; none is a miss.
  task automatic wait_core_phase(input real phase);
    realtime offset;
    int      edges;
    edges = 0;
    do begin
      @(posedge smp_clk);
      offset = $realtime - last_rise[CORE];
      edges++;
    end while ((offset < phase || offset >= phase + PHASE_WINDOW_NS) && edges < PHASE_EDGES);
    if (offset < phase || offset >= phase + PHASE_WINDOW_NS)
      miss($sformatf("%s: no smp_clk edge at core phase %.1f ns in %0d edges, the last %.3f ns after a core_clk edge",
                     test, phase, PHASE_EDGES, offset));
  endtask

  // called at an smp_clk edge; the sample is sampled at the next one
  task automatic present_one(input string text);
    int presented_before;
    presented_before = presented;
    withholding = 1'b0;
    stream_hold = 1'b0;
    present_now = 1'b1;
    @(posedge smp_clk);
    stream_hold = 1'b1;
    withholding = 1'b1;
    if (presented != presented_before + 1 || sample_valid !== 1'b1)
      miss($sformatf("%s: no sample on the port %s", test, text));
  endtask

  // One stop, with a reset while held if with_reset. The request falls half an smp_clk period
  // after an edge at core_phase, and one sample is sampled at take_edge after the acknowledge
  // falls. The sample carries the gap flag of the stop, of the reset or of the samples dropped at
  // a full FIFO, so GAPS rises only if it is taken.
  task automatic restart_probe(input int domain, input bit with_reset, input real core_phase, input int take_edge,
                               output bit taken);
    int gaps_before;
    int gaps_after;
    // smp runs through a core probe, so it is retuned to the phase before the core stop
    if (domain == CORE && !slip_gives_phase()) begin
      retune_smp(core_phase + phase_start_ns());
      phase_restarts++;
    end
    read_count(ADDR_GAPS, gaps_before);
    if (domain == CORE && with_reset)
      gaps_before = 0;

    async_step();
    set_stop(domain, 1'b1);
    wait_ack(domain, 1'b1);
    // a core stop alone shows at the port only once the sample FIFO overflows
    if (domain == CORE && !with_reset) begin
      flood = 1'b1;
      repeat (20) @(posedge smp_clk);
      flood = 1'b0;
    end
    wait_cycles(domain, 4);
    if (with_reset) begin
      async_step();
      set_reset(domain, 1'b0);
      wait_cycles(domain, 6);
      async_step();
      set_reset(domain, 1'b1);
      wait_cycles(domain, 4);
    end

    // smp is held in an smp probe, so its source restarts at the phase
    if (domain == SMP && !slip_gives_phase()) begin
      restart_smp_source(core_phase + phase_start_ns());
      phase_restarts++;
    end
    wait_core_phase(core_phase);
    #(0.5 * period_of(SMP));
    set_stop(domain, 1'b0);
    // An acknowledge that never falls leaves the run to the watchdog. An smp_stop_ack that falls
    // with an smp_clk edge falls after it, so the edges counted here all follow the fall.
    if (domain == CORE)
      @(negedge core_stop_ack);
    else
      @(negedge smp_stop_ack);
    repeat (take_edge - 1) @(posedge smp_clk);
    present_one($sformatf("at smp_clk edge %0d after %s_stop_ack fell", take_edge, name_of(domain)));

    // a full FIFO takes about 64 smp_clk cycles to drain
    repeat (domain == CORE && !with_reset ? 100 : 24) @(posedge smp_clk);
    read_count(ADDR_GAPS, gaps_after);
    taken = gaps_after == gaps_before + 1;
    if (!taken && gaps_after != gaps_before)
      miss($sformatf("%s: GAPS went from %0d to %0d across one restart", test, gaps_before, gaps_after));
  endtask

  // The rule's edge first, then earlier edges until a sample is dropped, which gives the margin.
  // A dropped sample leaves its gap pending, so one more sample is taken before the next stop.
  task automatic restart_edges(input int domain, input bit with_reset, input real core_phase);
    bit    taken;
    int    first_taken;
    int    dropped_at;
    string kind;
    if (with_reset)
      kind = $sformatf("%s stop with a reset while held", name_of(domain));
    else if (domain == CORE)
      kind = "core stop with the sample FIFO overfilled";
    else
      kind = "smp stop";
    first_taken = 0;
    dropped_at = 0;
    for (int take_edge = RULE_EDGE; take_edge >= 2 && dropped_at == 0; take_edge--) begin
      restart_probe(domain, with_reset, core_phase, take_edge, taken);
      if (taken)
        first_taken = take_edge;
      else begin
        dropped_at = take_edge;
        if (take_edge == RULE_EDGE)
          miss($sformatf("%s: %s, restarted at core phase %.1f ns: the sample at smp_clk edge %0d after %s_stop_ack fell was dropped",
                         test, kind, core_phase, take_edge, name_of(domain)));
        @(posedge smp_clk);
        present_one("to clear the pending gap");
        repeat (100) @(posedge smp_clk);
      end
    end
    if (dropped_at == 0)
      $display("%s: %s, restarted at core phase %.1f ns: samples taken from edge %0d after %s_stop_ack fell, every edge tried",
               test, kind, core_phase, first_taken, name_of(domain));
    else if (first_taken > 0)
      $display("%s: %s, restarted at core phase %.1f ns: samples taken from edge %0d after %s_stop_ack fell, dropped at edge %0d, rule edge %0d",
               test, kind, core_phase, first_taken, name_of(domain), dropped_at, RULE_EDGE);
    else
      $display("%s: %s, restarted at core phase %.1f ns: the sample at edge %0d after %s_stop_ack fell was dropped",
               test, kind, core_phase, dropped_at, name_of(domain));
  endtask

  task automatic run_restart_edge();
    loss_allowed = 1'b1;
    ready_mode = 0;
    flood = 1'b0;
    stream_hold = 1'b0;
    withholding = 1'b0;
    start_traffic();
    wait_slot(8);
    withhold_stream();

    // Of six core phases 2 ns apart, the first and the second timing of each kind gave the
    // latest and the earliest first sample taken; the smp stops took theirs at one edge for all.
    restart_edges(SMP, 1'b0, 0.0);
    restart_edges(SMP, 1'b0, 6.0);
    restart_edges(SMP, 1'b1, 0.0);
    restart_edges(SMP, 1'b1, 6.0);
    restart_edges(CORE, 1'b0, 2.0);
    restart_edges(CORE, 1'b0, 4.0);
    restart_edges(CORE, 1'b1, 0.0);
    restart_edges(CORE, 1'b1, 8.0);
    if (phase_restarts > 0)
      $display("%s: smp_clk restarted at its source %0d times to reach a phase", test, phase_restarts);
    check_irq(test);
  endtask

  // rec resets at the eight-channel load of stopreset8, each with LOST checked exactly
  localparam real REC_LOST_NS = 4080000.0;
  localparam int REC_LOST_RESETS = 11;
  localparam int REC_LOST_SETTLE = 600;
  localparam real REC_LOST_QUIET_NS = 240.0;
  // phase A is early in the core_clk cycle and phase B late, 1.5 ns from either edge: 10.5 ns
  // after the edge at 12 ns and 8.5 ns at 10 ns
  localparam real PHASE_A_NS = 1.5;
  localparam real PHASE_B_BEFORE_NS = 1.5;
  localparam int  REC_EDGE_TRIES = 8;

  localparam int WHOLE_BEHIND = 0;
  localparam int WHOLE_IDLE = 1;
  localparam int COPY_BEHIND = 2;
  localparam int EARLY_CUT = 3;
  localparam int LAST_BEAT = 4;
  localparam int TWO_BEHIND = 5;

  // packets started and finished on the port
  int      lasts_taken = 0;
  int      packets_started = 0;
  bit      port_busy = 1'b0;
  longint  started_cycle = 0;
  realtime beat_taken_at = 0.0;

  always @(posedge rec_clk) begin
    if (rec_rst_n !== 1'b1)
      port_busy = 1'b0;
    else if (m_axis_tvalid === 1'b1) begin
      if (!port_busy) begin
        packets_started++;
        started_cycle = core_cycles;
        port_busy = 1'b1;
      end
      if (m_axis_tready === 1'b1) begin
        beat_taken_at = $realtime;
        if (m_axis_tlast === 1'b1) begin
          lasts_taken++;
          port_busy = 1'b0;
        end
      end
    end
  end

  int     decoded_seen = 0;
  longint decoded_seen_cycle = 0;
  longint decoded_rise_earliest = 0;
  longint decoded_read_start = 0;

  // A rise is seen at the end of the read that returns it, and happened after the start of the
  // read before, so the two bound it from either side.
  task automatic read_decoded(output int value);
    longint start;
    start = core_cycles;
    read_count(ADDR_DECODED, value);
    if (value != decoded_seen) begin
      decoded_seen = value;
      decoded_seen_cycle = core_cycles;
      decoded_rise_earliest = decoded_read_start;
    end
    decoded_read_start = start;
  endtask

  task automatic wait_decoded(input int above, input int limit_cycles, output bit seen);
    int value;
    longint start;
    start = core_cycles;
    read_decoded(value);
    while (value <= above && core_cycles - start < limit_cycles)
      read_decoded(value);
    seen = value > above;
  endtask

  function automatic int find_packet(input logic [2:0] chan, input logic [7:0] sequence_low);
    for (int k = next_packet[chan]; k < channel_expected[chan] && k < CHANNEL_PACKET_LIMIT; k++)
      if (expected_mem[1 + 14 * channel_packets[chan][k]][23:16] == sequence_low)
        return channel_packets[chan][k];
    return -1;
  endfunction

  string   scenario_name [6];
  int      resets_done = 0;
  int      cuts_total = 0;
  int      flushed_total = 0;
  int      latency_max = 0;
  int      latency_count = 0;
  real     quiet_min_ns = 0.0;
  real     edge_min_ns = 0.0;
  longint  settle_min = 0;
  int      cut_reset [PACKET_LIMIT];
  int      cut_beats [PACKET_LIMIT];
  int      resets_exact = 0;

  function automatic bit scenario_reached(input int kind, input bit on_port, input int port_beat, input int waiting,
                                          input bit stopped);
    case (kind)
      WHOLE_BEHIND: return on_port && port_beat >= 10 && waiting == 1 && !stopped;
      WHOLE_IDLE: return !on_port && waiting == 1 && stopped;
      COPY_BEHIND: return on_port && port_beat <= 9 && waiting == 1 && !stopped;
      EARLY_CUT: return on_port && port_beat <= 4 && waiting == 0 && !stopped;
      LAST_BEAT: return on_port && port_beat == 13 && waiting == 0 && !stopped;
      default: return on_port && port_beat >= 10 && waiting == 2 && !stopped;
    endcase
  endfunction

  // The fall is placed phase_ns after a core_clk edge and at least 1 ns from a rec_clk edge. LOST
  // is read from the 10th core_clk edge after it, and again once the rec side runs.
  task automatic rec_lost_reset(input int kind, input string phase, input real phase_ns);
    int     index;
    int     lost_before;
    int     lost_read;
    int     lost_later;
    int     decoded_before;
    int     decoded_after;
    int     taken;
    int     lasts;
    int     port_beat;
    int     waiting;
    int     expected;
    int     packet;
    bit     on_port;
    bit     presented;
    bit     stopped;
    real    core_offset;
    real    rec_offset;
    real    quiet_ns;
    longint settle;
    longint fall_cycle;
    int     fall_slot;
    string  port;
    index = resets_done;
    resets_done++;

    read_count(ADDR_LOST, lost_before);
    read_decoded(decoded_before);
    for (int tries = 0; tries < REC_EDGE_TRIES; tries++) begin
      @(posedge core_clk);
      #(phase_ns);
      rec_offset = $realtime - last_rise[REC];
      if (rec_offset >= 1.0 && period_of(REC) - rec_offset >= 1.0)
        break;
    end
    core_offset = $realtime - last_rise[CORE];
    if (rec_offset < 1.0 || period_of(REC) - rec_offset < 1.0)
      miss($sformatf("rec_lost reset %0d: no core_clk cycle in %0d gave phase %s at least 1 ns from a rec_clk edge",
                     index + 1, REC_EDGE_TRIES, phase));

    presented = m_axis_tvalid === 1'b1;
    taken = rx_beat;
    port_beat = presented ? taken + 1 : taken;
    on_port = presented || taken > 0;
    stopped = rec_stop_ack === 1'b1;
    lasts = lasts_taken;
    quiet_ns = $realtime - beat_taken_at;
    settle = core_cycles - decoded_seen_cycle;
    packet = -1;
    if (taken > 0)
      packet = find_packet(rx_tid, rx_words[0][15:8]);
    else if (presented)
      packet = find_packet(m_axis_tid, m_axis_tdata[15:8]);
    rec_rst_n = 1'b0;
    fall_cycle = core_cycles;
    fall_slot = slot;
    stall_request = 1'b0;
    stalled = 1'b0;

    // a beat presented and none taken is a cut of its own, which score_cut does not see
    if (on_port && packet < 0)
      miss($sformatf("rec_lost reset %0d: the packet on the port matches no expected packet", index + 1));
    else if (on_port) begin
      cut_reset[packet] = index;
      cut_beats[packet] = taken;
      if (taken == 0) begin
        packet_cut[packet] = 1'b1;
        if (m_axis_tdata !== expected_mem[2 + 14 * packet])
          miss($sformatf("rec_lost reset %0d: presented beat %h, expected %h", index + 1, m_axis_tdata,
                         expected_mem[2 + 14 * packet]));
      end
    end

    fork
      begin
        wait_cycles(REC, 6);
        at_phase(REC, 0.5);
        rec_rst_n = 1'b1;
      end
      begin
        wait_core(10);
        read_count(ADDR_LOST, lost_read);
        read_decoded(decoded_after);
      end
    join
    wait_cycles(REC, 40);
    read_count(ADDR_LOST, lost_later);

    cuts_total += on_port;
    waiting = decoded_before - lasts - cuts_total - flushed_total;
    flushed_total += waiting;
    expected = on_port + waiting;
    resets_exact += (lost_read - lost_before == expected);
    if (index == 0 || quiet_ns < quiet_min_ns)
      quiet_min_ns = quiet_ns;
    if (index == 0 || rec_offset < edge_min_ns)
      edge_min_ns = rec_offset;
    if (period_of(REC) - rec_offset < edge_min_ns)
      edge_min_ns = period_of(REC) - rec_offset;
    if (index == 0 || settle < settle_min)
      settle_min = settle;

    if (!presented && taken == 0)
      port = "idle";
    else if (presented)
      port = $sformatf("beat %0d presented, %0d taken", port_beat, taken);
    else
      port = $sformatf("%0d beats taken, none presented", taken);
    $display("rec_lost reset %0d: %s, phase %s (%.2f ns after core_clk, %.2f ns after rec_clk), port %s, rec %s, DECODED %0d, waiting %0d, LOST expected %0d read %0d",
             index + 1, scenario_name[kind], phase, core_offset, rec_offset, port, stopped ? "stopped" : "running",
             decoded_before, waiting, expected, lost_read - lost_before);
    $display("rec_lost reset %0d: cycle %0d, slot %0d, room for %0d words behind the port, latest beat taken %.0f ns and DECODED last seen rising %0d cycles before the fall",
             index + 1, fall_cycle, fall_slot, on_port ? 3 + port_beat : 16, quiet_ns, settle);

    if (lost_read - lost_before != expected)
      miss($sformatf("rec_lost reset %0d (%s, phase %s): LOST rose by %0d, expected %0d", index + 1,
                     scenario_name[kind], phase, lost_read - lost_before, expected));
    if (lost_later != lost_read)
      miss($sformatf("rec_lost reset %0d: LOST read %0d, then %0d once the rec side ran", index + 1, lost_read,
                     lost_later));
    if (decoded_after != decoded_before)
      miss($sformatf("rec_lost reset %0d: DECODED went from %0d to %0d across the fall", index + 1, decoded_before,
                     decoded_after));
    if (waiting < 0)
      miss($sformatf("rec_lost reset %0d: DECODED %0d is below the %0d packets seen or lost", index + 1,
                     decoded_before, lasts + cuts_total + flushed_total - waiting));
    if (!scenario_reached(kind, on_port, port_beat, waiting, stopped))
      miss($sformatf("rec_lost reset %0d: not the case %s (port %s, waiting %0d, rec %s)", index + 1,
                     scenario_name[kind], port, waiting, stopped ? "stopped" : "running"));
    if (quiet_ns < REC_LOST_QUIET_NS || settle < REC_LOST_SETTLE)
      miss($sformatf("rec_lost reset %0d: latest beat taken %.0f ns and DECODED risen %0d cycles before the fall, closer than %.0f ns or %0d cycles",
                     index + 1, quiet_ns, settle, REC_LOST_QUIET_NS, REC_LOST_SETTLE));
  endtask

  // The next packet is held with beat stall_at + 1 presented, and the reset waits until the
  // given number of packets has been decoded behind it.
  task automatic rec_lost_stalled(input int kind, input int stall_at, input int behind, input string phase,
                                  input real phase_ns);
    int decoded;
    bit seen;
    longint start;
    stall_request = 1'b1;
    stall_beat = stall_at;
    start = core_cycles;
    while (!stalled && core_cycles - start < stream_cycles(1200000.0))
      @(posedge core_clk);
    if (!stalled)
      miss($sformatf("rec_lost %s: no packet reached beat %0d in %0d cycles", scenario_name[kind], stall_at + 1,
                     stream_cycles(1200000.0)));
    read_decoded(decoded);
    if (behind > 0) begin
      wait_decoded(decoded + behind - 1, stream_cycles(720000.0), seen);
      if (!seen)
        miss($sformatf("rec_lost %s: %0d packets not decoded behind the held one in %0d cycles", scenario_name[kind],
                       behind, stream_cycles(720000.0)));
    end
    wait_core(REC_LOST_SETTLE);
    rec_lost_reset(kind, phase, phase_ns);
  endtask

  // rec is stopped with the port idle, and reset while held once the next packet is decoded
  task automatic rec_lost_stopped(input string phase, input real phase_ns);
    int decoded;
    bit seen;
    at_phase(REC, 0.3);
    rec_stop_req = 1'b1;
    wait_ack(REC, 1'b1);
    read_decoded(decoded);
    wait_decoded(decoded, stream_cycles(720000.0), seen);
    if (!seen)
      miss("rec_lost: no packet decoded while rec was stopped");
    wait_core(REC_LOST_SETTLE);
    rec_lost_reset(WHOLE_IDLE, phase, phase_ns);
    wait_cycles(REC, 20);
    at_phase(REC, 0.5);
    rec_stop_req = 1'b0;
    wait_ack(REC, 1'b0);
  endtask

  // Packets decoded with the port idle give the time from the rise of DECODED to the first beat,
  // which bounds the copy into the stream FIFO, because only a whole packet is presented.
  task automatic rec_lost_deliver(input int count);
    for (int n = 0; n < count; n++) begin
      int decoded;
      int started;
      int compared_before;
      int latency;
      bit idle;
      bit seen;
      longint start;
      started = packets_started;
      compared_before = compared;
      read_decoded(decoded);
      wait_decoded(decoded, stream_cycles(720000.0), seen);
      idle = !port_busy && m_axis_tvalid !== 1'b1;
      start = core_cycles;
      while (packets_started == started && core_cycles - start < 4000)
        @(posedge core_clk);
      latency = started_cycle - decoded_rise_earliest;
      if (!seen || packets_started == started)
        miss("rec_lost: a packet to be delivered was not decoded and presented");
      else if (idle) begin
        latency_count++;
        if (latency > latency_max)
          latency_max = latency;
      end
      while (compared == compared_before && core_cycles - start < 4000)
        @(posedge core_clk);
    end
  endtask

  task automatic run_rec_lost();
    int delivered;
    int cut;
    int flushed;
    int decoded;
    int lost;
    real phase_b_ns;
    scenario_name[WHOLE_BEHIND] = "whole packet behind the port";
    scenario_name[WHOLE_IDLE] = "whole packet waiting, port idle";
    scenario_name[COPY_BEHIND] = "copy in progress behind the port";
    scenario_name[EARLY_CUT] = "cut at an early beat";
    scenario_name[LAST_BEAT] = "last beat presented";
    scenario_name[TWO_BEHIND] = "whole packet and a copy behind the port";
    loss_allowed = 1'b1;
    check_cuts = 1'b1;
    ready_mode = 1;
    stall_request = 1'b0;
    stalled = 1'b0;
    differed = 0;
    resets_done = 0;
    resets_exact = 0;
    cuts_total = 0;
    flushed_total = 0;
    lasts_taken = 0;
    packets_started = 0;
    decoded_seen = 0;
    decoded_seen_cycle = 0;
    for (int p = 0; p < PACKET_LIMIT; p++) begin
      packet_whole[p] = 1'b0;
      packet_cut[p] = 1'b0;
      cut_reset[p] = -1;
    end
    read_spans8();
    print_load8(test);
    $display("%s: every reset falls at least %0d core cycles after the rise of DECODED and %.0f ns after the latest beat taken",
             test, REC_LOST_SETTLE, REC_LOST_QUIET_NS);

    start_traffic();
    reg_write(ADDR_IRQ_ENABLE, 32'hF);

    // In the order of decoding, packets 1 to 7 go to the resets at phase A and packets 9 to 19 but
    // 14 to those at phase B. Packets 8, 14 and 20 are delivered.
    rec_lost_stalled(WHOLE_BEHIND, 10, 1, "A", PHASE_A_NS);
    rec_lost_stopped("A", PHASE_A_NS);
    rec_lost_stalled(LAST_BEAT, 12, 0, "A", PHASE_A_NS);
    rec_lost_stalled(EARLY_CUT, 2, 0, "A", PHASE_A_NS);
    rec_lost_stalled(COPY_BEHIND, 0, 1, "A", PHASE_A_NS);
    rec_lost_deliver(1);
    phase_b_ns = period_ns - PHASE_B_BEFORE_NS;
    rec_lost_stalled(EARLY_CUT, 1, 0, "B", phase_b_ns);
    rec_lost_stalled(WHOLE_BEHIND, 12, 1, "B", phase_b_ns);
    rec_lost_stalled(COPY_BEHIND, 4, 1, "B", phase_b_ns);
    rec_lost_deliver(1);
    rec_lost_stopped("B", phase_b_ns);
    rec_lost_stalled(LAST_BEAT, 12, 0, "B", phase_b_ns);

    // the most that one reset can lose: the last beat on the port, a whole packet and a copy
    rec_lost_stalled(TWO_BEHIND, 12, 2, "B", phase_b_ns);
    rec_lost_deliver(1);

    // the output is idle once every packet is delivered, cut or lost in a flush
    while (compared + cuts_total + flushed_total < expected_total && core_cycles < stream_cycles(REC_LOST_NS) - 2000)
      @(posedge core_clk);
    wait_cycles(REC, 100);
    check_irq(test);
    read_decoded(decoded);
    read_count(ADDR_LOST, lost);
    expect_count(ADDR_DROPPED, 0, {test, " end"});
    expect_count(ADDR_GAPS, 1, {test, " end"});

    delivered = 0;
    cut = 0;
    flushed = 0;
    for (int c = 0; c < 8; c++) begin
      int chan_delivered;
      int chan_cut;
      int chan_flushed;
      chan_delivered = 0;
      chan_cut = 0;
      chan_flushed = 0;
      for (int k = 0; k < channel_expected[c] && k < CHANNEL_PACKET_LIMIT; k++) begin
        int p;
        p = channel_packets[c][k];
        if (packet_whole[p]) begin
          chan_delivered++;
          $display("%s channel %0d packet %0d: delivered and equal", test, c, k);
        end
        else if (packet_cut[p]) begin
          chan_cut++;
          if (cut_reset[p] < 0)
            miss($sformatf("%s: channel %0d packet %0d was cut outside the resets of the run", test, c, k));
          else if (cut_beats[p] == 0)
            $display("%s channel %0d packet %0d: cut by reset %0d with its first beat presented and none taken, beat equal",
                     test, c, k, cut_reset[p] + 1);
          else
            $display("%s channel %0d packet %0d: cut by reset %0d after %0d beats, taken beats equal", test, c, k,
                     cut_reset[p] + 1, cut_beats[p]);
        end
        else begin
          chan_flushed++;
          $display("%s channel %0d packet %0d: never presented, lost in a flush of the stream FIFO", test, c, k);
        end
      end
      $display("%s channel %0d: %0d packets, %0d delivered, %0d cut, %0d lost in a flush", test, c,
               channel_expected[c], chan_delivered, chan_cut, chan_flushed);
      delivered += chan_delivered;
      cut += chan_cut;
      flushed += chan_flushed;
    end

    $display("%s: %0d packets expected, %0d delivered whole and compared with the model, %0d differed, %0d cut, %0d lost in a flush",
             test, expected_total, delivered, differed, cut, flushed);
    $display("%s: DECODED %0d, LOST %0d, delivered whole %0d", test, decoded, lost, delivered);
    if (decoded != counter_mem[0])
      miss($sformatf("%s: DECODED reads %0d, the case has %0d codewords", test, decoded, counter_mem[0]));
    if (decoded != delivered + lost)
      miss($sformatf("%s: DECODED %0d is not the %0d packets delivered whole plus LOST %0d", test, decoded,
                     delivered, lost));
    if (cut != cuts_total || flushed != flushed_total)
      miss($sformatf("%s: %0d packets cut and %0d never presented, the resets account for %0d and %0d", test, cut,
                     flushed, cuts_total, flushed_total));
    $display("%s: LOST rose as expected at %0d of %0d resets", test, resets_exact, resets_done);
    if (resets_done != REC_LOST_RESETS)
      miss($sformatf("%s: %0d resets, expected %0d", test, resets_done, REC_LOST_RESETS));

    // the time from DECODED to the first beat bounds the copy that the resets wait for
    $display("%s: DECODED to the first beat in at most %0d core cycles over %0d packets decoded with the port idle; the resets wait %0d, at least %0d",
             test, latency_max, latency_count, REC_LOST_SETTLE, settle_min);
    if (latency_count == 0 || 2 * latency_max > settle_min)
      miss($sformatf("%s: a copy may take %0d cycles, more than half the %0d that a reset waited", test, latency_max,
                     settle_min));
    $display("%s: every fall %.0f ns or more after the latest beat taken and %.2f ns or more from a rec_clk edge", test,
             quiet_min_ns, edge_min_ns);

    $display("%s: %0d core cycles", test, core_cycles);
    if (core_cycles > stream_cycles(REC_LOST_NS))
      miss($sformatf("%s: %0d core cycles, more than %0d", test, core_cycles, stream_cycles(REC_LOST_NS)));
  endtask

  // a channel followed by noise or silence after its closing S2 must lose lock and give nothing more
  localparam real TAIL_QUIET_NS = 50000.0;

  task automatic run_tail(input logic [31:0] irq_enable);
    logic [31:0] value;
    ready_mode = 1;
    reg_write(ADDR_IRQ_ENABLE, irq_enable);
    start_traffic();
    expect_config();
    wait_all_packets(stream_cycles(2400000.0), test);
    wait_slot(sample_slots);

    // the tail is long enough for the lock to fall inside it
    wait_cycles(SMP, 8);
    if (status_lock[first_channel] !== 1'b0)
      miss($sformatf("%s: lock of channel %0d still set at the end of the tail", test, first_channel));
    check_lock_register(test);

    // a codeword made of the tail would be decoded within this time
    wait_core(stream_cycles(TAIL_QUIET_NS));
    check_clean_counters(test);
    reg_read(ADDR_EVENTS, value);
    if (value[1] !== 1'b0 || value[3] !== 1'b0)
      miss($sformatf("%s: EVENTS %h after the tail", test, value));
    check_irq(test);

    // the lock change and the gap are expected, and once they are cleared irq must be low
    reg_write(ADDR_EVENTS, 32'h5);
    reg_read(ADDR_EVENTS, value);
    check_irq(test);
    if (irq !== 1'b0)
      miss($sformatf("%s: irq is high with IRQ_ENABLE %h and EVENTS %h", test, irq_enable, value));
  endtask

  // CHCFG written with enable 0 during a frame; the frame keeps its configuration to its end
  localparam int DISABLE_CHANNEL = 2;

  function automatic logic [31:0] configured_value(input int chan);
    logic [31:0] value;
    value = CHCFG_RESET;
    for (int k = 0; k < config_writes; k++)
      if (config_mem[1 + 2 * k][11:0] == ADDR_CHCFG + 12'(4 * chan))
        value = config_mem[2 + 2 * k];
    return value;
  endfunction

  task automatic disable_in_frame(input int frame, input int sample);
    logic [31:0] enabled;
    int next_s2;
    int edges;
    string text;
    enabled = configured_value(DISABLE_CHANNEL);
    text = $sformatf("disable at sample %0d of frame %0d", sample, frame);
    next_s2 = (frame + 1) * frame_slots + 75;
    wait_channel_lock(DISABLE_CHANNEL, 1'b1, stream_cycles(200.0 * 2 * frame_slots), text);
    wait_slot(frame * frame_slots + sample);
    if (status_lock[DISABLE_CHANNEL] !== 1'b1)
      miss($sformatf("%s: channel %0d not locked at slot %0d", text, DISABLE_CHANNEL, slot));
    reg_write(ADDR_CHCFG + 12'(4 * DISABLE_CHANNEL), enabled & ~32'h1);

    // lock holds to the next S2 and is low a symbol after it starts
    while (slot < next_s2 - 4 && status_lock[DISABLE_CHANNEL] === 1'b1)
      @(posedge smp_clk);
    if (slot < next_s2 - 4)
      miss($sformatf("%s: lock of channel %0d fell at slot %0d, before the S2 at slot %0d", text,
                     DISABLE_CHANNEL, slot, next_s2));
    edges = 4 * (next_s2 + 150 - slot);
    while (edges > 0 && status_lock[DISABLE_CHANNEL] === 1'b1) begin
      @(posedge smp_clk);
      edges--;
    end
    if (status_lock[DISABLE_CHANNEL] !== 1'b0)
      miss($sformatf("%s: lock of channel %0d still set 150 samples after the start of its next S2", text,
                     DISABLE_CHANNEL));
    else
      $display("%s: %s, lock of channel %0d low at slot %0d, next S2 from slot %0d", test, text, DISABLE_CHANNEL,
               slot, next_s2);
  endtask

  // no lock while disabled, then enabled again in the data of the frame that it missed
  task automatic enable_after(input int frame);
    string text;
    text = $sformatf("enable in frame %0d", frame);
    wait_slot(frame * frame_slots + 400);
    if (status_lock[DISABLE_CHANNEL] !== 1'b0)
      miss($sformatf("%s: channel %0d locked while disabled", text, DISABLE_CHANNEL));
    check_lock_register(text);
    reg_write(ADDR_CHCFG + 12'(4 * DISABLE_CHANNEL), configured_value(DISABLE_CHANNEL));
  endtask

  task automatic run_disable();
    ready_mode = 1;
    reg_write(ADDR_IRQ_ENABLE, 32'hF);
    start_traffic();
    expect_config();
    disable_in_frame(0, 160);
    enable_after(1);
    disable_in_frame(2, 800);
    enable_after(3);
    disable_in_frame(4, 1200);
    wait_all_packets(stream_cycles(2400000.0), test);
    if (status_lock[DISABLE_CHANNEL] !== 1'b0)
      miss($sformatf("%s: channel %0d locked while disabled", test, DISABLE_CHANNEL));
    check_clean_counters(test);
    check_irq(test);
  endtask

  // LOCK, EVENTS, IRQ_STATUS and the counters read zero while the core domain is in reset
  task automatic expect_core_zero(input string text);
    logic [11:0] addresses [9];
    logic [31:0] value;
    logic [1:0]  resp;
    addresses = '{ADDR_LOCK, ADDR_EVENTS, ADDR_IRQ_STATUS, ADDR_DECODED, ADDR_CORRECTED, ADDR_FAILED,
                  ADDR_DROPPED, ADDR_LOST, ADDR_GAPS};
    foreach (addresses[k]) begin
      reg_read_resp(addresses[k], value, resp);
      if (resp !== 2'b00 || value !== 32'h0)
        miss($sformatf("%s: register %h reads %h with response %b, expected zero", text, addresses[k], value, resp));
    end
  endtask

  task automatic run_reset_reads();
    loss_allowed = 1'b1;
    ready_mode = 1;
    reg_write(ADDR_IRQ_ENABLE, 32'hF);
    start_traffic();
    wait_packets(1, stream_cycles(2400000.0), test);
    reg_expect(ADDR_LOCK, 32'(1) << first_channel, 32'hFF, "before the core reset");
    reg_expect(ADDR_EVENTS, 32'h5, 32'hF, "before the core reset");
    expect_count(ADDR_DECODED, 1, "before the core reset");
    expect_count(ADDR_GAPS, 1, "before the core reset");

    // reset asserted while core_clk is stopped, read 1 us later
    stop_domain(CORE);
    async_step();
    core_rst_n = 1'b0;
    #(1000.0);
    expect_core_zero("core reset while core is stopped");
    start_domain(CORE);
    wait_core(8);
    async_step();
    core_rst_n = 1'b1;

    // lock again on the closing S1 and S2
    wait_channel_lock(first_channel, 1'b1, stream_cycles(200.0 * 2 * frame_slots), test);
    reg_expect(ADDR_LOCK, 32'(1) << first_channel, 32'hFF, "before the second core reset");
    reg_expect(ADDR_EVENTS, 32'h5, 32'hF, "before the second core reset");
    expect_count(ADDR_GAPS, 1, "before the second core reset");

    // The reset falls after the core_clk edge in the middle of a cfg_clk cycle. The first read is
    // presented at the next cfg_clk edge, so its address is taken at the second edge after the
    // fall, the earliest at which the value must be zero.
    @(posedge cfg_clk);
    #(1.3 * period_ns);
    core_rst_n = 1'b0;
    expect_core_zero("core reset with core_clk running");
    async_step();
    core_rst_n = 1'b1;
    wait_core(20);
    check_irq(test);
  endtask

  task automatic choose_case();
    case (test)
      "workload": case_name = "workload";
      "aligned": case_name = "aligned";
      "backpressure": case_name = "aligned";
      "codeword_end": case_name = "codeword_end";
      "rs_errors": case_name = "rs_errors";
      "pair": case_name = "pair";
      "corners": case_name = "corners";
      "reset_alone": case_name = "resets";
      "copyout": case_name = "resets";
      "stopreset8": case_name = "stopreset8";
      "smp_reset8": case_name = "stopreset8";
      "restart_edge": case_name = "resets";
      "rec_lost": case_name = "stopreset8";
      "lead_zero": case_name = "lead_zero";
      "lead_noise": case_name = "lead_noise";
      "tail_zero": case_name = "tail_zero";
      "tail_noise20": case_name = "tail_noise20";
      "tail_noise40": case_name = "tail_noise40";
      "tail_awgn15": case_name = "tail_awgn15";
      "tail_awgn10": case_name = "tail_awgn10";
      "weak40": case_name = "weak40";
      "weak36_qam64": case_name = "weak36_qam64";
      "weak36_qam16": case_name = "weak36_qam16";
      "late_first": case_name = "late_first";
      "late_locked": case_name = "late_locked";
      "disable": case_name = "disable";
      "reset_reads": case_name = "reset_reads";
      "noise_alone": case_name = "noise_alone";
      "next98_qam16": case_name = "next98_qam16";
      "next28_qam64": case_name = "next28_qam64";
      "own_data_qam16": case_name = "own_data_qam16";
      "own_data_qam64": case_name = "own_data_qam64";
      "noise_lcg_a": case_name = "noise_lcg_a";
      "noise_lcg_b": case_name = "noise_lcg_b";
      "noise_lcg_c": case_name = "noise_lcg_c";
      "noise_lcg_a64": case_name = "noise_lcg_a64";
      "step29_qam64": case_name = "step29_qam64";
      default: case_name = "stopreset";
    endcase
  endtask

  // Each test runs in a fork of its own, which the simulator's C++ build makes a function of its
  // own. Inlined into one function, the tests took over 20 CPU minutes to compile.
  task automatic run_test();
    case (test)
      "workload": fork run_workload(); join
      "stopreset": fork run_stopreset(); join
      "stopreset8": fork run_stopreset8(); join
      "smp_reset8": fork run_smp_reset8(); join
      "restart_edge": fork run_restart_edge(); join
      "rec_lost": fork run_rec_lost(); join
      "reset_alone": fork run_reset_alone(); join
      "aligned": fork run_strict_case(); join
      "codeword_end": fork run_strict_case(); join
      "pair": fork run_strict_case(); join
      "rs_errors": fork run_rs_errors(); join
      "corners": fork run_corners(); join
      "stops": fork run_stops(); join
      "stop_reset_order": fork run_stop_reset_order(); join
      "copyout": fork run_copyout(); join
      "gap": fork run_gap(); join
      "backpressure": fork run_backpressure(); join
      "registers": fork run_registers(); join
      "lead_zero": fork run_strict_case(); join
      "lead_noise": fork run_strict_case(); join
      "tail_zero": fork run_tail(32'hA); join
      "tail_noise20": fork run_tail(32'hA); join
      "tail_noise40": fork run_tail(32'hA); join
      "tail_awgn15": fork run_tail(32'hF); join
      "tail_awgn10": fork run_tail(32'hF); join
      "weak40": fork run_strict_case(); join
      "weak36_qam64": fork run_strict_case(); join
      "weak36_qam16": fork run_strict_case(); join
      "late_first": fork run_strict_case(); join
      "late_locked": fork run_strict_case(); join
      "disable": fork run_disable(); join
      "reset_reads": fork run_reset_reads(); join
      "noise_alone": fork run_tail(32'h0); join
      "next98_qam16": fork run_strict_case(); join
      "next28_qam64": fork run_strict_case(); join
      "own_data_qam16": fork run_tail(32'h0); join
      "own_data_qam64": fork run_tail(32'h0); join
      "noise_lcg_a": fork run_tail(32'h0); join
      "noise_lcg_b": fork run_tail(32'h0); join
      "noise_lcg_c": fork run_tail(32'h0); join
      "noise_lcg_a64": fork run_tail(32'h0); join
      "step29_qam64": fork run_strict_case(); join
      default: miss({"unknown test ", test});
    endcase
  endtask

  // the tests named by +then= (several joined by +) follow in the same simulation, each after a
  // power-on reset, because sign-off takes at most twelve runs, and count their cycles and packets afresh
  task automatic restart_bench(input string next_test);
    $display("run %s: %0d core cycles, %0d packets compared, %0d skipped, then %s",
             test, core_cycles, compared, skipped, next_test);
    test = next_test;
    stream_on = 1'b0;
    // restart_edge ends with the stream withheld
    stream_hold = 1'b0;
    withholding = 1'b0;
    slot = 0;
    smp_phase = 0;
    loss_allowed = 1'b0;
    lock_rise_slot = -1;
    for (int c = 0; c < 8; c++)
      next_packet[c] = 0;
    core_cycles = 0;
    compared = 0;
    skipped = 0;
    presented = 0;
    lock_rises = 0;
    lock_falls = 0;
  endtask

  // each test is called from one place, since every call inlines it
  initial begin : main
    string next_test;
    string following;
    bit more;
    int cut;
    misses = 0;
    finished = 1'b0;
    for (int c = 0; c < 8; c++)
      next_packet[c] = 0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("then=%s", following))
      following = "";
    more = 1'b1;
    while (more) begin
      choose_case();
      load_case();
      power_on_reset();
      run_test();
      more = following.len() > 0;
      if (more) begin
        cut = 0;
        while (cut < following.len() && following[cut] != "+")
          cut++;
        next_test = following.substr(0, cut - 1);
        following = following.substr(cut + 1, following.len() - 1);
        restart_bench(next_test);
      end
    end
    finish_run();
  end

  task automatic finish_run();
    int total;
    total = misses + axil_misses + axis_misses + stop_figures::misses;
    for (int d = 0; d < 4; d++)
      total += stop_misses[d];
    $display("run %s: %0d core cycles, %0d packets compared, %0d skipped, %0d beats, %0d axil writes, %0d reads",
             test, core_cycles, compared, skipped, axis_beats, axil_writes, axil_reads);
    $display("run %s: stops core %0d cfg %0d smp %0d rec %0d, lock rises %0d falls %0d, samples %0d",
             test, stop_count[CORE], stop_count[CFG], stop_count[SMP], stop_count[REC],
             lock_rises, lock_falls, presented);
    finished = 1'b1;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d misses", total);
    $finish;
  endtask

  // watchdog
  initial begin
    longint limit_cycles;
    string run_name;
    if (!$value$plusargs("test=%s", run_name))
      run_name = "workload";
    // the period is read at time zero by the clock process
    #(1.0);
    if (!$value$plusargs("limit_cycles=%d", limit_cycles))
      limit_cycles = (run_name == "workload") ? stream_cycles(18000000.0) : stream_cycles(4800000.0);
    wait (core_cycles >= limit_cycles);
    if (!finished) begin
      miss($sformatf("watchdog: run %s passed %0d core cycles", run_name, limit_cycles));
      finish_run();
    end
  end

endmodule
