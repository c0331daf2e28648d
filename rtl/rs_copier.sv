module rs_copier (
  input  logic        scan_en,
  input  logic        clk,
  input  logic        rst_n,

  // output queue
  input  logic [6:0]  queue_end,
  output logic [6:0]  queue_start,

  // rs_ram requests
  output logic        mem_req,
  output logic [7:0]  mem_addr,
  input  logic        mem_grant,
  input  logic [31:0] ram_rdata,

  // stream fifo
  output logic        sf_wr_en,
  output logic [40:0] sf_wr_data,
  input  logic        sf_wr_ready,
  input  logic        sf_abort,
  input  logic        sf_lost,
  output logic        ev_lost
);

  logic active;
  logic started;
  logic [3:0] read_index;
  logic [2:0] read_pipe;
  logic beat_valid;
  logic beat_last;
  logic [31:0] beat_data;
  logic [2:0] packet_chan;
  logic packet_uncorrectable;
  logic [6:0] word_offset;
  logic beat_taken;
  logic read_arrives;

  // the header sits in word 12, so it is read first
  assign word_offset = (read_index == 4'd0) ? 7'd12 : {3'd0, read_index - 4'd1};
  assign mem_addr = {1'b1, queue_start + word_offset};
  assign mem_req = active && (read_index != 4'd14) && (read_pipe == 3'd0) && !beat_valid;
  assign read_arrives = read_pipe[2];

  assign beat_taken = beat_valid && sf_wr_ready && !sf_abort;
  assign sf_wr_en = beat_taken;
  assign sf_wr_data = {
    beat_last && packet_uncorrectable,
    packet_chan,
    beat_last,
    beat_last ? 4'b0011 : 4'b1111,
    beat_data
  };

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      started <= 1'b0;
      read_index <= 4'd0;
      read_pipe <= 3'd0;
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      queue_start <= 7'd0;
      ev_lost <= 1'b0;
    end else begin
      read_pipe <= {read_pipe[1:0], mem_grant};
      ev_lost <= sf_lost;

      if (sf_abort) begin
        // a packet with beats already in the stream fifo is lost. One not yet begun is read again.
        active <= 1'b0;
        beat_valid <= 1'b0;
        read_pipe <= 3'd0;
        if (active && started) begin
          ev_lost <= 1'b1;
          queue_start <= queue_start + 7'd13;
        end
      end else if (!active) begin
        read_index <= 4'd0;
        started <= 1'b0;
        if (queue_end != queue_start) begin
          active <= 1'b1;
        end
      end else begin
        if (mem_grant) begin
          read_index <= read_index + 4'd1;
        end
        if (read_arrives && read_index != 4'd1) begin
          beat_valid <= 1'b1;
          beat_last <= (read_index == 4'd14);
        end
        if (beat_taken) begin
          beat_valid <= 1'b0;
          started <= 1'b1;
          if (beat_last) begin
            active <= 1'b0;
            queue_start <= queue_start + 7'd13;
          end
        end
      end
    end
  end

  // datapath
  logic beat_data_clk;

  clock_gate u_cg_beat_data (
    .clk         (clk),
    .enable      (read_arrives && read_index != 4'd1),
    .test_enable (scan_en),
    .clk_gated   (beat_data_clk)
  );

  always_ff @(posedge clk) begin
    if (read_arrives && read_index == 4'd1) begin
      packet_chan <= ram_rdata[18:16];
      packet_uncorrectable <= ram_rdata[19];
    end
  end

  always_ff @(posedge beat_data_clk) begin
    beat_data <= (read_index == 4'd14) ? {16'd0, ram_rdata[15:0]} : ram_rdata;
  end

endmodule
