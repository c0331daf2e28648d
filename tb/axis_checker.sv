`timescale 1ns/1ps
module axis_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stop_req,
  input  logic        stop_ack,
  input  logic        check_x,
  input  logic [31:0] tdata,
  input  logic [3:0]  tkeep,
  input  logic        tlast,
  input  logic [2:0]  tid,
  input  logic        tuser,
  input  logic        tvalid,
  input  logic        tready,
  output int          misses,
  output int          beats,
  output int          packets
);

  int          beat;
  logic        waiting;
  logic        taken_q;
  logic        tvalid_q;
  logic        stop_q;
  logic [40:0] beat_q;
  logic [2:0]  packet_tid;

  initial begin
    misses = 0;
    beats = 0;
    packets = 0;
    beat = 0;
    waiting = 1'b0;
    taken_q = 1'b0;
    tvalid_q = 1'b0;
    stop_q = 1'b0;
    packet_tid = 3'd0;
  end

  task automatic miss(input string text);
    misses++;
    if (misses <= 20)
      $display("MISS %0t axis %s (beat %0d)", $time, text, beat);
  endtask

  always @(posedge clk) begin
    if (check_x) begin
      if ($isunknown(tvalid))
        miss("tvalid is unknown");
      if (tvalid === 1'b1 && $isunknown({tdata, tkeep, tlast, tid, tuser}))
        miss("beat is unknown");
    end

    if (!rst_n) begin
      // a rec reset cuts the packet in progress
      if (check_x && tvalid !== 1'b0)
        miss("tvalid is high during rec reset");
      beat = 0;
      waiting = 1'b0;
      taken_q = 1'b0;
    end
    else begin
      if (waiting && (tvalid !== 1'b1 || {tdata, tkeep, tlast, tid, tuser} !== beat_q))
        miss("tvalid dropped or the beat changed before tready");

      // a request and an acknowledge both high mark a held clock
      if (stop_req === 1'b1 && stop_ack === 1'b1 && stop_q && tvalid === 1'b1 && (!tvalid_q || taken_q))
        miss("a new beat was presented while rec is stopped");

      if (tvalid === 1'b1 && tready === 1'b1) begin
        beats++;
        if (beat == 0)
          packet_tid = tid;
        else if (tid !== packet_tid)
          miss("tid changed within a packet");
        if (beat < 12 && tkeep !== 4'b1111)
          miss("tkeep is not 1111 on a full beat");
        if (beat == 12 && tkeep !== 4'b0011)
          miss("tkeep is not 0011 on the last beat");
        if (tlast !== (beat == 12)) begin
          miss("tlast is not on beat 12 alone");
          beat = 0;
        end
        else if (beat == 12) begin
          packets++;
          beat = 0;
        end
        else
          beat++;
      end

      waiting = (tvalid === 1'b1) && (tready !== 1'b1);
      taken_q = (tvalid === 1'b1) && (tready === 1'b1);
    end

    beat_q = {tdata, tkeep, tlast, tid, tuser};
    tvalid_q = (tvalid === 1'b1);
    stop_q = (stop_req === 1'b1 && stop_ack === 1'b1);
  end

endmodule
