`timescale 1ns/1ps
module tb_viterbi #(
  parameter int ACS_UNITS = 16
);

  localparam int MAX_PAIRS = 16384;
  localparam int MAX_EXPECTED = 4096;
  localparam int HOLD_CYCLES = 600;
  localparam int DRAIN_CYCLES = 30000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6 clk = ~clk;

  // stimulus and expected results from the model
  logic [27:0] pairs [MAX_PAIRS];
  logic [19:0] expected [MAX_EXPECTED];
  logic [31:0] counts [3];
  string       case_dir;

  logic        llr_valid;
  logic [2:0]  llr_chan;
  logic [7:0]  llr_pair;
  logic        llr_first;
  logic [1:0]  dram_wr_en;
  logic [9:0]  dram_wr_addr;
  logic [7:0]  dram_wr_data;
  logic [1:0]  dram_rd_en;
  logic [9:0]  dram_rd_addr;
  logic [7:0]  dram_rd_data0;
  logic [7:0]  dram_rd_data1;
  logic [7:0]  part_ready;
  logic [7:0]  part_ram;
  logic [15:0] part_block;
  logic        part_take;
  logic [2:0]  part_take_chan;
  logic        part_release;
  logic        ev_overrun;
  logic [1:0]  surv_en;
  logic [1:0]  surv_we;
  logic [3:0]  surv_wmask;
  logic [7:0]  surv_addr0;
  logic [7:0]  surv_addr1;
  logic [31:0] surv_wdata;
  logic [31:0] surv_rdata0;
  logic [31:0] surv_rdata1;
  logic [7:0]  rs_slot_held;
  logic        dec_valid;
  logic [2:0]  dec_chan;
  logic [5:0]  dec_pos;
  logic [7:0]  dec_byte;
  logic        dec_done;
  logic [2:0]  dec_done_chan;
  logic [1:0]  dec_done_block;

  deint u_deint (
    .scan_en (1'b0),
    .clk            (clk),
    .rst_n          (rst_n),
    .llr_valid      (llr_valid),
    .llr_chan       (llr_chan),
    .llr_pair       (llr_pair),
    .llr_first      (llr_first),
    .dram_wr_en     (dram_wr_en),
    .dram_wr_addr   (dram_wr_addr),
    .dram_wr_data   (dram_wr_data),
    .part_ready     (part_ready),
    .part_ram       (part_ram),
    .part_block     (part_block),
    .part_take      (part_take),
    .part_take_chan (part_take_chan),
    .part_release   (part_release),
    .ev_overrun     (ev_overrun)
  );

  viterbi #(.ACS_UNITS(ACS_UNITS)) u_viterbi (
    .scan_en (1'b0),
    .clk            (clk),
    .rst_n          (rst_n),
    .part_ready     (part_ready),
    .part_ram       (part_ram),
    .part_block     (part_block),
    .part_take      (part_take),
    .part_take_chan (part_take_chan),
    .part_release   (part_release),
    .dram_rd_en     (dram_rd_en),
    .dram_rd_addr   (dram_rd_addr),
    .dram_rd_data0  (dram_rd_data0),
    .dram_rd_data1  (dram_rd_data1),
    .surv_en        (surv_en),
    .surv_we        (surv_we),
    .surv_wmask     (surv_wmask),
    .surv_addr0     (surv_addr0),
    .surv_addr1     (surv_addr1),
    .surv_wdata     (surv_wdata),
    .surv_rdata0    (surv_rdata0),
    .surv_rdata1    (surv_rdata1),
    .rs_slot_held   (rs_slot_held),
    .dec_valid      (dec_valid),
    .dec_chan       (dec_chan),
    .dec_pos        (dec_pos),
    .dec_byte       (dec_byte),
    .dec_done       (dec_done),
    .dec_done_chan  (dec_done_chan),
    .dec_done_block (dec_done_block)
  );

  sram_1024x8 u_deint_ram0 (
    .scan_en (1'b0),
    .clk     (clk),
    .wr_en   (dram_wr_en[0]),
    .wr_addr (dram_wr_addr),
    .wr_data (dram_wr_data),
    .rd_en   (dram_rd_en[0]),
    .rd_addr (dram_rd_addr),
    .rd_data (dram_rd_data0)
  );

  sram_1024x8 u_deint_ram1 (
    .scan_en (1'b0),
    .clk     (clk),
    .wr_en   (dram_wr_en[1]),
    .wr_addr (dram_wr_addr),
    .wr_data (dram_wr_data),
    .rd_en   (dram_rd_en[1]),
    .rd_addr (dram_rd_addr),
    .rd_data (dram_rd_data1)
  );

  sram_256x32 u_survivor_ram0 (
    .scan_en (1'b0),
    .clk   (clk),
    .en    (surv_en[0]),
    .we    (surv_we[0]),
    .wmask (surv_wmask),
    .addr  (surv_addr0),
    .wdata (surv_wdata),
    .rdata (surv_rdata0)
  );

  sram_256x32 u_survivor_ram1 (
    .scan_en (1'b0),
    .clk   (clk),
    .en    (surv_en[1]),
    .we    (surv_we[1]),
    .wmask (surv_wmask),
    .addr  (surv_addr1),
    .wdata (surv_wdata),
    .rdata (surv_rdata1)
  );

  // reed-solomon slot, held from the cycle after the last block of a codeword
  int hold_left [8];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (!rst_n) begin
        hold_left[c] <= 0;
      end else if (dec_done && dec_done_chan == 3'(c) && dec_done_block == 2'd3) begin
        hold_left[c] <= HOLD_CYCLES;
      end else if (hold_left[c] > 0) begin
        hold_left[c] <= hold_left[c] - 1;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      rs_slot_held[c] = hold_left[c] > 0;
    end
  end

  // output check, in order within each channel
  int     errors = 0;
  int     outputs = 0;
  int     overruns = 0;
  int     next_index [8];
  int     chan_list [8][$];
  longint cycle = 0;
  longint take_cycle [$];
  longint full_cycle [8][$];
  longint longest_wait = 0;
  longint first_done = 0;
  logic [7:0] held_before;
  int     in_flight [8];

  function automatic void check_output(input logic done, input logic [2:0] chan, input logic [5:0] field, input logic [7:0] value);
    logic [19:0] entry;
    if (next_index[chan] >= chan_list[chan].size()) begin
      $error("channel %0d: unexpected output (done %0d, %0d, %02x)", chan, done, field, value);
      errors++;
      return;
    end
    entry = expected[chan_list[chan][next_index[chan]]];
    next_index[chan]++;
    outputs++;
    if (entry[19] != done || entry[15:8] != {2'b00, field} || (!done && entry[7:0] != value)) begin
      $error("channel %0d: got done %0d field %0d value %02x, expected done %0d field %0d value %02x",
             chan, done, field, value, entry[19], entry[15:8], entry[7:0]);
      errors++;
    end
  endfunction

  // in a four-state simulator, no control output and no presented byte may be unknown after reset
  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({dec_valid, dec_done, part_take, part_release, dram_rd_en, dram_wr_en, surv_en, surv_we, ev_overrun})) begin
        $error("unknown control output");
        errors++;
      end
      if (dec_valid && $isunknown({dec_chan, dec_pos, dec_byte})) begin
        $error("unknown decoded byte");
        errors++;
      end
      if (dec_done && $isunknown({dec_done_chan, dec_done_block})) begin
        $error("unknown block done");
        errors++;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
      held_before <= rs_slot_held;
      if (dec_valid) begin
        check_output(1'b0, dec_chan, dec_pos, dec_byte);
      end
      if (dec_done) begin
        in_flight[dec_done_chan]--;
        if (first_done == 0) begin
          first_done = cycle;
        end
        check_output(1'b1, dec_done_chan, {4'd0, dec_done_block}, 8'd0);
        if (full_cycle[dec_done_chan].size() > 0) begin
          longest_wait = (cycle - full_cycle[dec_done_chan][0] > longest_wait) ? cycle - full_cycle[dec_done_chan][0] : longest_wait;
          void'(full_cycle[dec_done_chan].pop_front());
        end
      end
      if (ev_overrun) begin
        overruns++;
      end
      if (part_take) begin
        take_cycle.push_back(cycle);
        if (part_block[2*part_take_chan +: 2] == 2'd0 && (held_before[part_take_chan] || in_flight[part_take_chan] > 0)) begin
          $error("channel %0d: block 0 taken while the previous codeword is decoding or its slot is held", part_take_chan);
          errors++;
        end
        in_flight[part_take_chan]++;
      end
      if (u_deint.in_valid && u_deint.closing && !u_deint.drop) begin
        full_cycle[u_deint.in_chan].push_back(cycle);
      end
    end
  end

  // stimulus
  initial begin
    int     total_pairs;
    int     total_expected;
    int     total_overruns;
    longint shortest;
    longint interval;

    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case=DIR given");
    end
    $readmemh({case_dir, "/counts.hex"}, counts);
    total_pairs = int'(counts[0]);
    total_expected = int'(counts[1]);
    total_overruns = int'(counts[2]);
    if (total_pairs == 0 || total_pairs > MAX_PAIRS || total_expected == 0 || total_expected > MAX_EXPECTED) begin
      $fatal(1, "bad counts in %s", case_dir);
    end
    $readmemh({case_dir, "/llr.hex"}, pairs, 0, total_pairs - 1);
    $readmemh({case_dir, "/expected.hex"}, expected, 0, total_expected - 1);
    for (int i = 0; i < total_expected; i++) begin
      chan_list[expected[i][18:16]].push_back(i);
    end
    for (int c = 0; c < 8; c++) begin
      next_index[c] = 0;
      in_flight[c] = 0;
    end

    llr_valid = 1'b0;
    llr_chan = 3'd0;
    llr_pair = 8'd0;
    llr_first = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    for (int i = 0; i < total_pairs; i++) begin
      repeat (int'(pairs[i][27:12])) @(posedge clk);
      llr_valid <= 1'b1;
      llr_first <= pairs[i][11];
      llr_chan <= pairs[i][10:8];
      llr_pair <= pairs[i][7:0];
      @(posedge clk);
      llr_valid <= 1'b0;
    end

    for (int wait_cycles = 0; wait_cycles < DRAIN_CYCLES && outputs < total_expected; wait_cycles++) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);

    if (outputs != total_expected) begin
      $error("%0d of %0d expected outputs seen", outputs, total_expected);
      errors++;
    end
    if (overruns != total_overruns) begin
      $error("%0d overruns, expected %0d", overruns, total_overruns);
      errors++;
    end

    shortest = 0;
    for (int i = 1; i < take_cycle.size(); i++) begin
      interval = take_cycle[i] - take_cycle[i - 1];
      if (shortest == 0 || interval < shortest) begin
        shortest = interval;
      end
    end
    $display("FIGURE acs_units %0d", ACS_UNITS);
    $display("FIGURE blocks %0d", take_cycle.size());
    $display("FIGURE cycles_per_block %0d", shortest);
    $display("FIGURE block_overhead %0d", shortest - 128 * (64 / ACS_UNITS));
    $display("FIGURE first_block_take_to_done %0d", first_done - take_cycle[0]);
    $display("FIGURE longest_full_to_done %0d", longest_wait);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("PASS tb_viterbi ACS_UNITS=%0d: %0d outputs, %0d overruns", ACS_UNITS, outputs, overruns);
    end else begin
      $fatal(1, "FAIL tb_viterbi ACS_UNITS=%0d: %0d errors", ACS_UNITS, errors);
    end
    $finish;
  end

endmodule
