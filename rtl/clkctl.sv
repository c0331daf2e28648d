module clkctl (
  input  logic clk_in,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_in_n,
  input  logic stop_req,
  output logic clk_free,
  output logic clk_gated,
  output logic rst_n,
  output logic rst_sync_n,
  output logic in_reset,
  output logic stop_ack,
  output logic running
);

  logic       stop_sync;
  logic       clock_on;
  logic       release_n;
  logic       assert_sync_n;
  logic [1:0] reset_edges;
  logic       release_ready;
  logic       sync_rst_n_q;
  logic       async_rst_n_q;
  logic       reset;

  // clock selection and root gate
  clock_mux u_clock_mux (
    .clk0    (clk_in),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_free)
  );

  clock_gate u_clock_gate (
    .clk         (clk_free),
    .enable      (clock_on),
    .test_enable (scan_mode),
    .clk_gated   (clk_gated)
  );

  // stop handshake
  // These registers take no domain reset, so that a reset neither cancels nor
  // delays a stop and the gate enable changes only at a clock edge.
  sync_2ff u_stop_sync (
    .clk (clk_free),
    .d   (stop_req),
    .q   (stop_sync)
  );

  always_ff @(posedge clk_free) begin
    clock_on <= ~stop_sync;
    stop_ack <= ~clock_on;
  end

  // reset release
  reset_sync u_reset_sync (
    .clk       (clk_free),
    .rst_in_n  (rst_in_n),
    .scan_mode (scan_mode),
    .rst_n     (release_n)
  );

  // The stretched reset is synchronized once more so that the synchronous
  // reset asserts at a clock edge.
  sync_2ff u_reset_assert (
    .clk (clk_free),
    .d   (release_n),
    .q   (assert_sync_n)
  );

  // gated edges seen in reset
  // Counting only edges that pass the gate keeps a domain that was reset while
  // stopped in reset until its own registers have been clocked twice. The
  // count starts when the first synchronizer releases and overlaps the second
  // one, so a domain whose clock ran through the reset opens at the fifth edge.
  always_ff @(posedge clk_free or negedge release_n) begin
    if (!release_n) begin
      reset_edges <= 2'd0;
    end else if (!sync_rst_n_q && clock_on && reset_edges != 2'd2) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  assign release_ready = assert_sync_n & (reset_edges == 2'd2);

  always_ff @(posedge clk_free) begin
    sync_rst_n_q <= assert_sync_n & (sync_rst_n_q | release_ready);
  end

  // The asynchronous reset is only set in the cycle in which the synchronous
  // one is released, so both leave reset at the same edge.
  always_ff @(posedge clk_free or negedge release_n) begin
    if (!release_n) begin
      async_rst_n_q <= 1'b0;
    end else if (!sync_rst_n_q && release_ready) begin
      async_rst_n_q <= 1'b1;
    end
  end

  // outputs
  reset_mux u_reset_mux (
    .rst0_n (async_rst_n_q),
    .rst1_n (rst_in_n),
    .select (scan_mode),
    .reset  (reset)
  );

  assign rst_n      = ~reset;
  assign rst_sync_n = scan_mode ? rst_in_n : sync_rst_n_q;

  // taken from the register, so that the reset net keeps only its reset pins
  assign in_reset   = ~async_rst_n_q;

  // Running falls with the synchronizer output, one edge before the gate
  // enable, so a transfer taken at any edge while it is high is seen by the
  // gated logic at that edge and at the next. It falls at once with the
  // asynchronous reset, which also clears every register that it enables.
  assign running = ~stop_sync & clock_on & sync_rst_n_q & async_rst_n_q;

  // stop and restart checks
  held_after_request : assert property (
    @(negedge clk_free) disable iff (scan_mode)
      stop_req && $past(stop_req, 1) && $past(stop_req, 2) && $past(stop_req, 3)
      && $past(stop_req, 4) && $past(stop_req, 5) |-> !clk_gated
  );

  held_while_acknowledged : assert property (
    @(negedge clk_free) disable iff (scan_mode) stop_ack |-> !clk_gated
  );

  whole_phase_on_restart : assert property (
    @(negedge clk_free) disable iff (scan_mode) $fell(stop_ack) |-> clk_gated
  );

  rise_with_free_clock : assert property (
    @(posedge clk_gated) !clk_free
  );

endmodule
