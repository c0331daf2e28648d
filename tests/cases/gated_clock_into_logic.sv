// Bad input of scripts/gates_to_enables.py: a gated clock that reaches
// logic as well as a register's clock pin, which the script must refuse.
module gated_clock_into_logic (
  input  logic clk,
  input  logic enable,
  input  logic d,
  output logic q,
  output logic seen
);
  logic clk_gated;
  clock_gate u_cg (.clk (clk), .enable (enable), .test_enable (1'b0), .clk_gated (clk_gated));
  always_ff @(posedge clk_gated) q <= d;
  assign seen = clk_gated & d;
endmodule
