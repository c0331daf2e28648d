module psync_multiplier (
  input  logic               scan_en,
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic signed [11:0] a,
  input  logic signed [11:0] b,
  output logic signed [23:0] product
);

  logic signed [18:0] high_product;
  logic signed [18:0] low_product;
  logic signed [18:0] high_part;
  logic signed [18:0] low_part;
  logic               part_valid;

  // two half products in the first cycle, their sum in the second
  assign high_product = a * $signed(b[11:6]);
  assign low_product  = a * $signed({1'b0, b[5:0]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= in_valid;
    end
  end

  // stage clocks
  logic part_clk;
  logic product_clk;

  clock_gate u_cg_part (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .clk_gated   (part_clk)
  );

  clock_gate u_cg_product (
    .clk         (clk),
    .enable      (part_valid),
    .test_enable (scan_en),
    .clk_gated   (product_clk)
  );

  always_ff @(posedge part_clk) begin
    high_part <= high_product;
    low_part  <= low_product;
  end

  always_ff @(posedge product_clk) begin
    product <= (24'(high_part) <<< 6) + 24'(low_part);
  end

endmodule
