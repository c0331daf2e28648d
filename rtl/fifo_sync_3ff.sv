module fifo_sync_3ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic synced;

  sync_2ff u_sync (
    .clk (clk),
    .d   (d),
    .q   (synced)
  );

  // One stage more than the flush request, so that a pointer cleared by the
  // other domain's reset is never seen before that request.
  always_ff @(posedge clk) begin
    q <= synced;
  end

endmodule
