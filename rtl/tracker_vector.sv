module tracker_vector (
  input  logic               scan_en,
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [16:0] x_in,
  input  logic signed [16:0] y_in,
  output logic signed [11:0] angle
);

  logic               busy;
  logic [2:0]         iteration;
  logic signed [17:0] x;
  logic signed [17:0] y;
  logic signed [17:0] x_shifted;
  logic signed [17:0] y_shifted;
  logic [11:0]        step_angle;

  // atan(2^-i) in 1/4096 turn
  always_comb begin
    case (iteration)
      3'd0: step_angle = 12'd512;
      3'd1: step_angle = 12'd302;
      3'd2: step_angle = 12'd160;
      3'd3: step_angle = 12'd81;
      3'd4: step_angle = 12'd41;
      3'd5: step_angle = 12'd20;
      3'd6: step_angle = 12'd10;
      default: step_angle = 12'd5;
    endcase
  end

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      iteration <= 3'd0;
    end else if (start) begin
      busy      <= 1'b1;
      iteration <= 3'd0;
    end else if (busy) begin
      iteration <= iteration + 3'd1;
      if (iteration == 3'd7) begin
        busy <= 1'b0;
      end
    end
  end

  // fold the left half-plane first, then rotate y towards zero
  logic vector_clk;

  clock_gate u_cg_vector (
    .clk         (clk),
    .enable      (start || busy),
    .test_enable (scan_en),
    .clk_gated   (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    if (start) begin
      if (x_in < 0) begin
        x     <= -18'(x_in);
        y     <= -18'(y_in);
        angle <= 12'sh800;
      end else begin
        x     <= 18'(x_in);
        y     <= 18'(y_in);
        angle <= 12'sd0;
      end
    end else begin
      if (y >= 0) begin
        x     <= x + y_shifted;
        y     <= y - x_shifted;
        angle <= angle + $signed(step_angle);
      end else begin
        x     <= x - y_shifted;
        y     <= y + x_shifted;
        angle <= angle - $signed(step_angle);
      end
    end
  end

endmodule
