module fft_multiplier (
  input  logic               scan_en,
  input  logic               clk,
  input  logic               enable,
  input  logic signed [16:0] a,
  input  logic signed [15:0] b,
  output logic signed [32:0] product
);

  logic signed [21:0] nibble_product [4];
  logic signed [21:0] part [4];
  logic signed [25:0] upper;
  logic signed [25:0] lower;

  // four nibble products, then two pair sums, then the total
  assign nibble_product[3] = a * $signed(b[15:12]);
  assign nibble_product[2] = a * $signed({1'b0, b[11:8]});
  assign nibble_product[1] = a * $signed({1'b0, b[7:4]});
  assign nibble_product[0] = a * $signed({1'b0, b[3:0]});

  logic pipeline_clk;

  clock_gate u_cg_pipeline (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .clk_gated   (pipeline_clk)
  );

  always_ff @(posedge pipeline_clk) begin
    for (int index = 0; index < 4; index++) begin
      part[index] <= nibble_product[index];
    end
  end

  always_ff @(posedge pipeline_clk) begin
    upper <= (26'(part[3]) <<< 4) + 26'(part[2]);
    lower <= (26'(part[1]) <<< 4) + 26'(part[0]);
  end

  always_ff @(posedge pipeline_clk) begin
    product <= (33'(upper) <<< 8) + 33'(lower);
  end

endmodule
