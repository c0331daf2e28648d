`timescale 1ns/1ps
module stop_checker #(
  parameter string NAME = "core",
  parameter int    LIMIT = 8
) (
  input  logic clk,
  input  logic stop_req,
  input  logic stop_ack,
  input  logic check_x,
  output int   misses,
  output int   stops
);

  int   count;
  logic acked;
  logic released;
  logic req_q;

  initial begin
    misses = 0;
    stops = 0;
    count = 0;
    acked = 1'b0;
    released = 1'b0;
    req_q = 1'b0;
  end

  // the request is asynchronous, so cycles are counted from the first edge that sees it; the
  // stop registers have no reset, so nothing is judged before power-on reset has ended
  always @(posedge clk) begin
    if (!check_x) begin
      acked = 1'b0;
      released = 1'b0;
      count = 0;
    end
    else begin
    if (check_x && $isunknown(stop_ack)) begin
      misses++;
      $display("MISS %0t %s_stop_ack is unknown", $time, NAME);
    end

    if (stop_req && !req_q) begin
      count = 0;
      acked = 1'b0;
      stops++;
    end
    if (!stop_req && req_q) begin
      count = 0;
      released = 1'b0;
    end

    if (stop_req) begin
      if (stop_ack === 1'b1)
        acked = 1'b1;
      else if (acked) begin
        misses++;
        $display("MISS %0t %s_stop_ack fell while the request was high", $time, NAME);
        acked = 1'b0;
      end
      else begin
        count++;
        if (count == LIMIT + 1) begin
          misses++;
          $display("MISS %0t %s_stop_ack not high %0d cycles after the request", $time, NAME, LIMIT);
        end
      end
    end
    else begin
      if (stop_ack === 1'b0)
        released = 1'b1;
      else if (released) begin
        misses++;
        $display("MISS %0t %s_stop_ack rose without a request", $time, NAME);
        released = 1'b0;
      end
      else begin
        count++;
        if (count == LIMIT + 1) begin
          misses++;
          $display("MISS %0t %s_stop_ack still high %0d cycles after the request fell", $time, NAME, LIMIT);
        end
      end
    end

    end

    req_q = stop_req;
  end

endmodule
