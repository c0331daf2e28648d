module tracker_multiplier (
  input  logic               scan_en,
  input  logic               clk,
  input  logic               enable,
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  output logic signed [31:0] product
);

  logic signed [23:0] high_product;
  logic signed [24:0] low_product;
  logic signed [23:0] high_part;
  logic signed [24:0] low_part;

  // half products of b in the first cycle, their sum in the second
  assign high_product = a * $signed(b[15:8]);
  assign low_product  = a * $signed({1'b0, b[7:0]});

  logic pipeline_clk;

  clock_gate u_cg_pipeline (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .clk_gated   (pipeline_clk)
  );

  always_ff @(posedge pipeline_clk) begin
    high_part <= high_product;
    low_part  <= low_product;
  end

  always_ff @(posedge pipeline_clk) begin
    product <= (32'(high_part) <<< 8) + 32'(low_part);
  end

endmodule
