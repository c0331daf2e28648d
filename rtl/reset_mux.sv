module reset_mux (
  input  logic rst0_n,
  input  logic rst1_n,
  input  logic select,
  output logic reset
);

  // An inverting cell of its own, so that the flow always finds the root of
  // the reset tree at its output, whatever synthesis makes of the loads.
  sky130_fd_sc_hd__mux2i_2 u_mux (
    .A0 (rst0_n),
    .A1 (rst1_n),
    .S  (select),
    .Y  (reset)
  );

endmodule
