module rs_gf_mul (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] product
);

  // x^8 to x^14 reduced by x^8 + x^4 + x^3 + x^2 + 1
  localparam logic [7:0] REDUCE [7] = '{8'h1d, 8'h3a, 8'h74, 8'he8, 8'hcd, 8'h87, 8'h13};

  logic [14:0] wide;

  always_comb begin
    wide = '0;
    for (int i = 0; i < 8; i++) begin
      wide = wide ^ ({7'd0, a & {8{b[i]}}} << i);
    end

    product = wide[7:0];
    for (int k = 0; k < 7; k++) begin
      product = product ^ (REDUCE[k] & {8{wide[8 + k]}});
    end
  end

endmodule
