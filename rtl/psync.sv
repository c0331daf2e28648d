module psync (
  input  logic        scan_en,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fifo_valid,
  input  logic [27:0] fifo_data,
  output logic        fifo_pop,

  input  logic [7:0]  cfg_chan_en,
  input  logic [15:0] cfg_chan_mod,
  input  logic [47:0] cfg_frame_len,

  output logic        ram_en,
  output logic        ram_we,
  output logic [3:0]  ram_wmask,
  output logic [7:0]  ram_addr,
  output logic [31:0] ram_wdata,
  input  logic [31:0] ram_rdata,

  output logic        st1_we,
  output logic [1:0]  st1_slot,
  output logic [8:0]  st1_addr,
  output logic [31:0] st1_data,

  output logic        sym_done,
  output logic [2:0]  sym_chan,
  output logic [1:0]  sym_slot,
  output logic [3:0]  sym_valid,
  output logic        eq_valid,
  output logic [1:0]  eq_mod,
  output logic        eq_first,

  input  logic        band_done,
  input  logic [2:0]  band_chan,
  input  logic [1:0]  band_slot,
  input  logic        band_pass,

  output logic [7:0]  lock,
  output logic        ev_gap
);

  localparam logic [6:0] SYMBOL_LAST   = 7'd74;
  localparam logic [6:0] WINDOW_START  = 7'd8;
  localparam logic [6:0] SECOND_HALF   = WINDOW_START + 7'd32;
  localparam logic [6:0] BODY_LAST     = WINDOW_START + 7'd63;
  localparam logic [6:0] FALL_POSITION = 7'd1;
  localparam logic [6:0] FALL_LAST     = 7'd30;
  localparam logic [6:0] CONFIRM_LAST  = FALL_POSITION + FALL_LAST;
  localparam logic [6:0] RISE_FIRST    = SYMBOL_LAST + 7'd1 - 7'd37;
  localparam logic [6:0] RISE_LAST     = RISE_FIRST + FALL_LAST;
  localparam logic [4:0] ARM_COUNT     = 5'd16;
  localparam logic [23:0] MIN_POWER    = 24'd64;
  // R holds S2 through the sample 32 back until about position 38 of the next symbol
  localparam logic [6:0] QUIET_FIRST   = SECOND_HALF;
  localparam logic [4:0] QUIET_BOUND   = 5'd16;
  localparam logic [5:0] STEADY_MIN    = 6'd32;
  localparam logic [4:0] STRONG_MIN    = 5'd24;
  localparam logic [6:0] VERIFY_SYMBOL = 7'd2;

  // phases of the 16-cycle sample slot
  localparam logic [3:0] PH_POP        = 4'd0;
  localparam logic [3:0] PH_ROTATE     = 4'd1;
  localparam logic [3:0] PH_PAST       = 4'd3;
  localparam logic [3:0] PH_TWIDDLE    = 4'd4;
  localparam logic [3:0] PH_VECTOR     = 4'd5;
  localparam logic [3:0] PH_LEAK       = 4'd14;
  localparam logic [3:0] PH_UPDATE     = 4'd15;
  localparam logic [3:0] PH_ABS        = 4'd0;
  localparam logic [3:0] PH_LEVEL      = 4'd1;
  localparam logic [3:0] PH_COMPARE    = 4'd2;
  localparam logic [3:0] PH_DECIDE     = 4'd3;
  localparam logic [3:0] PH_SECOND     = 4'd6;
  localparam logic [3:0] PH_DONE       = 4'd7;
  localparam logic [3:0] PH_HANDOVER   = 4'd2;
  localparam logic [3:0] PH_FLIGHT     = 4'd8;

  logic [3:0] phase;

  // input word
  logic        in_valid;
  logic        in_gap;
  logic [2:0]  in_chan;
  logic [11:0] in_i;
  logic [11:0] in_q;

  // per-channel oscillator and delay line
  logic [20:0] acc [8];
  logic [15:0] freq [8];
  logic [15:0] freq_next [8];
  logic [7:0]  freq_pending;
  logic [2:0]  freq_index [8];
  logic [2:0]  sample_index [8];
  logic [4:0]  pointer [8];
  logic [5:0]  fill [8];

  // per-channel correlator
  typedef logic signed [24:0] corr_word_t;
  typedef logic signed [29:0] snap_word_t;
  corr_word_t [7:0] corr_re;
  corr_word_t [7:0] corr_im;
  corr_word_t [7:0] power;
  snap_word_t [7:0] snap_re;
  snap_word_t [7:0] snap_im;
  logic [4:0]         run [8];
  logic [6:0]         since_rise [8];
  logic [5:0]         steady [8];
  logic [4:0]         strong_count [8];
  logic [23:0]        arming [8];

  // per-channel frame tracking
  logic [7:0]  locked;
  logic [7:0]  provisional;
  logic [7:0]  held;
  logic [1:0]  probe_slot [8];
  logic [1:0]  passed [8];
  logic [6:0]  position [8];
  logic [6:0]  symbol [8];
  logic [5:0]  frame_len [8];
  logic [1:0]  modulation [8];
  logic [1:0]  transformed [8];
  logic [1:0]  slot [8];
  logic [3:0]  history_new [8];
  logic [3:0]  history_old [8];
  logic [22:0] reference [8];
  logic [4:0]  loud_count [8];
  logic [7:0]  faint;

  // sample context, one generation per slot
  logic        ctx_a_valid;
  logic        ctx_a_gap;
  logic        ctx_a_trusted;
  logic [2:0]  ctx_a_chan;
  logic [4:0]  ctx_a_pointer;
  logic [2:0]  ctx_a_index;
  logic        ctx_b_valid;
  logic        ctx_b_gap;
  logic        ctx_b_trusted;
  logic [2:0]  ctx_b_chan;
  logic [4:0]  ctx_b_pointer;
  logic [2:0]  ctx_b_index;
  logic        ctx_c_valid;
  logic        ctx_c_gap;
  logic        ctx_c_trusted;
  logic [2:0]  ctx_c_chan;
  logic [2:0]  ctx_c_index;

  // derotated sample and its partner 32 samples back
  logic signed [15:0] past_re;
  logic signed [15:0] past_im;
  logic signed [15:0] now_re;
  logic signed [15:0] now_im;
  logic signed [15:0] old_re;
  logic signed [15:0] old_im;
  logic signed [15:0] sum_re;
  logic signed [15:0] sum_im;
  logic signed [16:0] diff_re;
  logic signed [16:0] diff_im;

  // correlation products
  logic signed [11:0] mult_a;
  logic signed [11:0] mult_b;
  logic signed [23:0] product;
  logic signed [24:0] prod_re;
  logic signed [24:0] prod_im;
  logic signed [25:0] prod_energy;
  logic signed [25:0] step_re;
  logic signed [25:0] step_im;
  logic signed [25:0] step_power;
  logic signed [24:0] new_re;
  logic signed [24:0] new_im;
  logic [23:0]        new_power;
  logic [23:0]        larger;
  logic [23:0]        smaller;
  logic [27:0]        power_five;
  logic               loud;
  logic [24:0]        level;
  logic               high;
  logic               keep;
  logic               strong_level;

  // decision of the frame tracker
  logic        cur_locked;
  logic [4:0]  cur_run;
  logic [6:0]  cur_since_rise;
  logic [5:0]  cur_steady;
  logic [4:0]  cur_strong;
  logic [23:0] cur_arming;
  logic [6:0]  cur_position;
  logic [6:0]  cur_symbol;
  logic [5:0]  cur_len;
  logic [1:0]  cur_mod;
  logic [1:0]  cur_transformed;
  logic [1:0]  cur_slot;
  logic [3:0]  cur_history_new;
  logic [3:0]  cur_history_old;
  logic signed [29:0] cur_snap_re;
  logic signed [29:0] cur_snap_im;
  logic               cur_opposed;
  logic               on_grid;
  logic        cur_in_sync;
  logic        cur_after_sync;
  logic        cur_counted;
  logic [4:0]  cur_loud_count;
  logic        cur_faint;
  logic        cur_quiet;

  logic        dec_stage;
  logic        dec_done;
  logic [2:0]  dec_chan;
  logic [4:0]  dec_offset;
  logic [1:0]  dec_slot;
  logic [2:0]  dec_valid;
  logic [3:0]  dec_history;
  logic        late_stage;
  logic        late_done;
  logic [2:0]  late_chan;
  logic [4:0]  late_offset;
  logic [1:0]  late_slot;
  logic [2:0]  late_valid;
  logic [3:0]  late_history;

  logic [2:0]  sym_older;

  // frequency estimate
  logic               vec_request;
  logic [2:0]         vec_chan;
  logic [2:0]         vec_index;
  logic               flight_valid;
  logic [2:0]         flight_chan;
  logic [2:0]         flight_index;
  logic               result_valid;
  logic [2:0]         result_chan;
  logic [2:0]         result_index;
  logic signed [29:0] vec_re;
  logic signed [29:0] vec_im;
  logic [17:0]        vec_x;
  logic [17:0]        vec_y;

  // shared cordic
  logic        cordic_valid;
  logic        cordic_vector;
  logic [17:0] cordic_x;
  logic [17:0] cordic_y;
  logic [15:0] cordic_z;
  logic [17:0] cordic_out_x;
  logic [17:0] cordic_out_y;
  logic [15:0] cordic_out_z;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 4'd0;
    end else begin
      phase <= phase + 4'd1;
    end
  end

  // pop
  assign fifo_pop = (phase == PH_POP) && fifo_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= fifo_pop;
    end
  end

  logic input_clk;

  clock_gate u_cg_input (
    .clk         (clk),
    .enable      (fifo_pop),
    .test_enable (scan_en),
    .clk_gated   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_gap  <= fifo_data[27];
    in_chan <= fifo_data[26:24];
    in_i    <= fifo_data[23:12];
    in_q    <= fifo_data[11:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_gap <= 1'b0;
    end else begin
      ev_gap <= in_valid && in_gap;
    end
  end

  // oscillator and delay line
  logic        apply_freq;
  logic [15:0] freq_now;
  logic        trusted_now;

  assign apply_freq  = freq_pending[in_chan] && (sample_index[in_chan] == freq_index[in_chan]);
  assign freq_now    = apply_freq ? freq_next[in_chan] : freq[in_chan];
  assign trusted_now = !in_gap && (fill[in_chan] == 6'd32);

  for (genvar c = 0; c < 8; c++) begin : g_oscillator
    logic sample_load;
    logic oscillator_clk;
    logic freq_clk;
    logic freq_next_clk;

    assign sample_load = in_valid && in_chan == 3'(c);

    // The reset terms clock the reset banks while rst_n is low. A simulation that starts
    // in reset sees no edge on rst_n, and the gated flops would otherwise keep their start value.
    clock_gate u_cg_oscillator (
      .clk         (clk),
      .enable      (sample_load || !rst_n),
      .test_enable (scan_en),
      .clk_gated   (oscillator_clk)
    );

    clock_gate u_cg_freq (
      .clk         (clk),
      .enable      ((sample_load && apply_freq) || !rst_n),
      .test_enable (scan_en),
      .clk_gated   (freq_clk)
    );

    clock_gate u_cg_freq_next (
      .clk         (clk),
      .enable      ((phase == PH_DONE && result_valid && result_chan == 3'(c)) || !rst_n),
      .test_enable (scan_en),
      .clk_gated   (freq_next_clk)
    );

    always_ff @(posedge oscillator_clk or negedge rst_n) begin
      if (!rst_n) begin
        acc[c]          <= 21'd0;
        sample_index[c] <= 3'd0;
        pointer[c]      <= 5'd0;
      end else begin
        acc[c]          <= acc[c] - 21'(signed'(freq_now));
        sample_index[c] <= sample_index[c] + 3'd1;
        pointer[c]      <= pointer[c] + 5'd1;
      end
    end

    always_ff @(posedge freq_clk or negedge rst_n) begin
      if (!rst_n) begin
        freq[c] <= 16'd0;
      end else begin
        freq[c] <= freq_next[c];
      end
    end

    always_ff @(posedge freq_next_clk or negedge rst_n) begin
      if (!rst_n) begin
        freq_next[c]  <= 16'd0;
        freq_index[c] <= 3'd0;
      end else begin
        freq_next[c]  <= freq[c] + cordic_out_z;
        freq_index[c] <= result_index + 3'd4;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_pending <= 8'd0;
    end else begin
      if (in_valid && apply_freq) begin
        freq_pending[in_chan] <= 1'b0;
      end
      if (phase == PH_DONE && result_valid) begin
        freq_pending[result_chan] <= 1'b1;
      end
    end
  end

  // fill counters, all cleared by a gap word
  logic fill_clk;

  clock_gate u_cg_fill (
    .clk         (clk),
    .enable      (in_valid || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (fill_clk)
  );

  always_ff @(posedge fill_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 8; c++) begin
        fill[c] <= 6'd0;
      end
    end else if (in_gap) begin
      for (int c = 0; c < 8; c++) begin
        fill[c] <= 6'd0;
      end
      fill[in_chan] <= 6'd1;
    end else if (fill[in_chan] != 6'd32) begin
      fill[in_chan] <= fill[in_chan] + 6'd1;
    end
  end

  // sample context
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_a_valid <= 1'b0;
      ctx_b_valid <= 1'b0;
      ctx_c_valid <= 1'b0;
    end else if (phase == PH_ROTATE) begin
      ctx_a_valid <= in_valid;
      ctx_b_valid <= ctx_a_valid;
      ctx_c_valid <= ctx_b_valid;
    end
  end

  logic context_clk;

  clock_gate u_cg_context (
    .clk         (clk),
    .enable      (phase == PH_ROTATE),
    .test_enable (scan_en),
    .clk_gated   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    ctx_a_gap     <= in_gap;
    ctx_a_trusted <= trusted_now;
    ctx_a_chan    <= in_chan;
    ctx_a_pointer <= pointer[in_chan];
    ctx_a_index   <= sample_index[in_chan];
    ctx_b_gap     <= ctx_a_gap;
    ctx_b_trusted <= ctx_a_trusted;
    ctx_b_chan    <= ctx_a_chan;
    ctx_b_pointer <= ctx_a_pointer;
    ctx_b_index   <= ctx_a_index;
    ctx_c_gap     <= ctx_b_gap;
    ctx_c_trusted <= ctx_b_trusted;
    ctx_c_chan    <= ctx_b_chan;
    ctx_c_index   <= ctx_b_index;
  end

  // the delay line read takes the oldest sample, which the new one overwrites 18 cycles later
  always_comb begin
    ram_en    = 1'b0;
    ram_we    = 1'b0;
    ram_addr  = {in_chan, pointer[in_chan]};
    ram_wdata = {cordic_out_x[15:0], cordic_out_y[15:0]};
    if (phase == PH_ROTATE && in_valid) begin
      ram_en = 1'b1;
    end
    if (phase == PH_PAST && ctx_b_valid) begin
      ram_en   = 1'b1;
      ram_we   = 1'b1;
      ram_addr = {ctx_b_chan, ctx_b_pointer};
    end
  end

  assign ram_wmask = 4'hf;

  logic past_clk;

  clock_gate u_cg_past (
    .clk         (clk),
    .enable      (phase == PH_PAST),
    .test_enable (scan_en),
    .clk_gated   (past_clk)
  );

  always_ff @(posedge past_clk) begin
    past_re <= ctx_a_trusted ? ram_rdata[31:16] : 16'd0;
    past_im <= ctx_a_trusted ? ram_rdata[15:0] : 16'd0;
    now_re  <= cordic_out_x[15:0];
    now_im  <= cordic_out_y[15:0];
    old_re  <= past_re;
    old_im  <= past_im;
  end

  // stage-one operands
  logic twiddle_clk;

  clock_gate u_cg_twiddle (
    .clk         (clk),
    .enable      (phase == PH_TWIDDLE),
    .test_enable (scan_en),
    .clk_gated   (twiddle_clk)
  );

  always_ff @(posedge twiddle_clk) begin
    sum_re  <= 16'((17'(old_re) + 17'(now_re) + 17'sd1) >>> 1);
    sum_im  <= 16'((17'(old_im) + 17'(now_im) + 17'sd1) >>> 1);
    diff_re <= 17'(old_re) - 17'(now_re);
    diff_im <= 17'(old_im) - 17'(now_im);
  end

  // correlation products, one per cycle
  always_comb begin
    case (phase)
      4'd4: begin
        mult_a = now_re[15:4];
        mult_b = old_re[15:4];
      end
      4'd5: begin
        mult_a = now_im[15:4];
        mult_b = old_im[15:4];
      end
      4'd6: begin
        mult_a = now_im[15:4];
        mult_b = old_re[15:4];
      end
      4'd7: begin
        mult_a = now_re[15:4];
        mult_b = old_im[15:4];
      end
      4'd8: begin
        mult_a = now_re[15:4];
        mult_b = now_re[15:4];
      end
      4'd9: begin
        mult_a = now_im[15:4];
        mult_b = now_im[15:4];
      end
      4'd10: begin
        mult_a = old_re[15:4];
        mult_b = old_re[15:4];
      end
      default: begin
        mult_a = old_im[15:4];
        mult_b = old_im[15:4];
      end
    endcase
  end

  psync_multiplier u_multiplier (
    .scan_en  (scan_en),
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (phase >= 4'd4 && phase <= 4'd11),
    .a        (mult_a),
    .b        (mult_b),
    .product  (product)
  );

  logic prod_re_clk;
  logic prod_im_clk;
  logic prod_energy_clk;

  clock_gate u_cg_prod_re (
    .clk         (clk),
    .enable      (phase == 4'd6 || phase == 4'd7),
    .test_enable (scan_en),
    .clk_gated   (prod_re_clk)
  );

  clock_gate u_cg_prod_im (
    .clk         (clk),
    .enable      (phase == 4'd8 || phase == 4'd9),
    .test_enable (scan_en),
    .clk_gated   (prod_im_clk)
  );

  clock_gate u_cg_prod_energy (
    .clk         (clk),
    .enable      (phase >= 4'd10 && phase <= 4'd13),
    .test_enable (scan_en),
    .clk_gated   (prod_energy_clk)
  );

  always_ff @(posedge prod_re_clk) begin
    if (phase == 4'd6) begin
      prod_re <= 25'(product);
    end else begin
      prod_re <= prod_re + 25'(product);
    end
  end

  always_ff @(posedge prod_im_clk) begin
    if (phase == 4'd8) begin
      prod_im <= 25'(product);
    end else begin
      prod_im <= prod_im - 25'(product);
    end
  end

  always_ff @(posedge prod_energy_clk) begin
    if (phase == 4'd10) begin
      prod_energy <= 26'(product);
    end else begin
      prod_energy <= prod_energy + 26'(product);
    end
  end

  // leaky sums over about four samples
  logic step_clk;

  clock_gate u_cg_step (
    .clk         (clk),
    .enable      (phase == PH_LEAK),
    .test_enable (scan_en),
    .clk_gated   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_re    <= 26'(prod_re) - 26'(corr_re[ctx_b_chan]);
    step_im    <= 26'(prod_im) - 26'(corr_im[ctx_b_chan]);
    step_power <= (prod_energy >>> 1) - 26'(power[ctx_b_chan]);
  end

  logic signed [24:0] leak_re;
  logic signed [24:0] leak_im;
  logic signed [24:0] leak_power;

  assign leak_re    = ctx_b_trusted ? corr_re[ctx_b_chan] + 25'(step_re >>> 2) : 25'sd0;
  assign leak_im    = ctx_b_trusted ? corr_im[ctx_b_chan] + 25'(step_im >>> 2) : 25'sd0;
  assign leak_power = ctx_b_trusted ? power[ctx_b_chan] + 25'(step_power >>> 2) : 25'(prod_energy >>> 1);

  logic update;
  logic update_clk;

  assign update = phase == PH_UPDATE && ctx_b_valid;

  for (genvar c = 0; c < 8; c++) begin : g_correlation
    logic correlation_clk;

    clock_gate u_cg_correlation (
      .clk         (clk),
      .enable      (update && ctx_b_chan == 3'(c)),
      .test_enable (scan_en),
      .clk_gated   (correlation_clk)
    );

    always_ff @(posedge correlation_clk) begin
      corr_re[c] <= leak_re;
      corr_im[c] <= leak_im;
      power[c]   <= leak_power;
    end
  end

  clock_gate u_cg_update (
    .clk         (clk),
    .enable      (update),
    .test_enable (scan_en),
    .clk_gated   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    new_re    <= leak_re;
    new_im    <= leak_im;
    new_power <= leak_power[23:0];
  end

  // level of the correlation against the power
  logic [23:0] abs_re;
  logic [23:0] abs_im;

  assign abs_re = new_re[24] ? 24'(-new_re) : new_re[23:0];
  assign abs_im = new_im[24] ? 24'(-new_im) : new_im[23:0];

  logic magnitude_clk;
  logic level_clk;

  clock_gate u_cg_magnitude (
    .clk         (clk),
    .enable      (phase == PH_ABS),
    .test_enable (scan_en),
    .clk_gated   (magnitude_clk)
  );

  clock_gate u_cg_level (
    .clk         (clk),
    .enable      (phase == PH_LEVEL),
    .test_enable (scan_en),
    .clk_gated   (level_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    larger     <= (abs_re > abs_im) ? abs_re : abs_im;
    smaller    <= (abs_re > abs_im) ? abs_im : abs_re;
    power_five <= 28'(new_power) + (28'(new_power) << 2);
    loud       <= new_power >= 24'(reference[ctx_b_chan]);
  end

  always_ff @(posedge level_clk) begin
    level <= 25'(larger) + 25'(smaller >> 2) + 25'(smaller >> 3);
  end

  // detector and frame state of the channel
  logic compare_clk;

  // a burst on odd subcarriers replaces a data symbol with a solid plateau whose correlation lies
  // within 7 degrees of 180 (re < -8 |im|), so a locked channel turns such a fall down where it
  // comes on the frame's symbol grid
  logic signed [33:0] snap_below;
  logic signed [33:0] snap_above;

  assign snap_below = 34'(snap_re[ctx_c_chan]) - (34'(snap_im[ctx_c_chan]) <<< 3);
  assign snap_above = 34'(snap_re[ctx_c_chan]) + (34'(snap_im[ctx_c_chan]) <<< 3);

  clock_gate u_cg_compare (
    .clk         (clk),
    .enable      (phase == PH_COMPARE),
    .test_enable (scan_en),
    .clk_gated   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    high            <= ctx_c_trusted && ((28'(level) << 3) >= power_five);
    keep            <= ctx_c_trusted && ((28'(level) << 3) >= (28'(new_power) << 2));
    strong_level    <= ctx_c_trusted && ((28'(level) << 3) >= (28'(new_power) << 3) - 28'(new_power));
    cur_locked      <= locked[ctx_c_chan] && !ctx_c_gap;
    cur_run         <= ctx_c_gap ? 5'd0 : run[ctx_c_chan];
    cur_since_rise  <= since_rise[ctx_c_chan];
    cur_steady      <= ctx_c_gap ? 6'd0 : steady[ctx_c_chan];
    cur_strong      <= ctx_c_gap ? 5'd0 : strong_count[ctx_c_chan];
    cur_arming      <= arming[ctx_c_chan];
    cur_position    <= position[ctx_c_chan];
    cur_symbol      <= symbol[ctx_c_chan];
    cur_len         <= frame_len[ctx_c_chan];
    cur_mod         <= modulation[ctx_c_chan];
    cur_transformed <= transformed[ctx_c_chan];
    cur_slot        <= slot[ctx_c_chan];
    cur_history_new <= history_new[ctx_c_chan];
    cur_history_old <= history_old[ctx_c_chan];
    cur_snap_re     <= snap_re[ctx_c_chan];
    cur_snap_im     <= snap_im[ctx_c_chan];
    cur_opposed     <= snap_below[33] && snap_above[33];
    cur_in_sync     <= symbol[ctx_c_chan] == 7'(frame_len[ctx_c_chan]) + 7'd1;
    cur_after_sync  <= symbol[ctx_c_chan] == 7'(frame_len[ctx_c_chan]) + 7'd2;
    cur_counted     <= symbol[ctx_c_chan] <= 7'd1 && position[ctx_c_chan] >= QUIET_FIRST;
    cur_loud_count  <= loud_count[ctx_c_chan] + 5'(loud && loud_count[ctx_c_chan] != QUIET_BOUND);
    cur_faint       <= loud_count[ctx_c_chan] + 5'(loud) < QUIET_BOUND;
    cur_quiet       <= symbol[ctx_c_chan] == 7'd1 && position[ctx_c_chan] == SYMBOL_LAST && faint[ctx_c_chan]
                       && loud_count[ctx_c_chan] + 5'(loud) < QUIET_BOUND;
  end

  logic               armed;
  logic               fall;
  logic               accept;
  logic               window;
  logic               fresh;
  logic               miss;
  logic               enabled;
  logic [1:0]         cfg_mod;
  logic [5:0]         cfg_len;
  logic [1:0]         take_mod;
  logic [5:0]         take_len;
  logic signed [29:0] snap_base_re;
  logic signed [29:0] snap_base_im;
  logic signed [29:0] next_snap_re;
  logic signed [29:0] next_snap_im;
  logic [4:0]         next_run;
  logic [6:0]         next_since_rise;
  logic [5:0]         next_steady;
  logic [4:0]         next_strong;
  logic               plateau;
  logic               solid;
  logic [23:0]        arming_base;
  logic [23:0]        next_arming;
  logic               charged;
  logic               rise_timed;
  logic [6:0]         rise_position;
  logic               next_locked;
  logic               next_provisional;
  logic               next_held;
  logic [6:0]         stage_position;
  logic [6:0]         stage_symbol;
  logic [1:0]         stage_transformed;
  logic [3:0]         stage_history_new;
  logic [3:0]         stage_history_old;
  logic               stage_now;
  logic               done_now;
  logic [4:0]         offset;
  logic               data_symbol;
  logic [3:0]         info;
  logic [2:0]         valid_now;

  assign armed   = cur_run == ARM_COUNT;
  assign fall    = armed && !keep;
  assign enabled = cfg_chan_en[ctx_c_chan];
  assign cfg_mod = cfg_chan_mod[2*ctx_c_chan +: 2];
  assign cfg_len = cfg_frame_len[6*ctx_c_chan +: 6];

  assign take_mod = (cfg_mod == 2'd3) ? 2'd0 : cfg_mod;
  assign take_len = (cfg_len < 6'd2) ? 6'd2 : cfg_len;

  // silence and noise of a few LSB hold the ratio up through the floor of the shifts, but their
  // arming samples never carry this much power, and the run itself times the frame as before
  assign charged = cur_arming >= MIN_POWER;
  assign window  = (cur_in_sync && cur_position > BODY_LAST) || (cur_after_sync && cur_position <= CONFIRM_LAST);

  // outside the window of a locked frame a fall needs the keep run of an S2 plateau, and then starts
  // a frame afresh; data symbols and noise give such a fall now and then, so a locked channel takes
  // only a solid one; a new frame is held back from the tracker until the FFT finds data symbols 0
  // and 1 nearly empty in their guard subcarriers, and one started by a fall that is not solid
  // raises no lock until then
  assign plateau = cur_steady >= STEADY_MIN;
  assign solid   = cur_strong >= STRONG_MIN;
  assign fresh   = !(cur_locked && window);
  assign accept  = fall && charged && (!fresh || (plateau && (!cur_locked || (solid && !(cur_opposed && on_grid)))));

  // a burst replaces a data symbol, so its fall comes where an S2's would, before the FFT window
  assign on_grid = cur_position <= WINDOW_START || cur_position > BODY_LAST;
  assign miss    = cur_after_sync && cur_position == CONFIRM_LAST;

  assign snap_base_re = (cur_run == 5'd0) ? 30'sd0 : cur_snap_re;
  assign snap_base_im = (cur_run == 5'd0) ? 30'sd0 : cur_snap_im;
  assign next_snap_re = high ? snap_base_re + 30'(new_re) : snap_base_re;
  assign next_snap_im = high ? snap_base_im + 30'(new_im) : snap_base_im;

  // sum of R / 16 over the 16 samples that arm the detector, that is their mean power
  assign arming_base = (cur_run == 5'd0) ? 24'd0 : cur_arming;
  assign next_arming = (high && !armed) ? arming_base + 24'(new_power[23:4]) : arming_base;

  // samples since the high run began, which happens 37 or 38 samples into S2 whatever the data;
  // a run that has not restarted times the frame for a fall up to FALL_LAST into the next symbol
  assign next_since_rise = (high && cur_run == 5'd0) ? 7'd0 : (cur_since_rise == 7'd127) ? cur_since_rise : cur_since_rise + 7'd1;
  assign rise_timed      = next_since_rise >= RISE_FIRST && next_since_rise <= RISE_LAST;
  assign rise_position   = next_since_rise - RISE_FIRST;

  // samples in a row that held keep, and those of them that reached 7/8
  assign next_steady = !keep ? 6'd0 : (cur_steady == 6'd63) ? cur_steady : cur_steady + 6'd1;
  assign next_strong = !keep ? 5'd0 : (cur_strong == 5'd31) ? cur_strong : cur_strong + 5'(strong_level);

  always_comb begin
    if (fall || !(high || armed)) begin
      next_run = 5'd0;
    end else if (high && !armed) begin
      next_run = cur_run + 5'd1;
    end else begin
      next_run = cur_run;
    end
  end

  // lock, confirmation and loss; the enable is taken with the configuration at an accepted S2,
  // so a disabled channel does not lock and a locked one keeps its frame to its next S2
  always_comb begin
    next_locked       = cur_locked;
    next_provisional  = provisional[ctx_c_chan];
    next_held         = held[ctx_c_chan];
    stage_position    = cur_position;
    stage_symbol      = cur_symbol;
    stage_transformed = cur_transformed;
    stage_history_new = cur_history_new;
    stage_history_old = cur_history_old;
    if (accept && enabled) begin
      next_locked      = 1'b1;
      next_provisional = fresh && !solid;
      next_held        = fresh;
      stage_position   = rise_timed ? rise_position : FALL_POSITION;
      stage_symbol     = 7'd0;
      if (fresh) begin
        stage_transformed = 2'd0;
        stage_history_new = 4'd0;
        stage_history_old = 4'd0;
      end
    end else if (accept || (cur_locked && miss)) begin
      next_locked = 1'b0;
    end else if (cur_locked && held[ctx_c_chan] && cur_symbol == VERIFY_SYMBOL && cur_position == BODY_LAST) begin
      // data symbols 0 and 1 must both have passed the guard test before symbol 0 is handed on
      if (passed[ctx_c_chan] == 2'd2) begin
        next_provisional = 1'b0;
        next_held        = 1'b0;
      end else begin
        next_locked = 1'b0;
      end
    end else if (cur_locked && cur_quiet) begin
      next_locked = 1'b0;
    end
  end

  // stage one and the symbol-done descriptor
  assign offset      = 5'(stage_position - SECOND_HALF);
  assign stage_now   = next_locked && stage_position >= SECOND_HALF && stage_position <= BODY_LAST;
  assign done_now    = stage_now && stage_position == BODY_LAST;
  assign data_symbol = stage_symbol < 7'(cur_len);
  assign info        = {data_symbol, data_symbol ? cur_mod : 2'd0, data_symbol && stage_symbol == 7'd0};
  assign valid_now   = {stage_transformed != 2'd0, stage_transformed[1], stage_transformed == 2'd3};

  logic decide;

  assign decide = phase == PH_DECIDE && ctx_c_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked      <= 8'd0;
      provisional <= 8'd0;
      held        <= 8'd0;
    end else if (decide) begin
      if (ctx_c_gap) begin
        locked <= 8'd0;
      end
      locked[ctx_c_chan]      <= next_locked;
      provisional[ctx_c_chan] <= next_provisional;
      held[ctx_c_chan]        <= next_held;
    end
  end

  // a gap word clears the run counters of the other channels
  for (genvar c = 0; c < 8; c++) begin : g_frame
    logic frame_clk;
    logic snap_clk;

    clock_gate u_cg_frame (
      .clk         (clk),
      .enable      ((decide && (ctx_c_gap || ctx_c_chan == 3'(c))) || !rst_n),
      .test_enable (scan_en),
      .clk_gated   (frame_clk)
    );

    always_ff @(posedge frame_clk or negedge rst_n) begin
      if (!rst_n) begin
        run[c]          <= 5'd0;
        since_rise[c]   <= 7'd0;
        steady[c]       <= 6'd0;
        strong_count[c] <= 5'd0;
        arming[c]       <= 24'd0;
        position[c]     <= 7'd0;
        symbol[c]       <= 7'd0;
        frame_len[c]    <= 6'd2;
        modulation[c]   <= 2'd0;
        transformed[c]  <= 2'd0;
        slot[c]         <= 2'd0;
        history_new[c]  <= 4'd0;
        history_old[c]  <= 4'd0;
        reference[c]    <= '0;
        loud_count[c]   <= 5'd0;
        faint[c]        <= 1'b0;
      end else if (ctx_c_chan != 3'(c)) begin
        run[c]          <= 5'd0;
        steady[c]       <= 6'd0;
        strong_count[c] <= 5'd0;
      end else begin
        run[c]          <= next_run;
        since_rise[c]   <= next_since_rise;
        steady[c]       <= next_steady;
        strong_count[c] <= next_strong;
        arming[c]     <= next_arming;
        if (enabled && accept) begin
          frame_len[c]  <= take_len;
          modulation[c] <= take_mod;
          // 3/8 of the arming mean
          reference[c]  <= 23'(cur_arming >> 2) + 23'(cur_arming >> 3);
          loud_count[c] <= 5'd0;
          faint[c]      <= 1'b0;
        end else if (cur_locked && cur_counted && cur_position == SYMBOL_LAST) begin
          loud_count[c] <= 5'd0;
          if (cur_symbol == 7'd0) begin
            faint[c] <= cur_faint;
          end
        end else if (cur_locked && cur_counted) begin
          loud_count[c] <= cur_loud_count;
        end
        if (next_locked) begin
          if (stage_position == SYMBOL_LAST) begin
            position[c] <= 7'd0;
            symbol[c]   <= stage_symbol + 7'd1;
          end else begin
            position[c] <= stage_position + 7'd1;
            symbol[c]   <= stage_symbol;
          end
          transformed[c] <= stage_transformed;
          history_new[c] <= stage_history_new;
          history_old[c] <= stage_history_old;
          if (done_now) begin
            slot[c]        <= cur_slot + 2'd1;
            history_new[c] <= info;
            history_old[c] <= stage_history_new;
            if (stage_transformed != 2'd3) begin
              transformed[c] <= stage_transformed + 2'd1;
            end
          end
        end
      end
    end

    clock_gate u_cg_snap (
      .clk         (clk),
      .enable      (decide && ctx_c_chan == 3'(c)),
      .test_enable (scan_en),
      .clk_gated   (snap_clk)
    );

    always_ff @(posedge snap_clk) begin
      snap_re[c] <= next_snap_re;
      snap_im[c] <= next_snap_im;
    end
  end

  // a provisional frame raises no lock
  assign lock = locked & ~provisional;

  // verdicts of the FFT on data symbols 0 and 1 of a held frame, whose slots are set at its S2; a
  // verdict on an older slot of the channel can still come in after that S2
  for (genvar c = 0; c < 8; c++) begin : g_probe
    logic probed;

    assign probed = band_done && band_chan == 3'(c) && band_pass && locked[c] && held[c]
                    && (band_slot == probe_slot[c] || band_slot == probe_slot[c] + 2'd1);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        probe_slot[c] <= 2'd0;
        passed[c]     <= 2'd0;
      end else if (decide && ctx_c_chan == 3'(c) && enabled && accept && fresh) begin
        probe_slot[c] <= cur_slot;
        passed[c]     <= 2'd0;
      end else if (probed) begin
        passed[c] <= passed[c] + 2'd1;
      end
    end
  end

  // the slot of s always holds a transformed symbol
  assign sym_valid = {1'b1, sym_older};

  // decision handed to the second half of the stage-one pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_stage  <= 1'b0;
      dec_done   <= 1'b0;
      late_stage <= 1'b0;
      late_done  <= 1'b0;
    end else begin
      if (phase == PH_DECIDE) begin
        dec_stage <= ctx_c_valid && stage_now;
        dec_done  <= ctx_c_valid && done_now;
      end
      if (phase == PH_HANDOVER) begin
        late_stage <= dec_stage;
        late_done  <= dec_done;
      end
    end
  end

  logic decision_clk;
  logic handover_clk;

  clock_gate u_cg_decision (
    .clk         (clk),
    .enable      (phase == PH_DECIDE),
    .test_enable (scan_en),
    .clk_gated   (decision_clk)
  );

  clock_gate u_cg_handover (
    .clk         (clk),
    .enable      (phase == PH_HANDOVER),
    .test_enable (scan_en),
    .clk_gated   (handover_clk)
  );

  always_ff @(posedge decision_clk) begin
    dec_chan    <= ctx_c_chan;
    dec_offset  <= offset;
    dec_slot    <= cur_slot;
    dec_valid   <= valid_now;
    dec_history <= {stage_history_old[3] && !next_held, stage_history_old[2:0]};
  end

  always_ff @(posedge handover_clk) begin
    late_chan    <= dec_chan;
    late_offset  <= dec_offset;
    late_slot    <= dec_slot;
    late_valid   <= dec_valid;
    late_history <= dec_history;
  end

  // stage-one writes, the sum at once and the rotated difference after the cordic
  logic signed [16:0] round_x;
  logic signed [16:0] round_y;

  assign round_x = 17'(($signed(cordic_out_x) + 18'sd1) >>> 1);
  assign round_y = 17'(($signed(cordic_out_y) + 18'sd1) >>> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st1_we <= 1'b0;
    end else begin
      st1_we <= (phase == PH_DECIDE && ctx_c_valid && stage_now) || (phase == PH_SECOND && late_stage);
    end
  end

  logic stage_one_clk;

  clock_gate u_cg_stage_one (
    .clk         (clk),
    .enable      (phase == PH_DECIDE || phase == PH_SECOND),
    .test_enable (scan_en),
    .clk_gated   (stage_one_clk)
  );

  always_ff @(posedge stage_one_clk) begin
    if (phase == PH_DECIDE) begin
      st1_slot <= cur_slot;
      st1_addr <= {ctx_c_chan, 1'b0, offset};
      st1_data <= {sum_re, sum_im};
    end else begin
      st1_slot <= late_slot;
      st1_addr <= {late_chan, 1'b1, late_offset};
      st1_data <= {round_x[15:0], round_y[15:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_done <= 1'b0;
    end else begin
      sym_done <= phase == PH_DONE && late_done;
    end
  end

  logic descriptor_clk;

  clock_gate u_cg_descriptor (
    .clk         (clk),
    .enable      (phase == PH_DONE),
    .test_enable (scan_en),
    .clk_gated   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    sym_chan  <= late_chan;
    sym_slot  <= late_slot;
    sym_older <= late_valid;
    eq_valid  <= late_history[3];
    eq_mod    <= late_history[2:1];
    eq_first  <= late_history[0];
  end

  // vectoring of the summed correlation, scaled below 2^15 in steps of two bits
  logic [29:0] vec_abs_re;
  logic [29:0] vec_abs_im;
  logic [29:0] vec_abs;
  logic [15:0] vec_level;
  logic [4:0]  vec_shift;

  assign vec_abs_re = vec_re[29] ? 30'(-vec_re) : vec_re;
  assign vec_abs_im = vec_im[29] ? 30'(-vec_im) : vec_im;
  assign vec_abs    = vec_abs_re | vec_abs_im;

  // zero-extend to whole pairs, because a select past bit 14 reads x and synthesis may take it as 1
  assign vec_level  = {1'b0, vec_abs[29:15]};

  always_comb begin
    vec_shift = 5'd0;
    for (int pair = 0; pair < 8; pair++) begin
      if (vec_level[2*pair +: 2] != 2'd0) begin
        vec_shift = 5'(2 * pair + 2);
      end
    end
  end

  // symbol-aligned channels can have two vectorings in the cordic at once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_request  <= 1'b0;
      flight_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (phase == PH_DECIDE && ctx_c_valid && enabled && accept) begin
        vec_request <= 1'b1;
      end
      if (phase == PH_VECTOR) begin
        vec_request  <= 1'b0;
        flight_valid <= vec_request;
      end
      if (phase == PH_FLIGHT) begin
        result_valid <= flight_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PH_VECTOR) begin
      flight_chan  <= vec_chan;
      flight_index <= vec_index;
    end
    if (phase == PH_FLIGHT) begin
      result_chan  <= flight_chan;
      result_index <= flight_index;
    end
  end

  logic vec_clk;

  clock_gate u_cg_vec (
    .clk         (clk),
    .enable      (phase == PH_DECIDE && enabled && accept),
    .test_enable (scan_en),
    .clk_gated   (vec_clk)
  );

  always_ff @(posedge vec_clk) begin
    vec_chan  <= ctx_c_chan;
    vec_index <= ctx_c_index;
    vec_re    <= next_snap_re;
    vec_im    <= next_snap_im;
  end

  always_ff @(posedge twiddle_clk) begin
    vec_x <= 18'(vec_re >>> vec_shift);
    vec_y <= 18'(vec_im >>> vec_shift);
  end

  // cordic issue slots
  always_comb begin
    cordic_valid  = 1'b0;
    cordic_vector = 1'b0;
    cordic_x      = 18'(signed'({in_i, 3'b000}));
    cordic_y      = 18'(signed'({in_q, 3'b000}));
    cordic_z      = acc[in_chan][20:5];
    case (phase)
      PH_ROTATE: begin
        cordic_valid = in_valid;
      end
      PH_TWIDDLE: begin
        cordic_valid = dec_stage;
        cordic_x     = 18'(diff_re);
        cordic_y     = 18'(diff_im);
        cordic_z     = {6'(6'd0 - {1'b0, dec_offset}), 10'd0};
      end
      PH_VECTOR: begin
        cordic_valid  = vec_request;
        cordic_vector = 1'b1;
        cordic_x      = vec_x;
        cordic_y      = vec_y;
        cordic_z      = 16'd0;
      end
      default: ;
    endcase
  end

  cordic u_cordic (
    .scan_en   (scan_en),
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (cordic_valid),
    .in_vector (cordic_vector),
    .in_x      (cordic_x),
    .in_y      (cordic_y),
    .in_z      (cordic_z),
    .out_x     (cordic_out_x),
    .out_y     (cordic_out_y),
    .out_z     (cordic_out_z)
  );

  // checks
  assert property (@(posedge clk) disable iff (!rst_n)
    phase == PH_PAST && ctx_b_valid |-> cordic_out_x[17:15] == {3{cordic_out_x[15]}} && cordic_out_y[17:15] == {3{cordic_out_y[15]}});

  assert property (@(posedge clk) disable iff (!rst_n)
    phase == PH_SECOND && late_stage |-> round_x[16] == round_x[15] && round_y[16] == round_y[15]);

  assert property (@(posedge clk) disable iff (!rst_n)
    phase == PH_DECIDE && ctx_c_valid && enabled && accept |-> !vec_request);

  // a new frequency must be ready before the sample that takes it
  assert property (@(posedge clk) disable iff (!rst_n)
    in_valid |-> !(vec_request && in_chan == vec_chan && sample_index[in_chan] == vec_index + 3'd4)
              && !(flight_valid && in_chan == flight_chan && sample_index[in_chan] == flight_index + 3'd4)
              && !(result_valid && in_chan == result_chan && sample_index[in_chan] == result_index + 3'd4));

endmodule
