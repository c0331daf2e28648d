module cordic (
  input  logic        scan_en,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_vector,
  input  logic [17:0] in_x,
  input  logic [17:0] in_y,
  input  logic [15:0] in_z,
  output logic [17:0] out_x,
  output logic [17:0] out_y,
  output logic [15:0] out_z
);

  localparam int STAGES = 14;

  function automatic logic [16:0] arctan(input int index);
    case (index)
      0:       arctan = 17'd8192;
      1:       arctan = 17'd4836;
      2:       arctan = 17'd2555;
      3:       arctan = 17'd1297;
      4:       arctan = 17'd651;
      5:       arctan = 17'd326;
      6:       arctan = 17'd163;
      7:       arctan = 17'd81;
      8:       arctan = 17'd41;
      9:       arctan = 17'd20;
      10:      arctan = 17'd10;
      11:      arctan = 17'd5;
      12:      arctan = 17'd3;
      default: arctan = 17'd1;
    endcase
  endfunction

  logic               load_vector;
  logic signed [20:0] load_x;
  logic signed [20:0] load_y;
  logic [15:0]        load_z;

  typedef logic signed [20:0] xy_word_t;
  typedef logic signed [16:0] angle_word_t;

  logic [STAGES:0]        vector;
  xy_word_t [STAGES:0]    x;
  xy_word_t [STAGES:0]    y;
  angle_word_t [STAGES:0] z;

  logic signed [20:0] gain_x_high;
  logic signed [20:0] gain_x_low;
  logic signed [20:0] gain_y_high;
  logic signed [20:0] gain_y_low;
  logic signed [17:0] gain_x;
  logic signed [17:0] gain_y;
  logic [15:0]        gain_z;

  // Each stage is clocked only in the cycle its operand arrives. Between loads it would
  // recompute the value it holds, so the results match those of a free-running pipeline.
  logic [STAGES+2:0] advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= '0;
    end else begin
      advance <= {advance[STAGES+1:0], in_valid};
    end
  end

  // operands are held between issues so that the idle pipeline does not toggle
  logic load_clk;

  clock_gate u_cg_load (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .clk_gated   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_vector <= in_vector;
    load_x      <= {in_x, 3'b000};
    load_y      <= {in_y, 3'b000};
    load_z      <= in_z;
  end

  // quarter turns
  logic quarter_clk;

  clock_gate u_cg_quarter (
    .clk         (clk),
    .enable      (advance[0]),
    .test_enable (scan_en),
    .clk_gated   (quarter_clk)
  );

  always_ff @(posedge quarter_clk) begin
    vector[0] <= load_vector;
    if (load_vector) begin
      if (!load_x[20]) begin
        x[0] <= load_x;
        y[0] <= load_y;
        z[0] <= 17'sd0;
      end else if (!load_y[20]) begin
        x[0] <= load_y;
        y[0] <= -load_x;
        z[0] <= 17'sd16384;
      end else begin
        x[0] <= -load_y;
        y[0] <= load_x;
        z[0] <= -17'sd16384;
      end
    end else begin
      case (load_z[15:14])
        2'b01: begin
          x[0] <= -load_y;
          y[0] <= load_x;
          z[0] <= $signed({load_z[15], load_z}) - 17'sd16384;
        end
        2'b10: begin
          x[0] <= load_y;
          y[0] <= -load_x;
          z[0] <= $signed({load_z[15], load_z}) + 17'sd16384;
        end
        default: begin
          x[0] <= load_x;
          y[0] <= load_y;
          z[0] <= $signed({load_z[15], load_z});
        end
      endcase
    end
  end

  // micro-rotations
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic up;
    logic stage_clk;

    assign up = vector[stage] ? y[stage][20] : !z[stage][16];

    clock_gate u_cg_stage (
      .clk         (clk),
      .enable      (advance[stage+1]),
      .test_enable (scan_en),
      .clk_gated   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      vector[stage+1] <= vector[stage];
      if (up) begin
        x[stage+1] <= x[stage] - (y[stage] >>> stage);
        y[stage+1] <= y[stage] + (x[stage] >>> stage);
        z[stage+1] <= z[stage] - arctan(stage);
      end else begin
        x[stage+1] <= x[stage] + (y[stage] >>> stage);
        y[stage+1] <= y[stage] - (x[stage] >>> stage);
        z[stage+1] <= z[stage] + arctan(stage);
      end
    end
  end

  // gain of 1/K as 2^-1 + 2^-3 - 2^-6 - 2^-9, with the rounding constant in the low term
  logic gain_clk;

  clock_gate u_cg_gain (
    .clk         (clk),
    .enable      (advance[STAGES+1]),
    .test_enable (scan_en),
    .clk_gated   (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    gain_x_high <= (x[STAGES] >>> 1) + (x[STAGES] >>> 3);
    gain_x_low  <= (x[STAGES] >>> 6) + (x[STAGES] >>> 9) - 21'sd4;
    gain_y_high <= (y[STAGES] >>> 1) + (y[STAGES] >>> 3);
    gain_y_low  <= (y[STAGES] >>> 6) + (y[STAGES] >>> 9) - 21'sd4;
    gain_z      <= z[STAGES][15:0];
  end

  assign gain_x = 18'((gain_x_high - gain_x_low) >>> 3);
  assign gain_y = 18'((gain_y_high - gain_y_low) >>> 3);

  logic out_clk;

  clock_gate u_cg_out (
    .clk         (clk),
    .enable      (advance[STAGES+2]),
    .test_enable (scan_en),
    .clk_gated   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_x <= gain_x;
    out_y <= gain_y;
    out_z <= gain_z;
  end

endmodule
