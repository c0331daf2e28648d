module lockup_latch (
  input  logic clk,
  input  logic d,
  output logic q
);

  // transparent while clk is low, so the next chain sees the data half a cycle later
  sky130_fd_sc_hd__dlxtn_1 u_latch (
    .D      (d),
    .GATE_N (clk),
    .Q      (q)
  );

endmodule
