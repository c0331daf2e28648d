// Stand-in for rtl/clock_gate.sv in the mutant proofs, which read the RTL
// without the cell library. As a black box each instance stays a cell
// through the flattening, and scripts/gates_to_enables.py turns it into the
// enable of its registers; the body below is never used.
(* blackbox *)
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic clk_gated
);
  assign clk_gated = clk;
endmodule
