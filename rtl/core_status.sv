module core_status (
  input  logic        scan_en,
  input  logic        clk,
  input  logic        srst_n,

  input  logic [7:0]  lock,
  input  logic        ev_gap,
  input  logic        ev_uncorrectable,
  input  logic        ev_dropped,
  input  logic        ev_lost,
  input  logic        ev_corrected,
  input  logic        ev_decoded,

  input  logic [3:0]  irq_enable,
  input  logic [3:0]  clear_req,
  output logic [3:0]  clear_ack,

  output logic [7:0]  status_lock,
  output logic        irq,
  output logic [3:0]  events,
  output logic [31:0] count_decoded,
  output logic [31:0] count_corrected,
  output logic [31:0] count_failed,
  output logic [31:0] count_dropped,
  output logic [31:0] count_lost,
  output logic [31:0] count_gaps
);

  logic [3:0] cause;
  logic [3:0] take_clear;

  assign cause[0] = |(lock ^ status_lock);
  assign cause[1] = ev_uncorrectable;
  assign cause[2] = ev_gap;
  assign cause[3] = ev_dropped;

  assign take_clear = clear_req & ~clear_ack;

  // the registers domain reads all of these, so they take the synchronized reset at a clock edge
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      status_lock <= 8'd0;
      events      <= 4'd0;
      clear_ack   <= 4'd0;
      irq         <= 1'b0;
    end else begin
      status_lock <= lock;

      // a cause in the cycle of a clear keeps the event set
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        if (cause[bit_index]) begin
          events[bit_index] <= 1'b1;
        end else if (take_clear[bit_index]) begin
          events[bit_index] <= 1'b0;
        end
        if (take_clear[bit_index]) begin
          clear_ack[bit_index] <= 1'b1;
        end else if (!clear_req[bit_index]) begin
          clear_ack[bit_index] <= 1'b0;
        end
      end

      irq <= |(events & irq_enable);
    end
  end

  // counters
  logic count_decoded_clk;
  logic count_corrected_clk;
  logic count_failed_clk;
  logic count_dropped_clk;
  logic count_lost_clk;
  logic count_gaps_clk;

  clock_gate u_cg_count_decoded (
    .clk         (clk),
    .enable      (ev_decoded || !srst_n),
    .test_enable (scan_en),
    .clk_gated   (count_decoded_clk)
  );

  clock_gate u_cg_count_corrected (
    .clk         (clk),
    .enable      (ev_corrected || !srst_n),
    .test_enable (scan_en),
    .clk_gated   (count_corrected_clk)
  );

  clock_gate u_cg_count_failed (
    .clk         (clk),
    .enable      (ev_uncorrectable || !srst_n),
    .test_enable (scan_en),
    .clk_gated   (count_failed_clk)
  );

  clock_gate u_cg_count_dropped (
    .clk         (clk),
    .enable      (ev_dropped || !srst_n),
    .test_enable (scan_en),
    .clk_gated   (count_dropped_clk)
  );

  clock_gate u_cg_count_lost (
    .clk         (clk),
    .enable      (ev_lost || !srst_n),
    .test_enable (scan_en),
    .clk_gated   (count_lost_clk)
  );

  clock_gate u_cg_count_gaps (
    .clk         (clk),
    .enable      (ev_gap || !srst_n),
    .test_enable (scan_en),
    .clk_gated   (count_gaps_clk)
  );

  always_ff @(posedge count_decoded_clk) begin
    count_decoded <= srst_n ? count_decoded + 32'd1 : 32'd0;
  end

  always_ff @(posedge count_corrected_clk) begin
    count_corrected <= srst_n ? count_corrected + 32'd1 : 32'd0;
  end

  always_ff @(posedge count_failed_clk) begin
    count_failed <= srst_n ? count_failed + 32'd1 : 32'd0;
  end

  always_ff @(posedge count_dropped_clk) begin
    count_dropped <= srst_n ? count_dropped + 32'd1 : 32'd0;
  end

  always_ff @(posedge count_lost_clk) begin
    count_lost <= srst_n ? count_lost + 32'd1 : 32'd0;
  end

  always_ff @(posedge count_gaps_clk) begin
    count_gaps <= srst_n ? count_gaps + 32'd1 : 32'd0;
  end

endmodule
