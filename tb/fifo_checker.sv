`timescale 1ns/1ps
// Bound into sample_fifo and stream_fifo by tests/cases/stopreset/fifo_monitors.sv, only in the RTL
// build with the clock monitors, because the sign-off bench may not reach into the design.
module fifo_pointer_monitor #(
  parameter string NAME = "sample FIFO",
  parameter int    WRITE_DOMAIN = 2,
  parameter int    READ_DOMAIN = 0,
  parameter int    DEPTH = 16
) (
  input logic       write_clk,
  input logic       write_rst_n,
  input logic       write_clear,
  input logic [4:0] write_bin,
  input logic [4:0] write_gray,
  input logic [4:0] read_seen,
  input logic [1:0] commit_bin,
  input logic [1:0] commit_gray,
  input logic       read_clk,
  input logic       read_rst_n,
  input logic       read_clear,
  input logic [4:0] read_bin,
  input logic [4:0] read_gray,
  input logic [4:0] write_seen,
  input logic [1:0] sent_bin,
  input logic [1:0] sent_gray,
  input logic [1:0] commit_seen
);

  string   side_name [2];
  bit      write_flushing;
  bit      read_flushing;
  realtime flush_end [2];
  int      flush_faults [2];

  function automatic logic [4:0] gray5(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [1:0] gray2(input logic [1:0] value);
    return value ^ (value >> 1);
  endfunction

  task automatic miss(input string text);
    stop_figures::misses++;
    if (stop_figures::misses <= 20)
      $display("MISS %0t %s %s", $time, NAME, text);
  endtask

  initial begin
    stop_figures::fifo_monitors++;
    side_name[0] = WRITE_DOMAIN == 2 ? "smp" : "core";
    side_name[1] = READ_DOMAIN == 0 ? "core" : "rec";
    write_flushing = 1'b1;
    read_flushing = 1'b1;
    flush_end[0] = -1.0;
    flush_end[1] = -1.0;
    flush_faults[0] = 0;
    flush_faults[1] = 0;
  end

  // The monitor sees the values from before the edge. At the first edge with the clear low,
  // everything that the flush sets must still hold its flush value, and so must the copy of the
  // other side's pointer, which the flush handshake keeps still until then.
  always @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n)
      write_flushing = 1'b1;
    else if (write_clear)
      write_flushing = 1'b1;
    else begin
      if (write_flushing) begin
        flush_end[0] = $realtime;
        if (write_bin !== 5'd0 || write_gray !== 5'd0 || read_seen !== 5'd0 || commit_bin !== 2'd0
            || commit_gray !== 2'd0) begin
          flush_faults[0]++;
          miss($sformatf("%s side after its flush: write pointer %h (gray %h), read pointer seen %h, count %h (gray %h), expected all zero",
                         side_name[0], write_bin, write_gray, read_seen, commit_bin, commit_gray));
        end
      end
      write_flushing = 1'b0;
      if (write_gray !== gray5(write_bin) || commit_gray !== gray2(commit_bin))
        miss($sformatf("%s side: gray pointers %h and %h do not encode %h and %h", side_name[0], write_gray,
                       commit_gray, write_bin, commit_bin));
    end
  end

  always @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n)
      read_flushing = 1'b1;
    else if (read_clear)
      read_flushing = 1'b1;
    else begin
      if (read_flushing) begin
        flush_end[1] = $realtime;
        if (read_bin !== 5'd0 || read_gray !== 5'd0 || write_seen !== 5'd0 || sent_bin !== 2'd0
            || sent_gray !== 2'd0 || commit_seen !== 2'd0) begin
          flush_faults[1]++;
          miss($sformatf("%s side after its flush: read pointer %h (gray %h), write pointer seen %h, count %h (gray %h), count seen %h, expected all zero",
                         side_name[1], read_bin, read_gray, write_seen, sent_bin, sent_gray, commit_seen));
        end
      end
      read_flushing = 1'b0;
      if (read_gray !== gray5(read_bin) || sent_gray !== gray2(sent_bin))
        miss($sformatf("%s side: gray pointers %h and %h do not encode %h and %h", side_name[1], read_gray,
                       sent_gray, read_bin, sent_bin));
    end
  end

  // at the end of each round that reset one of its domains, both sides must have ended a flush
  // since the round began, and the FIFO holds no more words than it has room for
  always @(stop_figures::round_count) begin
    int mask;
    int words;
    realtime began;
    mask = stop_figures::round_mask;
    began = stop_figures::round_begin;
    words = 5'(write_bin - read_bin);
    if (words > DEPTH)
      miss($sformatf("holds %0d words after a round, more than %0d", words, DEPTH));
    if ((mask & ((1 << WRITE_DOMAIN) | (1 << READ_DOMAIN))) != 0) begin
      if (flush_end[0] < began || flush_end[1] < began)
        miss($sformatf("not flushed on both sides in the round that began at %.3f ns (%s side %.3f ns, %s side %.3f ns)",
                       began, side_name[0], flush_end[0], side_name[1], flush_end[1]));
      else if (flush_faults[0] + flush_faults[1] == 0) begin
        stop_figures::fifo_checks++;
        $display("fifo pointers: %s flushed on the %s side at %.3f ns and on the %s side at %.3f ns, pointers at zero on both sides",
                 NAME, side_name[0], flush_end[0], side_name[1], flush_end[1]);
      end
    end
  end

endmodule
