`timescale 1ns/1ps
module rs_decoder_tb;

  localparam int CODEWORDS = 240;
  localparam int TIME_LIMIT = 600;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic        dec_valid = 1'b0;
  logic [2:0]  dec_chan = '0;
  logic [5:0]  dec_pos = '0;
  logic [7:0]  dec_byte = '0;
  logic        dec_done = 1'b0;
  logic [2:0]  dec_done_chan = '0;
  logic [1:0]  dec_done_block = '0;
  logic [7:0]  rs_slot_held;
  logic        ram_en;
  logic        ram_we;
  logic [3:0]  ram_wmask;
  logic [7:0]  ram_addr;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;
  logic        sf_wr_en;
  logic [40:0] sf_wr_data;
  logic        sf_wr_ready = 1'b0;
  logic        sf_abort = 1'b0;
  logic        ev_uncorrectable;
  logic        ev_dropped;
  logic        ev_lost;
  logic        ev_corrected;
  logic        ev_decoded;

  always #6 clk = ~clk;

  logic        scan_en = 1'b0;
  logic        sf_lost = 1'b0;

  rs_decoder dut (.*);

  sram_256x32 u_ram (
    .scan_en (1'b0),
    .clk   (clk),
    .en    (ram_en),
    .we    (ram_we),
    .wmask (ram_wmask),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  logic [479:0] received [CODEWORDS];
  logic [423:0] expected [CODEWORDS];

  // blocks still to send on each channel, with codeword index -1 for a discarded codeword
  int block_codeword [8][$];
  int block_number [8][$];

  int completed [$];
  int outgoing [$];
  logic [31:0] packet [$];
  int complete_time [8];
  int completed_at [CODEWORDS];
  int last_finish = 0;
  int longest_service = 0;

  int errors = 0;
  int decoded = 0;
  int dropped = 0;
  int lost = 0;
  int corrected_events = 0;
  int uncorrectable_events = 0;
  int packets_checked = 0;
  int longest_hold = 0;
  int flagged_by_errors [11];
  int seen_by_errors [11];
  int cycle = 0;
  int ready_percent = 70;
  bit abort_phase = 1'b0;
  bit lost_expected = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string text);
    errors++;
    $display("BENCH ERROR at cycle %0d: %s", cycle, text);
  endtask

  // one block of 15 bytes, in a random order or reversed, with gaps
  task automatic send_block(input int chan, input int index, input int block);
    int order [15];
    bit reversed;
    logic [479:0] bytes;
    bytes = (index >= 0) ? received[index] : {15{$urandom()}};
    reversed = ($urandom_range(1) == 1);
    for (int i = 0; i < 15; i++) begin
      order[i] = reversed ? 14 - i : i;
    end
    if ($urandom_range(2) == 0) begin
      order.shuffle();
    end
    for (int i = 0; i < 15; i++) begin
      int position;
      position = block * 15 + order[i];
      @(negedge clk);
      dec_valid = 1'b1;
      dec_chan = chan[2:0];
      dec_pos = position[5:0];
      dec_byte = bytes[8 * position +: 8];
      @(negedge clk);
      dec_valid = 1'b0;
      repeat ($urandom_range(3)) @(negedge clk);
    end
    dec_done = 1'b1;
    dec_done_chan = chan[2:0];
    dec_done_block = block[1:0];
    if (index >= 0 && block == 3) begin
      completed.push_back(index);
      complete_time[chan] = cycle;
      completed_at[index] = cycle;
    end
    @(negedge clk);
    dec_done = 1'b0;
  endtask

  // viterbi stand-in: round robin over channels, never opening a codeword on a held slot
  task automatic drive();
    bit remaining;
    do begin
      bit sent;
      remaining = 1'b0;
      sent = 1'b0;
      for (int chan = 0; chan < 8; chan++) begin
        if (block_number[chan].size() != 0) begin
          remaining = 1'b1;
          if (!(block_number[chan][0] == 0 && rs_slot_held[chan])) begin
            send_block(chan, block_codeword[chan].pop_front(), block_number[chan].pop_front());
            sent = 1'b1;
          end
        end
      end
      if (remaining && !sent) begin
        @(negedge clk);
      end
    end while (remaining);
  endtask

  task automatic queue_codeword(input int chan, input int index);
    for (int block = 0; block < 4; block++) begin
      block_codeword[chan].push_back(index);
      block_number[chan].push_back(block);
    end
  endtask

  task automatic queue_partial(input int chan, input int kind);
    // kind 0 sends blocks 0 and 1 and is cut off by a new block 0, kind 1 sends blocks 0, 2 and 3
    int blocks [$];
    blocks = (kind == 0) ? '{0, 1} : '{0, 2, 3};
    foreach (blocks[i]) begin
      block_codeword[chan].push_back(-1);
      block_number[chan].push_back(blocks[i]);
    end
  endtask

  // recorder side
  always @(negedge clk) begin
    sf_wr_ready <= ($urandom_range(99) < ready_percent);
  end

  initial begin
    @(posedge rst_n);
    forever begin
      @(negedge clk);
      if (abort_phase && $urandom_range(150) == 0) begin
        sf_abort = 1'b1;
        lost_expected = (packet.size() != 0);
        @(negedge clk);
        sf_abort = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && sf_abort) begin
      packet.delete();
    end
    if (rst_n && sf_wr_en) begin
      packet.push_back(sf_wr_data[31:0]);
      if (sf_wr_data[35:32] != (sf_wr_data[36] ? 4'b0011 : 4'b1111)) begin
        fail("tkeep wrong");
      end
      if (sf_wr_data[36] != (packet.size() == 13)) begin
        fail($sformatf("tlast on beat %0d", packet.size() - 1));
      end
      if (outgoing.size() == 0) begin
        fail("beat with no packet expected");
      end else begin
        int index;
        logic [423:0] want;
        index = outgoing[0];
        want = expected[index];
        if (sf_wr_data[39:37] != 3'(index % 8)) begin
          fail($sformatf("tid %0d for codeword %0d", sf_wr_data[39:37], index));
        end
        if (sf_wr_data[40] != (sf_wr_data[36] && want[408])) begin
          fail($sformatf("tuser wrong for codeword %0d", index));
        end
        if (sf_wr_data[36]) begin
          for (int k = 0; k < 13; k++) begin
            logic [31:0] data_word;
            data_word = (k == 12) ? {16'd0, want[12 * 32 +: 16]} : want[k * 32 +: 32];
            if (packet[k] != data_word) begin
              fail($sformatf("codeword %0d word %0d: %08x, expected %08x", index, k, packet[k], data_word));
            end
          end
          packets_checked++;
          seen_by_errors[want[423:416]]++;
          flagged_by_errors[want[423:416]] += want[408];
          void'(outgoing.pop_front());
          packet.delete();
        end
      end
    end
  end

  // events and slot holds
  always @(posedge clk) begin
    if (rst_n) begin
      if (ev_decoded && ev_dropped) begin
        fail("decoded and dropped together");
      end
      if (ev_decoded || ev_dropped) begin
        if (completed.size() == 0) begin
          fail("event with no codeword completed");
        end else begin
          int index;
          index = completed.pop_front();
          // a codeword waits for the ones ahead of it, so its own time starts at the later of the two
          if (cycle - ((completed_at[index] > last_finish) ? completed_at[index] : last_finish) > longest_service) begin
            longest_service = cycle - ((completed_at[index] > last_finish) ? completed_at[index] : last_finish);
          end
          last_finish = cycle;
          if (ev_decoded) begin
            decoded++;
            outgoing.push_back(index);
            if (ev_uncorrectable != expected[index][408]) begin
              fail($sformatf("codeword %0d: uncorrectable %0b", index, ev_uncorrectable));
            end
            if (ev_corrected != expected[index][400]) begin
              fail($sformatf("codeword %0d: corrected %0b", index, ev_corrected));
            end
          end else begin
            dropped++;
          end
        end
      end
      if (!ev_decoded && (ev_uncorrectable || ev_corrected)) begin
        fail("status event without ev_decoded");
      end
      corrected_events += ev_corrected;
      uncorrectable_events += ev_uncorrectable;
      if (ev_lost) begin
        lost++;
        if (!lost_expected || outgoing.size() == 0) begin
          fail("ev_lost with no packet started");
        end else begin
          void'(outgoing.pop_front());
        end
        lost_expected = 1'b0;
      end
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_hold
    always @(negedge rs_slot_held[c]) begin
      if (rst_n) begin
        if (cycle - complete_time[c] > longest_hold) begin
          longest_hold = cycle - complete_time[c];
        end
      end
    end
  end

  initial begin
    $readmemh("tests/cases/rs_decoder/received.hex", received);
    $readmemh("tests/cases/rs_decoder/expected.hex", expected);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // normal traffic with a few discarded partial codewords
    for (int index = 0; index < 160; index++) begin
      if (index % 29 == 3) begin
        queue_partial(index % 8, 0);
      end
      if (index % 31 == 7) begin
        queue_partial(index % 8, 1);
      end
      queue_codeword(index % 8, index);
    end
    drive();
    while (outgoing.size() != 0 || completed.size() != 0) @(negedge clk);
    $display("normal traffic: %0d decoded, %0d dropped, longest hold %0d cycles", decoded, dropped, longest_hold);
    if (dropped != 0) begin
      fail("codewords dropped with the recorder running");
    end

    // recorder stalled: the queue fills and codewords are dropped
    ready_percent = 0;
    for (int index = 160; index < 200; index++) begin
      queue_codeword(index % 8, index);
    end
    drive();
    while (completed.size() != 0) @(negedge clk);
    ready_percent = 50;
    while (outgoing.size() != 0) @(negedge clk);
    $display("recorder stalled: %0d dropped", dropped);
    if (dropped == 0) begin
      fail("no codeword dropped with the recorder stalled");
    end

    // recorder resets during copy-out
    abort_phase = 1'b1;
    ready_percent = 90;
    for (int index = 200; index < CODEWORDS; index++) begin
      queue_codeword(index % 8, index);
    end
    drive();
    while (outgoing.size() != 0 || completed.size() != 0) @(negedge clk);
    abort_phase = 1'b0;
    $display("recorder resets: %0d packets lost", lost);
    if (lost == 0) begin
      fail("no packet lost in the reset phase");
    end

    $display("errors  checked  flagged");
    for (int n = 0; n < 11; n++) begin
      $display("%6d  %7d  %7d", n, seen_by_errors[n], flagged_by_errors[n]);
    end
    $display("decoded %0d, dropped %0d, lost %0d, checked %0d, corrected events %0d, uncorrectable events %0d",
             decoded, dropped, lost, packets_checked, corrected_events, uncorrectable_events);
    $display("FIGURE rs_longest_service_cycles %0d", longest_service);
    $display("FIGURE rs_longest_hold_cycles %0d", longest_hold);
    if (longest_service > TIME_LIMIT) begin
      fail($sformatf("a codeword took %0d cycles", longest_service));
    end
    if (decoded + dropped != CODEWORDS) begin
      fail($sformatf("%0d codewords accounted for", decoded + dropped));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("rs_decoder unit test failed");
    end
    $finish;
  end

  initial begin
    #3ms;
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
