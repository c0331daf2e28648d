module core_status (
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
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      count_decoded   <= 32'd0;
      count_corrected <= 32'd0;
      count_failed    <= 32'd0;
      count_dropped   <= 32'd0;
      count_lost      <= 32'd0;
      count_gaps      <= 32'd0;
    end else begin
      if (ev_decoded) begin
        count_decoded <= count_decoded + 32'd1;
      end
      if (ev_corrected) begin
        count_corrected <= count_corrected + 32'd1;
      end
      if (ev_uncorrectable) begin
        count_failed <= count_failed + 32'd1;
      end
      if (ev_dropped) begin
        count_dropped <= count_dropped + 32'd1;
      end
      if (ev_lost) begin
        count_lost <= count_lost + 32'd1;
      end
      if (ev_gap) begin
        count_gaps <= count_gaps + 32'd1;
      end
    end
  end

endmodule
