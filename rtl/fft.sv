module fft (
  input  logic        scan_en,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        st1_we,
  input  logic [1:0]  st1_slot,
  input  logic [8:0]  st1_addr,
  input  logic [31:0] st1_data,

  input  logic        sym_done,
  input  logic [2:0]  sym_chan,
  input  logic [1:0]  sym_slot,
  input  logic [3:0]  sym_valid,
  input  logic        eq_valid,
  input  logic [1:0]  eq_mod,
  input  logic        eq_first,

  output logic [3:0]  win_wr_en,
  output logic [8:0]  win_wr_addr,
  output logic [31:0] win_wr_data,
  output logic        win_rd_en,
  output logic [8:0]  win_rd_addr,
  input  logic [31:0] win_rd_data0,
  input  logic [31:0] win_rd_data1,
  input  logic [31:0] win_rd_data2,
  input  logic [31:0] win_rd_data3,

  output logic        trk_start,
  output logic [2:0]  trk_chan,
  output logic [1:0]  trk_slot,
  output logic [3:0]  trk_valid,
  output logic        trk_eq_valid,
  output logic [1:0]  trk_eq_mod,
  output logic        trk_eq_first,
  input  logic        trk_rd_en,
  input  logic [8:0]  trk_rd_addr,
  input  logic        trk_done,

  output logic        band_done,
  output logic [2:0]  band_chan,
  output logic [1:0]  band_slot,
  output logic        band_pass
);

  localparam int LAST_AGE = 7;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN,
    TRACK
  } state_t;

  state_t state;

  // descriptor queue
  logic [7:0][12:0] queue;
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [3:0]  queue_count;
  logic        queue_take;

  // job
  logic [2:0] job_chan;
  logic [1:0] job_slot;
  logic [2:0] stage;
  logic [4:0] index;
  logic       second_read;
  logic       even_cycle;
  logic [3:0] reserved;
  logic       issue_low;
  logic       issue_high;
  logic       last_butterfly;
  logic [5:0] low_offset;
  logic [5:0] high_offset;
  logic [3:0] half_exponent;

  // read port
  logic [LAST_AGE:0] age;
  logic [5:0]  age1_low;
  logic [5:0]  age1_high;
  logic [3:0]  age1_half_exponent;
  logic        age1_final;
  logic [31:0] slot_data;

  // butterfly
  logic signed [15:0] low_re;
  logic signed [15:0] low_im;
  logic signed [15:0] sum_re;
  logic signed [15:0] sum_im;
  logic signed [16:0] diff_re;
  logic signed [16:0] diff_im;
  logic signed [15:0] twiddle_cos;
  logic signed [15:0] twiddle_sin;
  logic signed [15:0] coef_cos;
  logic signed [15:0] coef_sin;
  logic [5:0]         sum_offset;
  logic [5:0]         diff_offset;
  logic [5:0]         diff_offset_late;
  logic [5:0]         diff_offset_last;
  logic               sum_final;
  logic               diff_final;
  logic               diff_final_late;
  logic               diff_final_last;
  logic signed [16:0] mult_diff_cos;
  logic signed [16:0] mult_diff_sin;
  logic               multiplier_load;
  logic signed [32:0] product_cos;
  logic signed [32:0] product_sin;
  logic signed [15:0] rot_re;
  logic signed [15:0] rot_im;

  // write queue
  logic [7:0][37:0] wq;
  logic [2:0]  wq_head;
  logic [2:0]  wq_tail;
  logic [3:0]  wq_count;
  logic        push;
  logic [37:0] push_word;
  logic        write_ready;
  logic [37:0] write_word;
  logic        bypass;

  // descriptor queue
  assign queue_take = (state == IDLE) && (queue_count != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= 3'd0;
      queue_tail  <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (sym_done) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (queue_take) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count + {3'd0, sym_done} - {3'd0, queue_take};
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_queue
    logic queue_clk;

    clock_gate u_cg_queue (
      .clk         (clk),
      .enable      (sym_done && queue_tail == 3'(i)),
      .test_enable (scan_en),
      .clk_gated   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      queue[i] <= {sym_chan, sym_slot, sym_valid, eq_valid, eq_mod, eq_first};
    end
  end

  // job sequence
  assign last_butterfly = (stage == 3'd6) && (index == 5'd31);
  assign issue_low      = (state == RUN) && !second_read && even_cycle && (reserved <= 4'd6);
  assign issue_high     = (state == RUN) && second_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      stage       <= 3'd2;
      index       <= 5'd0;
      second_read <= 1'b0;
      even_cycle  <= 1'b0;
      trk_start   <= 1'b0;
    end else begin
      even_cycle <= !even_cycle;
      trk_start  <= 1'b0;
      case (state)
        IDLE: begin
          if (queue_take) begin
            state <= RUN;
            stage <= 3'd2;
            index <= 5'd0;
          end
        end
        RUN: begin
          if (issue_low) begin
            second_read <= 1'b1;
          end
          if (issue_high) begin
            second_read <= 1'b0;
            index       <= index + 5'd1;
            if (index == 5'd31) begin
              stage <= stage + 3'd1;
            end
            if (last_butterfly) begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (reserved == 4'd0) begin
            state     <= TRACK;
            trk_start <= 1'b1;
          end
        end
        default: begin
          if (trk_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  logic job_clk;

  clock_gate u_cg_job (
    .clk         (clk),
    .enable      (queue_take),
    .test_enable (scan_en),
    .clk_gated   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    {trk_chan, trk_slot, trk_valid, trk_eq_valid, trk_eq_mod, trk_eq_first} <= queue[queue_head];
  end

  assign job_chan = trk_chan;
  assign job_slot = trk_slot;

  // pair offsets and half the twiddle exponent, which is even from stage 2 on
  always_comb begin
    case (stage)
      3'd2: begin
        low_offset    = {index[4], 1'b0, index[3:0]};
        half_exponent = index[3:0];
      end
      3'd3: begin
        low_offset    = {index[4:3], 1'b0, index[2:0]};
        half_exponent = {index[2:0], 1'b0};
      end
      3'd4: begin
        low_offset    = {index[4:2], 1'b0, index[1:0]};
        half_exponent = {index[1:0], 2'b0};
      end
      3'd5: begin
        low_offset    = {index[4:1], 1'b0, index[0]};
        half_exponent = {index[0], 3'b0};
      end
      default: begin
        low_offset    = {index, 1'b0};
        half_exponent = 4'd0;
      end
    endcase
  end

  assign high_offset = low_offset | (6'd32 >> (stage - 3'd1));

  // two credits for every butterfly in flight or queued keep the write queue from overflowing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 4'd0;
    end else begin
      reserved <= reserved + (issue_low ? 4'd2 : 4'd0) - {3'd0, write_ready && !st1_we};
    end
  end

  // reads on port 1, issued straight from the sequence so that eight credits keep one butterfly every two cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age <= '0;
    end else begin
      age <= {age[LAST_AGE-1:0], issue_high};
    end
  end

  logic age1_clk;

  clock_gate u_cg_age1 (
    .clk         (clk),
    .enable      (issue_high),
    .test_enable (scan_en),
    .clk_gated   (age1_clk)
  );

  always_ff @(posedge age1_clk) begin
    age1_low      <= low_offset;
    age1_high     <= high_offset;
    age1_half_exponent <= half_exponent;
    age1_final    <= stage == 3'd6;
  end

  assign win_rd_en   = (state == TRACK) ? trk_rd_en : (issue_low || issue_high);
  assign win_rd_addr = (state == TRACK) ? trk_rd_addr : {job_chan, issue_high ? high_offset : low_offset};

  always_comb begin
    case (job_slot)
      2'd0:    slot_data = win_rd_data0;
      2'd1:    slot_data = win_rd_data1;
      2'd2:    slot_data = win_rd_data2;
      default: slot_data = win_rd_data3;
    endcase
  end

  // the low word arrives one cycle before the high word
  logic low_clk;

  clock_gate u_cg_low (
    .clk         (clk),
    .enable      (age[0]),
    .test_enable (scan_en),
    .clk_gated   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_re <= slot_data[31:16];
    low_im <= slot_data[15:0];
  end

  always_comb begin
    case ({age1_half_exponent, 1'b0})
      5'd0: begin
        twiddle_cos = 16'sd16384;
        twiddle_sin = 16'sd0;
      end
      5'd1: begin
        twiddle_cos = 16'sd16305;
        twiddle_sin = 16'sd1606;
      end
      5'd2: begin
        twiddle_cos = 16'sd16069;
        twiddle_sin = 16'sd3196;
      end
      5'd3: begin
        twiddle_cos = 16'sd15679;
        twiddle_sin = 16'sd4756;
      end
      5'd4: begin
        twiddle_cos = 16'sd15137;
        twiddle_sin = 16'sd6270;
      end
      5'd5: begin
        twiddle_cos = 16'sd14449;
        twiddle_sin = 16'sd7723;
      end
      5'd6: begin
        twiddle_cos = 16'sd13623;
        twiddle_sin = 16'sd9102;
      end
      5'd7: begin
        twiddle_cos = 16'sd12665;
        twiddle_sin = 16'sd10394;
      end
      5'd8: begin
        twiddle_cos = 16'sd11585;
        twiddle_sin = 16'sd11585;
      end
      5'd9: begin
        twiddle_cos = 16'sd10394;
        twiddle_sin = 16'sd12665;
      end
      5'd10: begin
        twiddle_cos = 16'sd9102;
        twiddle_sin = 16'sd13623;
      end
      5'd11: begin
        twiddle_cos = 16'sd7723;
        twiddle_sin = 16'sd14449;
      end
      5'd12: begin
        twiddle_cos = 16'sd6270;
        twiddle_sin = 16'sd15137;
      end
      5'd13: begin
        twiddle_cos = 16'sd4756;
        twiddle_sin = 16'sd15679;
      end
      5'd14: begin
        twiddle_cos = 16'sd3196;
        twiddle_sin = 16'sd16069;
      end
      5'd15: begin
        twiddle_cos = 16'sd1606;
        twiddle_sin = 16'sd16305;
      end
      5'd16: begin
        twiddle_cos = 16'sd0;
        twiddle_sin = 16'sd16384;
      end
      5'd17: begin
        twiddle_cos = -16'sd1606;
        twiddle_sin = 16'sd16305;
      end
      5'd18: begin
        twiddle_cos = -16'sd3196;
        twiddle_sin = 16'sd16069;
      end
      5'd19: begin
        twiddle_cos = -16'sd4756;
        twiddle_sin = 16'sd15679;
      end
      5'd20: begin
        twiddle_cos = -16'sd6270;
        twiddle_sin = 16'sd15137;
      end
      5'd21: begin
        twiddle_cos = -16'sd7723;
        twiddle_sin = 16'sd14449;
      end
      5'd22: begin
        twiddle_cos = -16'sd9102;
        twiddle_sin = 16'sd13623;
      end
      5'd23: begin
        twiddle_cos = -16'sd10394;
        twiddle_sin = 16'sd12665;
      end
      5'd24: begin
        twiddle_cos = -16'sd11585;
        twiddle_sin = 16'sd11585;
      end
      5'd25: begin
        twiddle_cos = -16'sd12665;
        twiddle_sin = 16'sd10394;
      end
      5'd26: begin
        twiddle_cos = -16'sd13623;
        twiddle_sin = 16'sd9102;
      end
      5'd27: begin
        twiddle_cos = -16'sd14449;
        twiddle_sin = 16'sd7723;
      end
      5'd28: begin
        twiddle_cos = -16'sd15137;
        twiddle_sin = 16'sd6270;
      end
      5'd29: begin
        twiddle_cos = -16'sd15679;
        twiddle_sin = 16'sd4756;
      end
      5'd30: begin
        twiddle_cos = -16'sd16069;
        twiddle_sin = 16'sd3196;
      end
      default: begin
        twiddle_cos = -16'sd16305;
        twiddle_sin = 16'sd1606;
      end
    endcase
  end

  logic butterfly_clk;

  clock_gate u_cg_butterfly (
    .clk         (clk),
    .enable      (age[1]),
    .test_enable (scan_en),
    .clk_gated   (butterfly_clk)
  );

  always_ff @(posedge butterfly_clk) begin
    sum_re      <= 16'((17'(low_re) + 17'($signed(slot_data[31:16])) + 17'sd1) >>> 1);
    sum_im      <= 16'((17'(low_im) + 17'($signed(slot_data[15:0])) + 17'sd1) >>> 1);
    diff_re     <= 17'(low_re) - 17'($signed(slot_data[31:16]));
    diff_im     <= 17'(low_im) - 17'($signed(slot_data[15:0]));
    coef_cos    <= twiddle_cos;
    coef_sin    <= twiddle_sin;
    sum_offset  <= age1_low;
    diff_offset <= age1_high;
    sum_final   <= age1_final;
    diff_final  <= age1_final;
  end

  always_ff @(posedge clk) begin
    if (age[3]) begin
      diff_offset_late <= diff_offset;
      diff_final_late  <= diff_final;
    end
  end

  // (re + j im)(cos - j sin) with the cos products in one multiplier and the sin products in the other
  assign mult_diff_cos = age[2] ? diff_re : diff_im;
  assign mult_diff_sin = age[2] ? diff_im : diff_re;

  // the operands change only in age 2 and 3, and the last stage settles in age 5
  assign multiplier_load = age[2] || age[3] || age[4] || age[5];

  fft_multiplier u_multiplier_cos (
    .scan_en (scan_en),
    .clk     (clk),
    .enable  (multiplier_load),
    .a       (mult_diff_cos),
    .b       (coef_cos),
    .product (product_cos)
  );

  fft_multiplier u_multiplier_sin (
    .scan_en (scan_en),
    .clk     (clk),
    .enable  (multiplier_load),
    .a       (mult_diff_sin),
    .b       (coef_sin),
    .product (product_sin)
  );

  logic signed [32:0] rot_sum;
  logic signed [32:0] rot_difference;
  logic signed [17:0] rot_sum_high;
  logic signed [17:0] rot_difference_high;

  assign rot_sum             = product_cos + product_sin + 33'sd16384;
  assign rot_difference      = product_cos - product_sin + 33'sd16384;
  assign rot_sum_high        = rot_sum[32:15];
  assign rot_difference_high = rot_difference[32:15];

  logic rot_re_clk;
  logic rot_im_clk;

  clock_gate u_cg_rot_re (
    .clk         (clk),
    .enable      (age[5]),
    .test_enable (scan_en),
    .clk_gated   (rot_re_clk)
  );

  clock_gate u_cg_rot_im (
    .clk         (clk),
    .enable      (age[6]),
    .test_enable (scan_en),
    .clk_gated   (rot_im_clk)
  );

  always_ff @(posedge rot_re_clk) begin
    rot_re           <= rot_sum_high[15:0];
    diff_offset_last <= diff_offset_late;
    diff_final_last  <= diff_final_late;
  end

  always_ff @(posedge rot_im_clk) begin
    rot_im <= rot_difference_high[15:0];
  end

  // write queue on port 0, behind the stage-one writes of the psync
  always_comb begin
    push      = 1'b0;
    push_word = {sum_offset, sum_re, sum_im};
    if (age[2]) begin
      push = 1'b1;
    end
    if (age[7]) begin
      push      = 1'b1;
      push_word = {diff_offset_last, rot_re, rot_im};
    end
  end

  assign write_ready = (wq_count != 4'd0) || push;
  assign write_word  = (wq_count != 4'd0) ? wq[wq_head] : push_word;
  assign bypass      = push && (wq_count == 4'd0) && !st1_we;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wq_head  <= 3'd0;
      wq_tail  <= 3'd0;
      wq_count <= 4'd0;
    end else begin
      if (push && !bypass) begin
        wq_tail <= wq_tail + 3'd1;
      end
      if (wq_count != 4'd0 && !st1_we) begin
        wq_head <= wq_head + 3'd1;
      end
      wq_count <= wq_count + {3'd0, push && !bypass} - {3'd0, wq_count != 4'd0 && !st1_we};
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_wq
    logic wq_clk;

    clock_gate u_cg_wq (
      .clk         (clk),
      .enable      (push && !bypass && wq_tail == 3'(i)),
      .test_enable (scan_en),
      .clk_gated   (wq_clk)
    );

    always_ff @(posedge wq_clk) begin
      wq[i] <= push_word;
    end
  end

  always_comb begin
    win_wr_en   = 4'd0;
    win_wr_addr = {job_chan, write_word[37:32]};
    win_wr_data = write_word[31:0];
    if (st1_we) begin
      win_wr_en[st1_slot] = 1'b1;
      win_wr_addr         = st1_addr;
      win_wr_data         = st1_data;
    end else if (write_ready) begin
      win_wr_en[job_slot] = 1'b1;
    end
  end

  // guard test: the magnitudes of the last stage's outputs summed over the guard bins (DC and 26
  // to 38) and over the used bins; an OFDM symbol leaves the guard bins nearly empty, white noise
  // does not
  logic        final_push;
  logic [5:0]  final_offset;
  logic [5:0]  final_bin;
  logic [15:0] final_abs_re;
  logic [15:0] final_abs_im;
  logic [15:0] final_high;
  logic [15:0] final_low;
  logic [16:0] final_magnitude;
  logic        final_guard;
  logic signed [23:0] balance;

  assign final_push   = (age[2] && sum_final) || (age[7] && diff_final_last);
  assign final_offset = age[7] ? diff_offset_last : sum_offset;
  assign final_bin    = {final_offset[0], final_offset[1], final_offset[2], final_offset[3], final_offset[4],
                         final_offset[5]};
  assign final_abs_re = push_word[31] ? 16'(-$signed(push_word[31:16])) : push_word[31:16];
  assign final_abs_im = push_word[15] ? 16'(-$signed(push_word[15:0])) : push_word[15:0];
  assign final_high   = (final_abs_re > final_abs_im) ? final_abs_re : final_abs_im;
  assign final_low    = (final_abs_re > final_abs_im) ? final_abs_im : final_abs_re;
  assign final_magnitude = 17'(final_high) + 17'(final_low >> 2) + 17'(final_low >> 3);
  assign final_guard  = final_bin == 6'd0 || (final_bin >= 6'd26 && final_bin <= 6'd38);

  // the magnitude is registered before it is summed
  logic        summed_push;
  logic        summed_guard;
  logic [16:0] summed_magnitude;
  logic [1:0]  band_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      summed_push <= 1'b0;
    end else begin
      summed_push <= final_push;
    end
  end

  always_ff @(posedge clk) begin
    if (final_push) begin
      summed_guard     <= final_guard;
      summed_magnitude <= final_magnitude;
    end
  end

  // used bins count up and guard bins eight times down, so the slot passes when the balance ends
  // above zero, that is when 8 guard < used
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      balance <= '0;
    end else if (queue_take) begin
      balance <= '0;
    end else if (summed_push && summed_guard) begin
      balance <= balance - (24'(summed_magnitude) << 3);
    end else if (summed_push) begin
      balance <= balance + 24'(summed_magnitude);
    end
  end

  // the verdict is given one cycle after the tracker starts, when the last magnitude is summed; the
  // next job takes its descriptor and clears the balance at the end of that cycle at the earliest
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_wait <= 2'b00;
    end else begin
      band_wait <= {band_wait[0], state == DRAIN && reserved == 4'd0};
    end
  end

  assign band_done = band_wait[1];
  assign band_chan = job_chan;
  assign band_slot = job_slot;
  assign band_pass = !balance[23] && balance != 24'sd0;

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) !(sym_done && queue_count == 4'd8));

  assert property (@(posedge clk) disable iff (!rst_n) reserved <= 4'd8);

  // the sum and the rotated difference of two butterflies are never pushed in one cycle
  assert property (@(posedge clk) disable iff (!rst_n) !(age[2] && age[7]));

  // no result of the next job is summed before the verdict is taken
  assert property (@(posedge clk) disable iff (!rst_n) band_wait != 2'b00 |-> !final_push && !summed_push);

  // the tracker reads only between trk_start and trk_done, and the job pipeline is then empty
  assert property (@(posedge clk) disable iff (!rst_n) trk_rd_en |-> state == TRACK);

  assert property (@(posedge clk) disable iff (!rst_n) state == TRACK |-> age == '0);

  // the psync never writes the slot that is being transformed
  assert property (@(posedge clk) disable iff (!rst_n)
    st1_we && state != IDLE |-> !(st1_slot == job_slot && st1_addr[8:6] == job_chan));

  assert property (@(posedge clk) disable iff (!rst_n)
    age[5] |-> rot_sum_high[17:15] == {3{rot_sum_high[15]}});

  assert property (@(posedge clk) disable iff (!rst_n)
    age[6] |-> rot_difference_high[17:15] == {3{rot_difference_high[15]}});

endmodule
