`timescale 1ns/1ps
module psync_fft_tb;

  localparam int MAX_WORDS = 16384;
  localparam int MAX_ST1   = 8192;
  localparam int MAX_DONE  = 256;
  localparam int TRACKER_CYCLES = 160;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6 clk = !clk;

  // expected results written by stimulus.py
  logic [27:0] words [MAX_WORDS];
  logic [31:0] arrival [MAX_WORDS];
  logic [42:0] sum_expected [MAX_ST1];
  logic [42:0] diff_expected [MAX_ST1];
  logic [12:0] done_expected [MAX_DONE];
  logic [12:0] job_expected [MAX_DONE];
  logic [5:0]  band_expected [MAX_DONE];
  logic [31:0] bins_expected [MAX_DONE*64];
  logic [7:0]  locks_expected [64];
  logic [31:0] counts [11];

  logic        fifo_valid;
  logic [27:0] fifo_data;
  logic        fifo_pop;
  logic [7:0]  cfg_chan_en;
  logic [15:0] cfg_chan_mod;
  logic [47:0] cfg_frame_len;

  logic        ram_en;
  logic        ram_we;
  logic [3:0]  ram_wmask;
  logic [7:0]  ram_addr;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;

  logic        st1_we;
  logic [1:0]  st1_slot;
  logic [8:0]  st1_addr;
  logic [31:0] st1_data;
  logic        sym_done;
  logic [2:0]  sym_chan;
  logic [1:0]  sym_slot;
  logic [3:0]  sym_valid;
  logic        eq_valid;
  logic [1:0]  eq_mod;
  logic        eq_first;
  logic        band_done;
  logic [2:0]  band_chan;
  logic [1:0]  band_slot;
  logic        band_pass;
  logic [7:0]  lock;
  logic        ev_gap;

  logic [3:0]  win_wr_en;
  logic [8:0]  win_wr_addr;
  logic [31:0] win_wr_data;
  logic        win_rd_en;
  logic [8:0]  win_rd_addr;
  logic [31:0] win_rd_data [4];

  logic        trk_start;
  logic [2:0]  trk_chan;
  logic [1:0]  trk_slot;
  logic [3:0]  trk_valid;
  logic        trk_eq_valid;
  logic [1:0]  trk_eq_mod;
  logic        trk_eq_first;
  logic        trk_rd_en;
  logic [8:0]  trk_rd_addr;
  logic        trk_done = 1'b0;

  psync dut_psync (
    .scan_en (1'b0),
    .clk           (clk),
    .rst_n         (rst_n),
    .fifo_valid    (fifo_valid),
    .fifo_data     (fifo_data),
    .fifo_pop      (fifo_pop),
    .cfg_chan_en   (cfg_chan_en),
    .cfg_chan_mod  (cfg_chan_mod),
    .cfg_frame_len (cfg_frame_len),
    .ram_en        (ram_en),
    .ram_we        (ram_we),
    .ram_wmask     (ram_wmask),
    .ram_addr      (ram_addr),
    .ram_wdata     (ram_wdata),
    .ram_rdata     (ram_rdata),
    .st1_we        (st1_we),
    .st1_slot      (st1_slot),
    .st1_addr      (st1_addr),
    .st1_data      (st1_data),
    .sym_done      (sym_done),
    .sym_chan      (sym_chan),
    .sym_slot      (sym_slot),
    .sym_valid     (sym_valid),
    .eq_valid      (eq_valid),
    .eq_mod        (eq_mod),
    .eq_first      (eq_first),
    .band_done     (band_done),
    .band_chan     (band_chan),
    .band_slot     (band_slot),
    .band_pass     (band_pass),
    .lock          (lock),
    .ev_gap        (ev_gap)
  );

  sram_256x32 psync_ram (
    .scan_en (1'b0),
    .clk   (clk),
    .en    (ram_en),
    .we    (ram_we),
    .wmask (ram_wmask),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  fft dut_fft (
    .scan_en (1'b0),
    .clk          (clk),
    .rst_n        (rst_n),
    .st1_we       (st1_we),
    .st1_slot     (st1_slot),
    .st1_addr     (st1_addr),
    .st1_data     (st1_data),
    .sym_done     (sym_done),
    .sym_chan     (sym_chan),
    .sym_slot     (sym_slot),
    .sym_valid    (sym_valid),
    .eq_valid     (eq_valid),
    .eq_mod       (eq_mod),
    .eq_first     (eq_first),
    .win_wr_en    (win_wr_en),
    .win_wr_addr  (win_wr_addr),
    .win_wr_data  (win_wr_data),
    .win_rd_en    (win_rd_en),
    .win_rd_addr  (win_rd_addr),
    .win_rd_data0 (win_rd_data[0]),
    .win_rd_data1 (win_rd_data[1]),
    .win_rd_data2 (win_rd_data[2]),
    .win_rd_data3 (win_rd_data[3]),
    .trk_start    (trk_start),
    .trk_chan     (trk_chan),
    .trk_slot     (trk_slot),
    .trk_valid    (trk_valid),
    .trk_eq_valid (trk_eq_valid),
    .trk_eq_mod   (trk_eq_mod),
    .trk_eq_first (trk_eq_first),
    .trk_rd_en    (trk_rd_en),
    .trk_rd_addr  (trk_rd_addr),
    .trk_done     (trk_done),
    .band_done    (band_done),
    .band_chan    (band_chan),
    .band_slot    (band_slot),
    .band_pass    (band_pass)
  );

  for (genvar w = 0; w < 4; w++) begin : g_window
    sram_512x32 window_ram (
      .scan_en (1'b0),
      .clk     (clk),
      .wr_en   (win_wr_en[w]),
      .wr_addr (win_wr_addr),
      .wr_data (win_wr_data),
      .rd_en   (win_rd_en),
      .rd_addr (win_rd_addr),
      .rd_data (win_rd_data[w])
    );
  end

  int cycle = 0;
  int word_index = 0;
  int sum_index = 0;
  int diff_index = 0;
  int done_index = 0;
  int job_index = 0;
  int band_index = 0;
  int verdicts_passed = 0;
  int lock_index = 0;
  int gap_count = 0;
  int stream_errors = 0;
  int slot_errors = 0;
  int errors;
  int fft_cycles_max = 0;
  int port0_collisions = 0;
  int queue_wait_max = 0;
  logic [7:0] lock_seen = 8'd0;

  string folder;

  initial begin
    if (!$value$plusargs("dir=%s", folder)) begin
      folder = ".";
    end
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/words.hex"}, words);
    $readmemh({folder, "/arrival.hex"}, arrival);
    $readmemh({folder, "/st1_sum.hex"}, sum_expected);
    $readmemh({folder, "/st1_diff.hex"}, diff_expected);
    $readmemh({folder, "/done.hex"}, done_expected);
    $readmemh({folder, "/job_desc.hex"}, job_expected);
    $readmemh({folder, "/job_band.hex"}, band_expected);
    $readmemh({folder, "/job_data.hex"}, bins_expected);
    $readmemh({folder, "/locks.hex"}, locks_expected);
  end

  assign cfg_chan_en   = counts[7][7:0];
  assign cfg_chan_mod  = counts[8][15:0];
  assign cfg_frame_len = {counts[10][23:0], counts[9][23:0]};

  // sample fifo stand-in
  assign fifo_valid = rst_n && word_index < int'(counts[0]) && cycle >= int'(arrival[word_index]);
  assign fifo_data  = words[word_index];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (fifo_pop) begin
      word_index <= word_index + 1;
    end
  end

  // stage-one writes and symbol descriptors against the model
  always @(posedge clk) begin
    // sums and rotated differences each keep their order, but may interleave
    if (rst_n && st1_we && !st1_addr[5]) begin
      if (sum_index >= int'(counts[1]) || {st1_slot, st1_addr, st1_data} !== sum_expected[sum_index]) begin
        stream_errors <= stream_errors + 1;
        $display("MISMATCH stage-one sum %0d: slot %0d addr %03x data %08x, expected %011x",
                 sum_index, st1_slot, st1_addr, st1_data, sum_expected[sum_index]);
      end
      sum_index <= sum_index + 1;
    end
    if (rst_n && st1_we && st1_addr[5]) begin
      if (diff_index >= int'(counts[2]) || {st1_slot, st1_addr, st1_data} !== diff_expected[diff_index]) begin
        stream_errors <= stream_errors + 1;
        $display("MISMATCH stage-one difference %0d: slot %0d addr %03x data %08x, expected %011x",
                 diff_index, st1_slot, st1_addr, st1_data, diff_expected[diff_index]);
      end
      diff_index <= diff_index + 1;
    end
    if (rst_n && sym_done) begin
      if (done_index >= int'(counts[3]) || {sym_chan, sym_slot, sym_valid, eq_valid, eq_mod, eq_first} !== done_expected[done_index]) begin
        stream_errors <= stream_errors + 1;
        $display("MISMATCH symbol %0d: %04x, expected %04x", done_index,
                 {sym_chan, sym_slot, sym_valid, eq_valid, eq_mod, eq_first}, done_expected[done_index]);
      end
      done_index <= done_index + 1;
    end
    if (rst_n && lock !== lock_seen) begin
      if (lock_index >= int'(counts[5]) || lock !== locks_expected[lock_index]) begin
        stream_errors <= stream_errors + 1;
        $display("MISMATCH lock change %0d: %02x, expected %02x", lock_index, lock, locks_expected[lock_index]);
      end
      lock_index <= lock_index + 1;
      lock_seen  <= lock;
    end
    if (rst_n && $isunknown({fifo_pop, ram_en, ram_we, st1_we, sym_done, lock, ev_gap, win_wr_en, win_rd_en, trk_start})) begin
      stream_errors <= stream_errors + 1;
      $display("MISMATCH control output unknown at cycle %0d", cycle);
    end
    if (rst_n && ev_gap) begin
      gap_count <= gap_count + 1;
    end
  end

  // tracker stand-in: reads the slot in offset order, then holds it for a while
  int  read_count = 0;
  int  hold_count = 0;
  int  check_count = 0;
  int  job_cycles = 0;
  int  done_cycle [$];
  logic tracking = 1'b0;
  logic [1:0] check_valid = 2'd0;
  logic [5:0] check_offset [2];

  assign trk_rd_en   = tracking && read_count < 64;
  assign trk_rd_addr = {trk_chan, 6'(read_count)};

  always @(posedge clk) begin
    trk_done <= 1'b0;
    check_valid <= {check_valid[0], trk_rd_en};
    check_offset[0] <= 6'(read_count);
    check_offset[1] <= check_offset[0];
    if (sym_done) begin
      done_cycle.push_back(cycle);
    end
    if (int'(dut_fft.state) == 1 || int'(dut_fft.state) == 2) begin
      job_cycles <= job_cycles + 1;
    end
    // a stage-one write takes port 0 while a transform result waits for it
    if (dut_fft.st1_we && dut_fft.write_ready && dut_fft.st1_slot == dut_fft.job_slot) begin
      port0_collisions <= port0_collisions + 1;
    end
    // the guard verdict of every job, in job order
    if (band_done) begin
      if (band_index >= int'(counts[4]) || {band_chan, band_slot, band_pass} !== band_expected[band_index]) begin
        slot_errors <= slot_errors + 1;
        $display("MISMATCH job %0d verdict %02x, expected %02x", band_index, {band_chan, band_slot, band_pass},
                 band_expected[band_index]);
      end
      band_index <= band_index + 1;
      verdicts_passed <= verdicts_passed + int'(band_pass);
    end
    if (trk_start) begin
      if (job_index >= int'(counts[4]) || {trk_chan, trk_slot, trk_valid, trk_eq_valid, trk_eq_mod, trk_eq_first} !== job_expected[job_index]) begin
        slot_errors <= slot_errors + 1;
        $display("MISMATCH job %0d descriptor %04x, expected %04x", job_index,
                 {trk_chan, trk_slot, trk_valid, trk_eq_valid, trk_eq_mod, trk_eq_first}, job_expected[job_index]);
      end
      if (job_cycles + 1 > fft_cycles_max) begin
        fft_cycles_max <= job_cycles + 1;
      end
      if (done_cycle.size() != 0) begin
        if (cycle - done_cycle[0] > queue_wait_max) begin
          queue_wait_max <= cycle - done_cycle[0];
        end
        void'(done_cycle.pop_front());
      end
      job_cycles <= 0;
      tracking   <= 1'b1;
      read_count <= 0;
      hold_count <= 0;
    end else if (tracking) begin
      if (read_count < 64) begin
        read_count <= read_count + 1;
      end
      hold_count <= hold_count + 1;
      if (hold_count == TRACKER_CYCLES) begin
        tracking    <= 1'b0;
        trk_done    <= 1'b1;
        job_index   <= job_index + 1;
      end
    end
    if (check_valid[1]) begin
      if (win_rd_data[trk_slot] !== bins_expected[job_index*64 + int'(check_offset[1])]) begin
        slot_errors <= slot_errors + 1;
        $display("MISMATCH job %0d offset %0d: %08x, expected %08x", job_index, check_offset[1],
                 win_rd_data[trk_slot], bins_expected[job_index*64 + int'(check_offset[1])]);
      end
      check_count <= check_count + 1;
    end
  end

  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    wait (word_index == int'(counts[0]));
    repeat (2000) @(posedge clk);
    errors = stream_errors + slot_errors;
    if (sum_index != int'(counts[1]) || diff_index != int'(counts[2]) || done_index != int'(counts[3])
        || job_index != int'(counts[4]) || band_index != int'(counts[4]) || lock_index != int'(counts[5])
        || gap_count != int'(counts[6])) begin
      errors = errors + 1;
      $display("MISMATCH counts: sums %0d/%0d, differences %0d/%0d, symbols %0d/%0d, jobs %0d/%0d, verdicts %0d/%0d, lock changes %0d/%0d, gaps %0d/%0d",
               sum_index, counts[1], diff_index, counts[2], done_index, counts[3], job_index, counts[4],
               band_index, counts[4], lock_index, counts[5], gap_count, counts[6]);
    end
    $display("FIGURE verdicts_passed %0d", verdicts_passed);
    $display("FIGURE words %0d", word_index);
    $display("FIGURE stage_one_writes %0d", sum_index + diff_index);
    $display("FIGURE symbols %0d", done_index);
    $display("FIGURE bins_checked %0d", check_count);
    $display("FIGURE fft_cycles_max %0d", fft_cycles_max);
    $display("FIGURE queue_wait_max %0d", queue_wait_max);
    $display("FIGURE port0_collisions %0d", port0_collisions);
    if (errors == 0 && done_index > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
