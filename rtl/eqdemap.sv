module eqdemap (
  input  logic        scan_en,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        eqd_valid,
  input  logic [29:0] eqd_re,
  input  logic [29:0] eqd_im,
  input  logic [27:0] eqd_energy,
  input  logic [1:0]  eqd_mod,
  input  logic [5:0]  eqd_level,
  input  logic        eqd_mantissa,
  input  logic [2:0]  eqd_chan,
  input  logic        eqd_first,

  output logic        llr_valid,
  output logic [2:0]  llr_chan,
  output logic [7:0]  llr_pair,
  output logic        llr_first
);

  localparam logic signed [13:0] NORM_MAX = 14'sd8191;
  localparam logic signed [13:0] NORM_MIN = -14'sd8192;

  // stage[i] is the subcarrier that entered i + 1 cycles ago
  logic [8:0]         stage;
  logic [8:0]         first_stage;
  logic [1:0]         element;
  logic [1:0]         modulation;
  logic [2:0]         channel;
  logic               mantissa;
  logic [4:0]         shift;
  logic [5:0]         unclamped_shift;

  // normalisation
  logic signed [29:0] selected;
  logic               scale_by_three;
  logic signed [32:0] scaled;
  logic signed [32:0] shifted;
  logic signed [32:0] rounded;
  logic [1:0]         scaled_element;
  logic [1:0]         shifted_element;
  logic               shifter_load;
  logic signed [13:0] norm_re;
  logic signed [13:0] norm_im;
  logic signed [13:0] norm_energy;
  logic               norm_load;

  // demapping
  logic signed [15:0] boundary;
  logic signed [15:0] inner;
  logic signed [15:0] magnitude_re;
  logic signed [15:0] magnitude_im;
  logic signed [15:0] ring_re;
  logic signed [15:0] ring_im;
  logic signed [15:0] soft_re;
  logic signed [15:0] soft_im;
  logic signed [15:0] outer_re;
  logic signed [15:0] outer_im;
  logic signed [3:0]  llr [6];
  logic [1:0]         pair_index;

  function automatic logic signed [15:0] magnitude(input logic signed [15:0] value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic logic signed [3:0] quantize(input logic signed [15:0] value);
    logic signed [12:0] scaled_value;
    scaled_value = 13'((value + 16'sd4) >>> 3);
    if (scaled_value > 13'sd7) begin
      return 4'sd7;
    end else if (scaled_value < -13'sd7) begin
      return -4'sd7;
    end else begin
      return 4'(scaled_value);
    end
  endfunction

  // control
  logic job_clk;

  clock_gate u_cg_job (
    .clk         (clk),
    .enable      (eqd_valid),
    .test_enable (scan_en),
    .clk_gated   (job_clk)
  );

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      modulation <= 2'd0;
      channel    <= 3'd0;
      mantissa   <= 1'b0;
      shift      <= 5'd0;
    end else begin
      modulation <= (eqd_mod == 2'd3) ? 2'd0 : eqd_mod;
      channel    <= eqd_chan;
      mantissa   <= eqd_mantissa;
      shift      <= unclamped_shift[5] ? 5'd0 : unclamped_shift[4:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage       <= 9'd0;
      first_stage <= 9'd0;
      element     <= 2'd0;
      pair_index  <= 2'd3;
      llr_valid   <= 1'b0;
      llr_first   <= 1'b0;
      llr_chan    <= 3'd0;
    end else begin
      stage       <= {stage[7:0], eqd_valid};
      first_stage <= {first_stage[7:0], eqd_valid && eqd_first};
      element     <= eqd_valid ? 2'd1 : (element == 2'd0 || element == 2'd2) ? 2'd0 : element + 2'd1;

      llr_valid <= 1'b0;
      llr_first <= 1'b0;
      if (stage[8]) begin
        pair_index <= 2'd0;
      end else if (pair_index != 2'd3) begin
        pair_index <= pair_index + 2'd1;
      end
      if (stage[8]) begin
        llr_valid <= 1'b1;
        llr_first <= first_stage[8];
        llr_chan  <= channel;
      end else if (pair_index < modulation) begin
        llr_valid <= 1'b1;
      end
    end
  end

  // z and e arrive at 1/64 of the pilot energy, and the gains are 2^6, 2^7 and 2^8
  always_comb begin
    case (eqd_mod)
      2'd1:    unclamped_shift = eqd_level - 6'd10;
      2'd2:    unclamped_shift = eqd_level - 6'd11;
      default: unclamped_shift = eqd_level - 6'd9;
    endcase
  end

  // real part, imaginary part and energy pass one shared shifter in turn
  always_comb begin
    if (eqd_valid) begin
      selected = $signed(eqd_re);
    end else if (element == 2'd1) begin
      selected = $signed(eqd_im);
    end else begin
      selected = $signed({2'b0, eqd_energy});
    end
  end

  // the job values are taken with eqd_valid, so the first element uses the inputs directly
  assign scale_by_three = eqd_valid ? eqd_mantissa : mantissa;

  // The inputs and the job values change only with eqd_valid, and the element count
  // returns to zero two cycles later, so both shifter stages are settled four cycles on.
  assign shifter_load = eqd_valid || stage[3:0] != 4'd0;

  logic shifter_clk;

  clock_gate u_cg_shifter (
    .clk         (clk),
    .enable      (shifter_load),
    .test_enable (scan_en),
    .clk_gated   (shifter_clk)
  );

  always_ff @(posedge shifter_clk) begin
    if (scale_by_three) begin
      scaled <= 33'(selected) + (33'(selected) <<< 1);
    end else begin
      scaled <= 33'(selected) <<< 2;
    end
    scaled_element <= eqd_valid ? 2'd0 : element;
  end

  always_ff @(posedge shifter_clk) begin
    if (shift == 5'd0) begin
      shifted <= scaled;
    end else begin
      shifted <= scaled >>> (shift - 5'd1);
    end
    shifted_element <= scaled_element;
  end

  assign rounded = (shift == 5'd0) ? shifted : (shifted + 33'sd1) >>> 1;

  assign norm_load = stage[1] || stage[2] || stage[3];

  logic norm_re_clk;

  clock_gate u_cg_norm_re (
    .clk         (clk),
    .enable      (norm_load && shifted_element == 2'd0),
    .test_enable (scan_en),
    .clk_gated   (norm_re_clk)
  );

  logic norm_im_clk;

  clock_gate u_cg_norm_im (
    .clk         (clk),
    .enable      (norm_load && shifted_element == 2'd1),
    .test_enable (scan_en),
    .clk_gated   (norm_im_clk)
  );

  logic norm_energy_clk;

  clock_gate u_cg_norm_energy (
    .clk         (clk),
    .enable      (norm_load && shifted_element != 2'd0 && shifted_element != 2'd1),
    .test_enable (scan_en),
    .clk_gated   (norm_energy_clk)
  );

  always_ff @(posedge norm_re_clk) begin
    norm_re <= (rounded > 33'(NORM_MAX)) ? NORM_MAX : (rounded < 33'(NORM_MIN)) ? NORM_MIN : 14'(rounded);
  end

  always_ff @(posedge norm_im_clk) begin
    norm_im <= (rounded > 33'(NORM_MAX)) ? NORM_MAX : (rounded < 33'(NORM_MIN)) ? NORM_MIN : 14'(rounded);
  end

  always_ff @(posedge norm_energy_clk) begin
    norm_energy <= (rounded > 33'(NORM_MAX)) ? NORM_MAX : (rounded < 33'(NORM_MIN)) ? NORM_MIN : 14'(rounded);
  end

  // boundaries near 4/sqrt(10) and 8/sqrt(42) of the energy, halved for the third bit
  logic boundary_clk;

  clock_gate u_cg_boundary (
    .clk         (clk),
    .enable      (stage[4]),
    .test_enable (scan_en),
    .clk_gated   (boundary_clk)
  );

  logic ring_clk;

  clock_gate u_cg_ring (
    .clk         (clk),
    .enable      (stage[5]),
    .test_enable (scan_en),
    .clk_gated   (ring_clk)
  );

  logic outer_clk;

  clock_gate u_cg_outer (
    .clk         (clk),
    .enable      (stage[6]),
    .test_enable (scan_en),
    .clk_gated   (outer_clk)
  );

  logic llr_clk;

  clock_gate u_cg_llr (
    .clk         (clk),
    .enable      (stage[7]),
    .test_enable (scan_en),
    .clk_gated   (llr_clk)
  );

  always_ff @(posedge boundary_clk) begin
    if (modulation == 2'd1) begin
      boundary <= 16'(norm_energy) + 16'(norm_energy >>> 2) + 16'(norm_energy >>> 6);
    end else begin
      boundary <= 16'(norm_energy) + 16'(norm_energy >>> 2) - 16'(norm_energy >>> 6);
    end
    magnitude_re <= magnitude(16'(norm_re));
    magnitude_im <= magnitude(16'(norm_im));
    soft_re      <= 16'(norm_re);
    soft_im      <= 16'(norm_im);
  end

  always_ff @(posedge ring_clk) begin
    ring_re <= magnitude_re - boundary;
    ring_im <= magnitude_im - boundary;
    inner   <= boundary >>> 1;
  end

  always_ff @(posedge outer_clk) begin
    outer_re <= magnitude(ring_re) - inner;
    outer_im <= magnitude(ring_im) - inner;
  end

  always_ff @(posedge llr_clk) begin
    llr[0] <= quantize(soft_re);
    llr[1] <= quantize(soft_im);
    llr[2] <= quantize(ring_re);
    llr[3] <= quantize(ring_im);
    llr[4] <= quantize(outer_re);
    llr[5] <= quantize(outer_im);
  end

  // pairs in sent order, {c1, c0}
  always_ff @(posedge clk) begin
    case (modulation)
      2'd0: llr_pair <= {llr[1], llr[0]};
      2'd1: begin
        if (stage[8]) begin
          llr_pair <= {llr[2], llr[0]};
        end else begin
          llr_pair <= {llr[3], llr[1]};
        end
      end
      default: begin
        if (stage[8]) begin
          llr_pair <= {llr[2], llr[0]};
        end else if (pair_index == 2'd0) begin
          llr_pair <= {llr[1], llr[4]};
        end else begin
          llr_pair <= {llr[5], llr[3]};
        end
      end
    endcase
  end

endmodule
