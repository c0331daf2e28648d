module viterbi #(
  parameter int ACS_UNITS = 16
) (
  input  logic        scan_en,
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  part_ready,
  input  logic [7:0]  part_ram,
  input  logic [15:0] part_block,
  output logic        part_take,
  output logic [2:0]  part_take_chan,
  output logic        part_release,

  output logic [1:0]  dram_rd_en,
  output logic [9:0]  dram_rd_addr,
  input  logic [7:0]  dram_rd_data0,
  input  logic [7:0]  dram_rd_data1,

  output logic [1:0]  surv_en,
  output logic [1:0]  surv_we,
  output logic [3:0]  surv_wmask,
  output logic [7:0]  surv_addr0,
  output logic [7:0]  surv_addr1,
  output logic [31:0] surv_wdata,
  input  logic [31:0] surv_rdata0,
  input  logic [31:0] surv_rdata1,

  input  logic [7:0]  rs_slot_held,
  output logic        dec_valid,
  output logic [2:0]  dec_chan,
  output logic [5:0]  dec_pos,
  output logic [7:0]  dec_byte,
  output logic        dec_done,
  output logic [2:0]  dec_done_chan,
  output logic [1:0]  dec_done_block
);

  localparam int GROUPS = 64 / ACS_UNITS;
  localparam int BUTTERFLIES = ACS_UNITS / 2;
  localparam int PHASE_BITS = (GROUPS > 4) ? 3 : (GROUPS > 2) ? 2 : 1;
  localparam int STAGED = 32 - BUTTERFLIES;
  localparam int FETCH_PHASE = (2 * GROUPS - 4) % GROUPS;
  localparam int WORD_PHASE = GROUPS / 2;
  localparam int LAST_PHASE = GROUPS - 1;
  localparam int FORCED_STEPS = 6;

  // step phase
  logic [PHASE_BITS-1:0] phase;
  logic [PHASE_BITS-1:0] phase_next;
  logic                  fetch_slot;
  logic                  step_load;

  assign phase_next = phase + 1'b1;
  assign fetch_slot = (phase == PHASE_BITS'(FETCH_PHASE));
  assign step_load = (phase == PHASE_BITS'(LAST_PHASE));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase_next;
    end
  end

  // block queue
  logic [7:0] chan_busy;
  logic [7:0] ready;
  logic [7:0] ready_next;
  logic       pick_valid;
  logic [2:0] pick_chan;
  logic [2:0] pick_index;
  logic       candidate_valid;
  logic [2:0] candidate_chan;
  logic       candidate_ram;
  logic [1:0] candidate_block;
  logic       take;
  logic [2:0] pointer;

  logic       fetch_active;
  logic [6:0] fetch_step;
  logic [2:0] fetch_chan;
  logic       fetch_ram;
  logic [1:0] fetch_block;
  logic       fetch_bank;

  logic       acs_active;
  logic [2:0] acs_chan;
  logic [1:0] acs_block;
  logic       acs_bank;

  logic       tb_busy;
  logic [2:0] tb_chan;

  // a block that opens a codeword waits until its channel is out of the
  // decoder and the Reed-Solomon slot is free again
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      chan_busy[c] = (fetch_active && fetch_chan == 3'(c))
                   || (acs_active && acs_chan == 3'(c))
                   || (tb_busy && tb_chan == 3'(c));
      ready_next[c] = part_ready[c] && !(part_block[2*c +: 2] == 2'd0 && (rs_slot_held[c] || chan_busy[c]));
    end
  end

  // round robin from the channel after the last one taken
  always_comb begin
    pick_valid = 1'b0;
    pick_chan = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      pick_index = pointer + 3'(i);
      if (ready[pick_index]) begin
        pick_valid = 1'b1;
        pick_chan = pick_index;
      end
    end
  end

  assign candidate_ram = part_ram[candidate_chan];
  assign candidate_block = part_block[2*candidate_chan +: 2];

  // rs_slot_held is looked at again here because the candidate is two cycles old
  assign take = fetch_slot && !fetch_active && candidate_valid
             && !(candidate_block == 2'd0 && rs_slot_held[candidate_chan]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= '0;
      candidate_valid <= 1'b0;
      candidate_chan <= 3'd0;
      pointer <= 3'd0;
      part_take <= 1'b0;
      part_take_chan <= 3'd0;
    end else begin
      ready <= ready_next;
      candidate_valid <= pick_valid;
      candidate_chan <= pick_chan;
      part_take <= take;
      if (take) begin
        part_take_chan <= candidate_chan;
        pointer <= candidate_chan + 3'd1;
      end
    end
  end

  // llr fetch, one pair a step
  logic       pipe_valid [3];
  logic [6:0] pipe_step [3];
  logic       pipe_ram [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_step <= 7'd0;
      fetch_chan <= 3'd0;
      fetch_ram <= 1'b0;
      fetch_block <= 2'd0;
      fetch_bank <= 1'b0;
      dram_rd_en <= 2'b00;
      part_release <= 1'b0;
      pipe_valid[0] <= 1'b0;
      pipe_valid[1] <= 1'b0;
      pipe_valid[2] <= 1'b0;
    end else begin
      dram_rd_en <= 2'b00;
      part_release <= fetch_slot && fetch_active && fetch_step == 7'd127;
      if (fetch_slot && fetch_active) begin
        dram_rd_en <= fetch_ram ? 2'b10 : 2'b01;
        fetch_step <= fetch_step + 7'd1;
        if (fetch_step == 7'd127) begin
          fetch_active <= 1'b0;
        end
      end else if (take) begin
        dram_rd_en <= candidate_ram ? 2'b10 : 2'b01;
        fetch_active <= 1'b1;
        fetch_step <= 7'd1;
        fetch_chan <= candidate_chan;
        fetch_ram <= candidate_ram;
        fetch_block <= candidate_block;
        fetch_bank <= !fetch_bank;
      end
      pipe_valid[0] <= fetch_slot && (fetch_active || take);
      pipe_valid[1] <= pipe_valid[0];
      pipe_valid[2] <= pipe_valid[1];
    end
  end

  logic dram_rd_addr_clk;

  clock_gate u_cg_dram_rd_addr (
    .clk         (clk),
    .enable      (fetch_slot),
    .test_enable (scan_en),
    .clk_gated   (dram_rd_addr_clk)
  );

  always_ff @(posedge dram_rd_addr_clk) begin
    dram_rd_addr <= fetch_active ? {fetch_chan, fetch_step} : {candidate_chan, 7'd0};
  end

  always_ff @(posedge clk) begin
    pipe_step[0] <= fetch_active ? fetch_step : 7'd0;
    pipe_ram[0] <= fetch_active ? fetch_ram : candidate_ram;
    pipe_step[1] <= pipe_step[0];
    pipe_ram[1] <= pipe_ram[0];
    pipe_step[2] <= pipe_step[1];
    pipe_ram[2] <= pipe_ram[1];
  end

  // branch costs and comparison offsets of the arriving pair
  logic [7:0] pair;
  logic [3:0] llr0;
  logic [3:0] llr1;
  logic [3:0] magnitude0;
  logic [3:0] magnitude1;
  logic [5:0] llr_sum;
  logic [5:0] llr_difference;
  logic [4:0] branch_next [4];
  logic [5:0] offset_next [4];
  logic [4:0] branch [4];
  logic [5:0] offset [4];

  assign pair = pipe_ram[2] ? dram_rd_data1 : dram_rd_data0;
  assign llr0 = pair[3:0];
  assign llr1 = pair[7:4];
  assign magnitude0 = llr0[3] ? -llr0 : llr0;
  assign magnitude1 = llr1[3] ? -llr1 : llr1;
  assign llr_sum = {{2{llr0[3]}}, llr0} + {{2{llr1[3]}}, llr1};
  assign llr_difference = {{2{llr0[3]}}, llr0} - {{2{llr1[3]}}, llr1};

  // label {c0, c1} costs the magnitudes of the values whose sign disagrees with it
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      branch_next[e] = ((e[1] ^ llr0[3]) ? {1'b0, magnitude0} : 5'd0)
                     + ((e[0] ^ llr1[3]) ? {1'b0, magnitude1} : 5'd0);
    end
  end

  // cost of the opposite label less this one, plus one
  assign offset_next[0] = llr_sum + 6'd1;
  assign offset_next[1] = llr_difference + 6'd1;
  assign offset_next[2] = 6'd1 - llr_difference;
  assign offset_next[3] = 6'd1 - llr_sum;

  // step registers
  logic       step_valid;
  logic [6:0] step_index;
  logic       step_first;
  logic       step_forced;
  logic       step_last;
  logic       prev_valid;
  logic [6:0] prev_step;
  logic       prev_bank;
  logic       arriving_first;
  logic       first_next;
  logic [GROUPS-1:0] group_select;
  logic       tb_start;

  assign arriving_first = pipe_valid[2] && pipe_step[2] == 7'd0;
  assign first_next = step_load ? arriving_first : step_first;
  assign tb_start = step_load && step_valid && step_last;

  // the reset is in the enables of gated flops with an asynchronous reset,
  // so that a reset held from power-up still reaches them at a clock edge
  logic step_clk;
  logic branch_clk;

  clock_gate u_cg_step (
    .clk         (clk),
    .enable      (step_load || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (step_clk)
  );

  clock_gate u_cg_branch (
    .clk         (clk),
    .enable      (step_load),
    .test_enable (scan_en),
    .clk_gated   (branch_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_index <= 7'd0;
      step_first <= 1'b0;
      step_forced <= 1'b0;
      step_last <= 1'b0;
      prev_valid <= 1'b0;
      prev_step <= 7'd0;
      prev_bank <= 1'b0;
    end else begin
      step_valid <= pipe_valid[2];
      step_index <= pipe_step[2];
      step_first <= arriving_first;
      step_forced <= pipe_valid[2] && pipe_step[2] < 7'(FORCED_STEPS);
      step_last <= pipe_valid[2] && pipe_step[2] == 7'd127;
      prev_valid <= step_valid;
      prev_step <= step_index;
      prev_bank <= acs_bank;
    end
  end

  always_ff @(posedge branch_clk) begin
    branch <= branch_next;
    offset <= offset_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acs_active <= 1'b0;
      acs_chan <= 3'd0;
      acs_block <= 2'd0;
      acs_bank <= 1'b0;
      group_select <= '0;
    end else begin
      if (step_load) begin
        if (arriving_first) begin
          acs_active <= 1'b1;
          acs_chan <= fetch_chan;
          acs_block <= fetch_block;
          acs_bank <= fetch_bank;
        end else if (tb_start) begin
          acs_active <= 1'b0;
        end
      end

      // metric read select, all off in the first step so that every path starts at zero
      for (int c = 0; c < GROUPS; c++) begin
        group_select[c] <= phase_next == PHASE_BITS'(c) && !first_next;
      end
    end
  end

  // add-compare-select units
  logic [63:0][7:0] metric;
  logic [STAGED-1:0][7:0] staged;
  logic [7:0]  low_metric [BUTTERFLIES];
  logic [7:0]  high_metric [BUTTERFLIES];
  logic [BUTTERFLIES-1:0] low_decision;
  logic [BUTTERFLIES-1:0] high_decision;
  logic [31:0] decision_low;
  logic [31:0] decision_high;

  for (genvar j = 0; j < BUTTERFLIES; j++) begin : g_unit
    logic [7:0] metric_even;
    logic [7:0] metric_odd;
    logic [4:0] butterfly;
    logic [1:0] label;

    // butterfly k reads states 2k and 2k+1 and writes states k and k+32
    always_comb begin
      metric_even = '0;
      metric_odd = '0;
      for (int c = 0; c < GROUPS; c++) begin
        metric_even = metric_even | (metric[c*ACS_UNITS + 2*j] & {8{group_select[c]}});
        metric_odd = metric_odd | (metric[c*ACS_UNITS + 2*j + 1] & {8{group_select[c]}});
      end
    end

    assign butterfly = 5'(int'(phase) * BUTTERFLIES + j);
    // label of the step from state 2k on input 0, which the other three transitions carry as is or inverted
    assign label = {^(butterfly & 5'b11100), ^(butterfly & 5'b01101)};

    viterbi_acs u_acs (
      .metric_even   (metric_even),
      .metric_odd    (metric_odd),
      .branch_same   (branch[label]),
      .branch_cross  (branch[~label]),
      .offset_low    (offset[label]),
      .offset_high   (offset[~label]),
      .forced        (step_forced),
      .metric_low    (low_metric[j]),
      .metric_high   (high_metric[j]),
      .decision_low  (low_decision[j]),
      .decision_high (high_decision[j])
    );
  end

  // new metrics of states below 32 go straight back, because the group that
  // held them has already been read, and the upper half waits for the last phase
  for (genvar p = 0; p < GROUPS; p++) begin : g_phase
    logic metric_clk;

    clock_gate u_cg_metric (
      .clk         (clk),
      .enable      (step_valid && phase == PHASE_BITS'(p)),
      .test_enable (scan_en),
      .clk_gated   (metric_clk)
    );

    for (genvar j = 0; j < BUTTERFLIES; j++) begin : g_low
      always_ff @(posedge metric_clk) begin
        metric[p*BUTTERFLIES + j] <= low_metric[j];
        decision_low[p*BUTTERFLIES + j] <= low_decision[j];
        decision_high[p*BUTTERFLIES + j] <= high_decision[j];
      end

      if (p*BUTTERFLIES + j < STAGED) begin : g_staged
        always_ff @(posedge metric_clk) begin
          staged[p*BUTTERFLIES + j] <= high_metric[j];
        end
      end
    end

    if (p == LAST_PHASE) begin : g_high
      for (genvar k = 0; k < 32; k++) begin : g_state
        always_ff @(posedge metric_clk) begin
          metric[32 + k] <= (k < STAGED) ? staged[k % STAGED] : high_metric[k % BUTTERFLIES];
        end
      end
    end
  end

  // survivor writes
  // states with bit 4 clear go in the even word, so the traceback knows its next word in advance
  logic        write_first;
  logic        write_second;
  logic        write_en;
  logic        write_bank;
  logic [7:0]  write_addr;
  logic        tb_read_en;
  logic        tb_read_bank;
  logic [7:0]  tb_read_addr;

  assign write_first = step_valid && phase == PHASE_BITS'(WORD_PHASE);
  assign write_second = prev_valid && phase == '0;
  assign write_en = write_first || write_second;
  assign write_bank = write_second ? prev_bank : acs_bank;
  assign write_addr = write_second ? {prev_step, 1'b1} : {step_index, 1'b0};

  assign surv_wdata = write_second ? {decision_high[31:16], decision_low[31:16]} : {decision_high[15:0], decision_low[15:0]};
  assign surv_we = {write_en && write_bank, write_en && !write_bank};
  assign surv_en = surv_we | {tb_read_en && tb_read_bank, tb_read_en && !tb_read_bank};
  assign surv_addr0 = surv_we[0] ? write_addr : tb_read_addr;
  assign surv_addr1 = surv_we[1] ? write_addr : tb_read_addr;
  assign surv_wmask = 4'hf;

  // traceback
  viterbi_traceback u_traceback (
    .scan_en        (scan_en),
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (tb_start),
    .start_bank     (acs_bank),
    .start_chan     (acs_chan),
    .start_block    (acs_block),
    .busy           (tb_busy),
    .busy_chan      (tb_chan),
    .read_en        (tb_read_en),
    .read_bank      (tb_read_bank),
    .read_addr      (tb_read_addr),
    .surv_rdata0    (surv_rdata0),
    .surv_rdata1    (surv_rdata1),
    .dec_valid      (dec_valid),
    .dec_chan       (dec_chan),
    .dec_pos        (dec_pos),
    .dec_byte       (dec_byte),
    .dec_done       (dec_done),
    .dec_done_chan  (dec_done_chan),
    .dec_done_block (dec_done_block)
  );

  // checks
  hand_over_idle : assert property (@(posedge clk) disable iff (!rst_n) tb_start |-> !tb_busy);
  survivor_port_shared : assert property (@(posedge clk) disable iff (!rst_n) !(write_en && tb_read_en && write_bank == tb_read_bank));

endmodule
