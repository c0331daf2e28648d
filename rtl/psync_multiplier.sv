module psync_multiplier (
  input  logic               clk,
  input  logic signed [11:0] a,
  input  logic signed [11:0] b,
  output logic signed [23:0] product
);

  logic signed [18:0] high_product;
  logic signed [18:0] low_product;
  logic signed [18:0] high_part;
  logic signed [18:0] low_part;

  // two half products in the first cycle, their sum in the second
  assign high_product = a * $signed(b[11:6]);
  assign low_product  = a * $signed({1'b0, b[5:0]});

  always_ff @(posedge clk) begin
    high_part <= high_product;
    low_part  <= low_product;
  end

  always_ff @(posedge clk) begin
    product <= (24'(high_part) <<< 6) + 24'(low_part);
  end

endmodule
