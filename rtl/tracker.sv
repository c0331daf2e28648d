module tracker (
  input  logic        scan_en,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        trk_start,
  input  logic [2:0]  trk_chan,
  input  logic [1:0]  trk_slot,
  input  logic [3:0]  trk_valid,
  input  logic        trk_eq_valid,
  input  logic [1:0]  trk_eq_mod,
  input  logic        trk_eq_first,
  output logic        trk_rd_en,
  output logic [8:0]  trk_rd_addr,
  input  logic [31:0] win_rd_data0,
  input  logic [31:0] win_rd_data1,
  input  logic [31:0] win_rd_data2,
  input  logic [31:0] win_rd_data3,
  output logic        trk_done,

  output logic        eqd_valid,
  output logic [29:0] eqd_re,
  output logic [29:0] eqd_im,
  output logic [27:0] eqd_energy,
  output logic [1:0]  eqd_mod,
  output logic [5:0]  eqd_level,
  output logic        eqd_mantissa,
  output logic [2:0]  eqd_chan,
  output logic        eqd_first
);

  typedef enum logic [2:0] {
    IDLE,
    CORRELATE,
    VECTOR,
    ESTIMATE,
    EQUALIZE
  } state_t;

  typedef enum logic [3:0] {
    OP_NONE,
    OP_LAG1,
    OP_LAG2,
    OP_SPACING8,
    OP_SPACING4,
    OP_TAPS_LOW,
    OP_TAPS_HIGH,
    OP_ROTATE_PILOT,
    OP_ROTATE_DATA,
    OP_INTERPOLATE,
    OP_PRODUCT
  } op_t;

  typedef struct packed {
    op_t        op;
    logic [2:0] index;
    logic       interpolate;
    logic       energy;
    logic       first;
  } tag_t;

  localparam logic [5:0] PILOTS = 6'd8;
  localparam logic [5:0] DATA_SUBCARRIERS = 6'd42;

  // job
  state_t     state;
  logic [1:0] step;
  logic [5:0] period;
  logic       lead;
  logic [5:0] next_item;
  logic [2:0] job_chan;
  logic [1:0] job_slot;
  logic       job_four_taps;
  logic [1:0] job_mod;
  logic       job_first;

  // symbols s-3 .. s from the window SRAMs
  logic [31:0]        window [4];
  logic signed [15:0] symbol_re [4];
  logic signed [15:0] symbol_im [4];
  logic signed [15:0] previous_re;
  logic signed [15:0] previous_im;

  // estimates
  logic signed [36:0] lag1;
  logic signed [35:0] lag2;
  logic signed [35:0] energy;
  logic signed [33:0] spacing8_re;
  logic signed [33:0] spacing8_im;
  logic signed [33:0] spacing4_re;
  logic signed [33:0] spacing4_im;
  logic [5:0]         level;
  logic               mantissa;
  logic [1:0]         doppler_class;
  logic signed [9:0]  weight [4];
  logic signed [33:0] vector_re;
  logic signed [33:0] vector_im;
  logic signed [16:0] vector_x;
  logic signed [16:0] vector_y;
  logic signed [11:0] vector_angle;
  logic signed [11:0] angle8;
  logic signed [12:0] turn_difference;
  logic signed [12:0] turns;
  logic               other_turn;
  logic signed [6:0]  slope;
  logic signed [26:0] part_re;
  logic signed [26:0] part_im;
  logic signed [15:0] pilot_re;
  logic signed [15:0] pilot_im;
  typedef logic signed [15:0] channel_word_t;
  channel_word_t [7:0] channel_re;
  channel_word_t [7:0] channel_im;

  // subcarrier tables and phasor
  logic [5:0]         pilot_offset;
  logic [5:0]         pilot_position;
  logic [5:0]         data_position;
  logic [5:0]         data_offset;
  logic [2:0]         data_left;
  logic [6:0]         data_weight;
  logic [2:0]         left;
  logic [6:0]         interpolation_weight;
  logic [5:0]         position;
  logic [7:0]         turn;
  logic [7:0]         angle;
  logic               phasor_load;
  logic signed [11:0] cosine;
  logic signed [11:0] minus_sine;
  logic signed [15:0] difference_re;
  logic signed [15:0] difference_im;

  // data subcarrier pipeline
  logic signed [15:0] rotated_re;
  logic signed [15:0] rotated_im;
  logic signed [15:0] gain_re;
  logic signed [15:0] gain_im;
  logic signed [15:0] held_gain_re;
  logic signed [15:0] held_gain_im;
  logic [27:0]        gain_energy;

  // shared multipliers
  tag_t               issue;
  logic signed [15:0] operand_a [4];
  logic signed [15:0] operand_b [4];
  logic signed [15:0] factor_a [4];
  logic signed [15:0] factor_b [4];
  logic signed [31:0] product [4];
  tag_t               tag_operands;
  tag_t               tag_partial;
  tag_t               tag_product;
  tag_t               tag_pair;
  logic signed [33:0] pair_a;
  logic signed [33:0] pair_b;
  logic [27:0]        pair_c;
  logic signed [33:0] sum_a;
  logic signed [33:0] sum_b;
  logic signed [33:0] rounding;
  logic               pipeline_load;
  logic               accumulator_clear;

  assign next_item = lead ? 6'd0 : period + 6'd1;

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      step          <= 2'd0;
      period        <= 6'd0;
      lead          <= 1'b0;
      job_chan      <= 3'd0;
      job_slot      <= 2'd0;
      job_four_taps <= 1'b0;
      job_mod       <= 2'd0;
      job_first     <= 1'b0;
      trk_done      <= 1'b0;
    end else begin
      trk_done <= 1'b0;
      if (state != IDLE) begin
        if (step == 2'd2) begin
          step <= 2'd0;
          if (lead) begin
            lead <= 1'b0;
          end else begin
            period <= period + 6'd1;
          end
        end else begin
          step <= step + 2'd1;
        end
      end

      case (state)
        IDLE: begin
          if (trk_start) begin
            job_chan      <= trk_chan;
            job_slot      <= trk_slot;
            job_four_taps <= trk_valid[0] && !trk_eq_first;
            job_mod       <= (trk_eq_mod == 2'd3) ? 2'd0 : trk_eq_mod;
            job_first     <= trk_eq_first;
            if (trk_eq_valid) begin
              state  <= CORRELATE;
              step   <= 2'd0;
              period <= 6'd0;
              lead   <= 1'b1;
            end else begin
              trk_done <= 1'b1;
            end
          end
        end

        CORRELATE: begin
          if (period == 6'd9 && step == 2'd0) begin
            state  <= VECTOR;
            period <= 6'd0;
          end
        end

        // one cycle a period here, so period counts cycles
        VECTOR: begin
          step <= 2'd0;
          period <= period + 6'd1;
          if (period == 6'd19) begin
            state  <= ESTIMATE;
            step   <= 2'd0;
            period <= 6'd0;
            lead   <= 1'b1;
          end
        end

        ESTIMATE: begin
          if (period == 6'd11 && step == 2'd0) begin
            state  <= EQUALIZE;
            step   <= 2'd0;
            period <= 6'd0;
            lead   <= 1'b1;
          end
        end

        EQUALIZE: begin
          if (period == 6'd45 && step == 2'd0) begin
            state    <= IDLE;
            trk_done <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // pilot k = -24, -16, -8, -2, 2, 8, 16, 24
  always_comb begin
    case (next_item[2:0])
      3'd0: pilot_offset = 6'd5;
      3'd1: pilot_offset = 6'd3;
      3'd2: pilot_offset = 6'd7;
      3'd3: pilot_offset = 6'd31;
      3'd4: pilot_offset = 6'd16;
      3'd5: pilot_offset = 6'd4;
      3'd6: pilot_offset = 6'd2;
      default: pilot_offset = 6'd6;
    endcase
  end

  // pilot k + 25, one period ahead of its rotation
  always_comb begin
    case (3'(period - 6'd1))
      3'd0: pilot_position = 6'd1;
      3'd1: pilot_position = 6'd9;
      3'd2: pilot_position = 6'd17;
      3'd3: pilot_position = 6'd23;
      3'd4: pilot_position = 6'd27;
      3'd5: pilot_position = 6'd33;
      3'd6: pilot_position = 6'd41;
      default: pilot_position = 6'd49;
    endcase
  end

  tracker_subcarrier u_subcarrier (
    .item     (next_item),
    .position (data_position),
    .offset   (data_offset),
    .left     (data_left),
    .weight   (data_weight)
  );

  // a read leaves in step 1 and its data is held from step 0 of the next period
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_rd_en <= 1'b0;
    end else begin
      trk_rd_en <= 1'b0;
      if (step == 2'd0) begin
        case (state)
          CORRELATE, ESTIMATE: trk_rd_en <= next_item < PILOTS;
          EQUALIZE:            trk_rd_en <= next_item < DATA_SUBCARRIERS;
          default:             trk_rd_en <= 1'b0;
        endcase
      end
    end
  end

  logic trk_rd_addr_clk;

  clock_gate u_cg_trk_rd_addr (
    .clk         (clk),
    .enable      (step == 2'd0),
    .test_enable (scan_en),
    .clk_gated   (trk_rd_addr_clk)
  );

  always_ff @(posedge trk_rd_addr_clk) begin
    trk_rd_addr <= {job_chan, (state == EQUALIZE) ? data_offset : pilot_offset};
  end

  assign window[0] = win_rd_data0;
  assign window[1] = win_rd_data1;
  assign window[2] = win_rd_data2;
  assign window[3] = win_rd_data3;

  // slot of s-3+i is trk_slot+1+i
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      symbol_re[i] = window[2'(job_slot + 2'(i) + 2'd1)][31:16];
      symbol_im[i] = window[2'(job_slot + 2'(i) + 2'd1)][15:0];
    end
  end

  logic previous_clk;

  clock_gate u_cg_previous (
    .clk         (clk),
    .enable      (state == CORRELATE && step == 2'd2),
    .test_enable (scan_en),
    .clk_gated   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_re <= symbol_re[1];
    previous_im <= symbol_im[1];
  end

  // phasor of the subcarrier two cycles after its position
  always_ff @(posedge clk) begin
    if (state == ESTIMATE && step == 2'd2) begin
      position <= pilot_position;
    end else if (state == EQUALIZE && step == 2'd1) begin
      position <= data_position;
    end
  end

  assign turn = 8'(slope * $signed({1'b0, position}));

  // slope is loaded as ESTIMATE starts and position only inside ESTIMATE and EQUALIZE,
  // so the angle and the phasor a cycle behind it settle before EQUALIZE ends
  assign phasor_load = state == ESTIMATE || state == EQUALIZE;

  logic angle_clk;

  clock_gate u_cg_angle (
    .clk         (clk),
    .enable      (phasor_load),
    .test_enable (scan_en),
    .clk_gated   (angle_clk)
  );

  always_ff @(posedge angle_clk) begin
    angle <= turn;
  end

  tracker_phasor u_phasor (
    .scan_en    (scan_en),
    .clk        (clk),
    .enable     (phasor_load),
    .angle      (angle),
    .cosine     (cosine),
    .minus_sine (minus_sine)
  );

  // neighbouring pilots of the next data subcarrier
  logic left_clk;

  clock_gate u_cg_left (
    .clk         (clk),
    .enable      (state == EQUALIZE && step == 2'd1),
    .test_enable (scan_en),
    .clk_gated   (left_clk)
  );

  logic difference_clk;

  clock_gate u_cg_difference (
    .clk         (clk),
    .enable      (state == EQUALIZE && step == 2'd2),
    .test_enable (scan_en),
    .clk_gated   (difference_clk)
  );

  always_ff @(posedge left_clk) begin
    left          <= data_left;
    interpolation_weight <= data_weight;
  end

  always_ff @(posedge difference_clk) begin
    difference_re <= 16'(channel_re[3'(left + 3'd1)]) - 16'(channel_re[left]);
    difference_im <= 16'(channel_im[3'(left + 3'd1)]) - 16'(channel_im[left]);
  end

  // operations issued in each step
  always_comb begin
    issue = '{op: OP_NONE, index: 3'd0, interpolate: 1'b0, energy: 1'b0, first: 1'b0};
    if (!lead) begin
      case (state)
        CORRELATE: begin
          if (period < PILOTS) begin
            case (step)
              2'd0: issue.op = OP_LAG1;
              2'd1: issue.op = OP_LAG2;
              default: begin
                if (period == 6'd1 || period == 6'd2 || period == 6'd6 || period == 6'd7) begin
                  issue.op = OP_SPACING8;
                end else if (period == 6'd4) begin
                  issue.op = OP_SPACING4;
                end
              end
            endcase
          end
        end

        ESTIMATE: begin
          case (step)
            2'd0: begin
              if (period < PILOTS) begin
                issue.op = OP_TAPS_LOW;
              end
            end
            2'd1: begin
              if (period < PILOTS) begin
                issue.op = OP_TAPS_HIGH;
              end
            end
            default: begin
              if (period >= 6'd2 && period < 6'd10) begin
                issue.op    = OP_ROTATE_PILOT;
                issue.index = 3'(period - 6'd2);
              end
            end
          endcase
        end

        EQUALIZE: begin
          case (step)
            2'd0: begin
              issue.interpolate = period < DATA_SUBCARRIERS;
              issue.energy      = period >= 6'd2 && period < 6'd44;
              issue.index       = left;
              if (issue.interpolate || issue.energy) begin
                issue.op = OP_INTERPOLATE;
              end
            end
            2'd1: begin
              if (period < DATA_SUBCARRIERS) begin
                issue.op = OP_ROTATE_DATA;
              end
            end
            default: begin
              if (period >= 6'd2 && period < 6'd44) begin
                issue.op    = OP_PRODUCT;
                issue.first = job_first && period == 6'd2;
              end
            end
          endcase
        end

        default: begin
          issue.op = OP_NONE;
        end
      endcase
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      factor_a[i] = 16'sd0;
      factor_b[i] = 16'sd0;
    end
    case (issue.op)
      OP_LAG1: begin
        factor_a = '{16'(symbol_re[1]), 16'(symbol_im[1]), 16'(symbol_re[2]), 16'(symbol_im[2])};
        factor_b = '{16'(symbol_re[2]), 16'(symbol_im[2]), 16'(symbol_re[3]), 16'(symbol_im[3])};
      end
      OP_LAG2: begin
        factor_a = '{16'(symbol_re[1]), 16'(symbol_im[1]), 16'(symbol_re[1]), 16'(symbol_im[1])};
        factor_b = '{16'(symbol_re[3]), 16'(symbol_im[3]), 16'(symbol_re[1]), 16'(symbol_im[1])};
      end
      OP_SPACING8, OP_SPACING4: begin
        factor_a = '{16'(symbol_re[1]), 16'(symbol_im[1]), 16'(symbol_im[1]), 16'(symbol_re[1])};
        factor_b = '{16'(previous_re), 16'(previous_im), 16'(previous_re), 16'(previous_im)};
      end
      // The slot of s-3 may never have been written since the lock, so it is
      // not read into the multiplier when its weight is zero.
      OP_TAPS_LOW: begin
        factor_a = '{16'(weight[0]), 16'(weight[1]), 16'(weight[0]), 16'(weight[1])};
        factor_b = '{job_four_taps ? symbol_re[0] : 16'sd0, 16'(symbol_re[1]), job_four_taps ? symbol_im[0] : 16'sd0, 16'(symbol_im[1])};
      end
      OP_TAPS_HIGH: begin
        factor_a = '{16'(weight[2]), 16'(weight[3]), 16'(weight[2]), 16'(weight[3])};
        factor_b = '{16'(symbol_re[2]), 16'(symbol_re[3]), 16'(symbol_im[2]), 16'(symbol_im[3])};
      end
      OP_ROTATE_PILOT: begin
        factor_a = '{16'(pilot_re), 16'(pilot_im), 16'(pilot_re), 16'(pilot_im)};
        factor_b = '{16'(cosine), 16'(minus_sine), 16'(minus_sine), 16'(cosine)};
      end
      OP_ROTATE_DATA: begin
        factor_a = '{16'(symbol_re[1]), 16'(symbol_im[1]), 16'(symbol_re[1]), 16'(symbol_im[1])};
        factor_b = '{16'(cosine), 16'(minus_sine), 16'(minus_sine), 16'(cosine)};
      end
      OP_INTERPOLATE: begin
        factor_a = '{16'($signed({1'b0, interpolation_weight})), 16'(gain_re), 16'($signed({1'b0, interpolation_weight})), 16'(gain_im)};
        factor_b = '{difference_re, gain_re, difference_im, gain_im};
      end
      OP_PRODUCT: begin
        factor_a = '{16'(rotated_re), 16'(rotated_im), 16'(rotated_im), 16'(rotated_re)};
        factor_b = '{16'(held_gain_re), 16'(held_gain_im), 16'(held_gain_re), 16'(held_gain_im)};
      end
      default: begin
        factor_a = '{16'sd0, 16'sd0, 16'sd0, 16'sd0};
        factor_b = '{16'sd0, 16'sd0, 16'sd0, 16'sd0};
      end
    endcase
  end

  // idle operands are zero and stay zero down the pipeline, so a stage needs its clock
  // only while an operation is in it or has just left it
  assign pipeline_load = issue.op != OP_NONE || tag_operands.op != OP_NONE || tag_partial.op != OP_NONE ||
                         tag_product.op != OP_NONE || tag_pair.op != OP_NONE;

  logic pipeline_clk;

  clock_gate u_cg_pipeline (
    .clk         (clk),
    .enable      (pipeline_load),
    .test_enable (scan_en),
    .clk_gated   (pipeline_clk)
  );

  always_ff @(posedge pipeline_clk) begin
    operand_a <= factor_a;
    operand_b <= factor_b;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_operands <= '0;
      tag_partial  <= '0;
      tag_product  <= '0;
      tag_pair     <= '0;
    end else begin
      tag_operands <= issue;
      tag_partial  <= tag_operands;
      tag_product  <= tag_partial;
      tag_pair     <= tag_product;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_multiplier
    tracker_multiplier u_multiplier (
      .scan_en (scan_en),
      .clk     (clk),
      .enable  (pipeline_load),
      .a       (operand_a[i]),
      .b       (operand_b[i]),
      .product (product[i])
    );
  end

  // pair sums with the rounding of the consumer folded in
  always_comb begin
    sum_a    = 34'(product[0]) + 34'(product[1]);
    sum_b    = 34'(product[2]) + 34'(product[3]);
    rounding = 34'sd0;
    case (tag_product.op)
      OP_SPACING8, OP_SPACING4, OP_PRODUCT: begin
        sum_b = 34'(product[2]) - 34'(product[3]);
      end
      OP_TAPS_LOW: begin
        rounding = 34'sd256;
      end
      OP_ROTATE_PILOT: begin
        sum_a    = 34'(product[0]) - 34'(product[1]);
        rounding = 34'sd2048;
      end
      OP_ROTATE_DATA: begin
        sum_a    = 34'(product[0]) - 34'(product[1]);
        rounding = 34'sd2048;
      end
      OP_INTERPOLATE: begin
        sum_a    = 34'(product[0]);
        sum_b    = 34'(product[2]);
        rounding = 34'sd32;
      end
      default: begin
        rounding = 34'sd0;
      end
    endcase
  end

  always_ff @(posedge pipeline_clk) begin
    pair_a <= sum_a + rounding;
    pair_b <= sum_b + rounding;
    pair_c <= 28'(product[1] + product[3]);
  end

  // consumers
  // The sums are cleared in the first idle cycle and again at the start rather than in
  // every idle cycle, so that their gates stay shut while idle.
  assign accumulator_clear = state == IDLE && (trk_start || trk_done);

  logic lag1_clk;

  clock_gate u_cg_lag1 (
    .clk         (clk),
    .enable      (accumulator_clear || tag_pair.op == OP_LAG1),
    .test_enable (scan_en),
    .clk_gated   (lag1_clk)
  );

  logic lag2_clk;

  clock_gate u_cg_lag2 (
    .clk         (clk),
    .enable      (accumulator_clear || tag_pair.op == OP_LAG2),
    .test_enable (scan_en),
    .clk_gated   (lag2_clk)
  );

  logic spacing8_clk;

  clock_gate u_cg_spacing8 (
    .clk         (clk),
    .enable      (accumulator_clear || tag_pair.op == OP_SPACING8),
    .test_enable (scan_en),
    .clk_gated   (spacing8_clk)
  );

  logic spacing4_clk;

  clock_gate u_cg_spacing4 (
    .clk         (clk),
    .enable      (accumulator_clear || tag_pair.op == OP_SPACING4),
    .test_enable (scan_en),
    .clk_gated   (spacing4_clk)
  );

  always_ff @(posedge lag1_clk) begin
    if (tag_pair.op == OP_LAG1) begin
      lag1 <= lag1 + 37'(pair_a) + 37'(pair_b);
    end else begin
      lag1 <= 37'sd0;
    end
  end

  always_ff @(posedge lag2_clk) begin
    if (tag_pair.op == OP_LAG2) begin
      lag2   <= lag2 + 36'(pair_a);
      energy <= energy + 36'(pair_b);
    end else begin
      lag2   <= 36'sd0;
      energy <= 36'sd0;
    end
  end

  always_ff @(posedge spacing8_clk) begin
    if (tag_pair.op == OP_SPACING8) begin
      spacing8_re <= spacing8_re + pair_a;
      spacing8_im <= spacing8_im + pair_b;
    end else begin
      spacing8_re <= 34'sd0;
      spacing8_im <= 34'sd0;
    end
  end

  always_ff @(posedge spacing4_clk) begin
    if (tag_pair.op == OP_SPACING4) begin
      spacing4_re <= spacing4_re + pair_a;
      spacing4_im <= spacing4_im + pair_b;
    end else begin
      spacing4_re <= 34'sd0;
      spacing4_im <= 34'sd0;
    end
  end

  // pilot estimates
  logic part_clk;

  clock_gate u_cg_part (
    .clk         (clk),
    .enable      (tag_pair.op == OP_TAPS_LOW),
    .test_enable (scan_en),
    .clk_gated   (part_clk)
  );

  logic pilot_clk;

  clock_gate u_cg_pilot (
    .clk         (clk),
    .enable      (tag_pair.op == OP_TAPS_HIGH),
    .test_enable (scan_en),
    .clk_gated   (pilot_clk)
  );

  always_ff @(posedge part_clk) begin
    part_re <= 27'(pair_a);
    part_im <= 27'(pair_b);
  end

  always_ff @(posedge pilot_clk) begin
    pilot_re <= 16'((part_re + 27'(pair_a)) >>> 9);
    pilot_im <= 16'((part_im + 27'(pair_b)) >>> 9);
  end

  for (genvar i = 0; i < 8; i++) begin : g_channel
    logic channel_clk;

    clock_gate u_cg_channel (
      .clk         (clk),
      .enable      (tag_pair.op == OP_ROTATE_PILOT && tag_pair.index == 3'(i)),
      .test_enable (scan_en),
      .clk_gated   (channel_clk)
    );

    always_ff @(posedge channel_clk) begin
      channel_re[i] <= 16'(pair_a >>> 12);
      channel_im[i] <= 16'(pair_b >>> 12);
    end
  end

  // data subcarriers
  logic rotated_clk;

  clock_gate u_cg_rotated (
    .clk         (clk),
    .enable      (tag_pair.op == OP_ROTATE_DATA),
    .test_enable (scan_en),
    .clk_gated   (rotated_clk)
  );

  logic held_gain_clk;

  clock_gate u_cg_held_gain (
    .clk         (clk),
    .enable      (tag_pair.op == OP_INTERPOLATE),
    .test_enable (scan_en),
    .clk_gated   (held_gain_clk)
  );

  logic gain_clk;

  clock_gate u_cg_gain (
    .clk         (clk),
    .enable      (tag_pair.op == OP_INTERPOLATE && tag_pair.interpolate),
    .test_enable (scan_en),
    .clk_gated   (gain_clk)
  );

  logic gain_energy_clk;

  clock_gate u_cg_gain_energy (
    .clk         (clk),
    .enable      (tag_pair.op == OP_INTERPOLATE && tag_pair.energy),
    .test_enable (scan_en),
    .clk_gated   (gain_energy_clk)
  );

  always_ff @(posedge rotated_clk) begin
    rotated_re <= 16'(pair_a >>> 12);
    rotated_im <= 16'(pair_b >>> 12);
  end

  always_ff @(posedge held_gain_clk) begin
    held_gain_re <= gain_re;
    held_gain_im <= gain_im;
  end

  always_ff @(posedge gain_clk) begin
    gain_re <= channel_re[tag_pair.index] + 16'(pair_a >>> 6);
    gain_im <= channel_im[tag_pair.index] + 16'(pair_b >>> 6);
  end

  always_ff @(posedge gain_energy_clk) begin
    gain_energy <= pair_c;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eqd_valid <= 1'b0;
      eqd_first <= 1'b0;
    end else begin
      eqd_valid <= tag_pair.op == OP_PRODUCT;
      eqd_first <= tag_pair.op == OP_PRODUCT && tag_pair.first;
    end
  end

  logic eqd_clk;

  clock_gate u_cg_eqd (
    .clk         (clk),
    .enable      (tag_pair.op == OP_PRODUCT),
    .test_enable (scan_en),
    .clk_gated   (eqd_clk)
  );

  always_ff @(posedge eqd_clk) begin
    eqd_re     <= 30'(pair_a);
    eqd_im     <= 30'(pair_b);
    eqd_energy <= gain_energy;
  end

  assign eqd_mod      = job_mod;
  assign eqd_chan     = job_chan;
  assign eqd_level    = level;
  assign eqd_mantissa = mantissa;

  // doppler class, signal level and timing slope
  logic level_clk;

  clock_gate u_cg_level (
    .clk         (clk),
    .enable      (state == VECTOR && period == 6'd0),
    .test_enable (scan_en),
    .clk_gated   (level_clk)
  );

  logic weight_clk;

  clock_gate u_cg_weight (
    .clk         (clk),
    .enable      (state == VECTOR && period == 6'd2),
    .test_enable (scan_en),
    .clk_gated   (weight_clk)
  );

  logic angle8_clk;

  clock_gate u_cg_angle8 (
    .clk         (clk),
    .enable      (state == VECTOR && period == 6'd10),
    .test_enable (scan_en),
    .clk_gated   (angle8_clk)
  );

  always_ff @(posedge level_clk) begin
    level    <= 6'd0;
    mantissa <= 1'b0;
    for (int i = 1; i < 36; i++) begin
      if (energy[i]) begin
        level    <= 6'(i);
        mantissa <= energy[i - 1];
      end
    end
    if (lag1 > 0 && (37'(lag2) <<< 1) + (lag1 >>> 6) >= lag1) begin
      doppler_class <= 2'd0;
    end else if (lag1 > 0 && (37'(lag2) <<< 1) + (lag1 >>> 4) >= lag1) begin
      doppler_class <= 2'd1;
    end else if (lag1 > 0 && (37'(lag2) <<< 1) + (lag1 >>> 2) >= lag1) begin
      doppler_class <= 2'd2;
    end else begin
      doppler_class <= 2'd3;
    end
  end

  always_ff @(posedge weight_clk) begin
    case ({doppler_class, job_four_taps})
      3'b00_0: weight <= '{10'sd0, 10'sd172, 10'sd86, -10'sd2};
      3'b00_1: weight <= '{10'sd96, 10'sd75, 10'sd54, 10'sd31};
      3'b01_0: weight <= '{10'sd0, 10'sd201, 10'sd85, -10'sd30};
      3'b01_1: weight <= '{10'sd94, 10'sd83, 10'sd58, 10'sd21};
      3'b10_0: weight <= '{10'sd0, 10'sd220, 10'sd71, -10'sd35};
      3'b10_1: weight <= '{10'sd63, 10'sd119, 10'sd89, -10'sd15};
      3'b11_0: weight <= '{10'sd0, 10'sd243, 10'sd32, -10'sd19};
      default: weight <= '{10'sd44, 10'sd155, 10'sd92, -10'sd35};
    endcase
  end

  always_ff @(posedge angle8_clk) begin
    angle8 <= vector_angle;
  end

  always_ff @(posedge clk) begin
    if (state == VECTOR && period == 6'd19) begin
      slope <= 7'((14'(turns) + 14'sd64) >>> 7);
    end
  end

  // the k = -2, 2 pair sees half the phase of the spacing-8 pairs and picks their turn,
  // which is left alone within two samples of the centre so that a faded symbol rarely flips
  assign turn_difference = (13'(vector_angle) <<< 1) - 13'(angle8);
  assign other_turn      = (angle8 >= 12'sd1024 || angle8 <= -12'sd1024) &&
                           (turn_difference > 13'sd2048 || turn_difference < -13'sd2048);
  assign turns           = other_turn ? 13'(angle8) + 13'sh1000 : 13'(angle8);

  // both sums are at most the pilot energy, so this shift keeps them within 16 bits
  assign vector_re = (period == 6'd1) ? spacing8_re : spacing4_re;
  assign vector_im = (period == 6'd1) ? spacing8_im : spacing4_im;

  always_comb begin
    if (level > 6'd14) begin
      vector_x = 17'(vector_re >>> (level - 6'd14));
      vector_y = 17'(vector_im >>> (level - 6'd14));
    end else begin
      vector_x = 17'(vector_re);
      vector_y = 17'(vector_im);
    end
  end

  tracker_vector u_vector (
    .scan_en (scan_en),
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (state == VECTOR && (period == 6'd1 || period == 6'd10)),
    .x_in    (vector_x),
    .y_in    (vector_y),
    .angle   (vector_angle)
  );

endmodule
