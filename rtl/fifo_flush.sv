module fifo_flush (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_request,
  input  logic peer_done,
  input  logic hold,
  output logic request,
  output logic done,
  output logic clear,
  output logic peer_flush,
  output logic peer_reset
);

  logic peer_request_sync;
  logic peer_done_sync;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (peer_request),
    .q   (peer_request_sync)
  );

  sync_2ff u_done_sync (
    .clk (clk),
    .d   (peer_done),
    .q   (peer_done_sync)
  );

  // flush request, held until answered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b1;
    end else if (peer_done_sync) begin
      request <= 1'b0;
    end
  end

  // answer, held while the other side asks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= peer_request_sync & (done | ~hold);
    end
  end

  assign peer_flush = peer_request_sync | done;
  assign clear      = request | peer_done_sync | (peer_flush & ~hold);
  assign peer_reset = peer_request_sync & ~done & ~hold;

endmodule
