module stream_fifo (
  input  logic        scan_en,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        sf_wr_en,
  input  logic [40:0] sf_wr_data,
  output logic        sf_wr_ready,
  output logic        sf_abort,
  output logic        sf_lost,
  input  logic        rec_clk,
  input  logic        rec_rst_n,
  output logic        rec_valid,
  output logic [40:0] rec_data,
  input  logic        rec_pop,
  input  logic        rec_clk_free,
  input  logic        port_valid,
  input  logic        port_ready,
  input  logic        port_last
);

  logic        core_request;
  logic        core_done;
  logic        core_clear;
  logic        rec_request;
  logic        rec_done;
  logic        rec_clear;
  logic        rec_peer_flush;

  logic        write;
  logic [4:0]  wr_bin;
  logic [4:0]  wr_gray;
  logic [4:0]  wr_next_bin;
  logic [1:0]  commit_bin;
  logic [1:0]  commit_gray;
  logic [1:0]  commit_next_bin;
  logic [1:0]  commit_gray_sync;
  logic [4:0]  rd_gray_sync;
  logic        full;
  logic [15:0][40:0] memory;
  logic [1:0]  taken_gray;
  logic [1:0]  taken_next_bin;
  logic        taken_clear;
  logic        packet_taken;
  logic        beat_held;
  logic [1:0]  taken_gray_sync;
  logic [1:0]  taken_sync_bin;
  logic [1:0]  commit_held;
  logic [1:0]  unsent_packets;
  logic [3:0]  core_open_q;
  logic [1:0]  abort_delay;
  logic [1:0]  lost_pending;

  logic        read;
  logic        last_word;
  logic        finishing;
  logic        in_packet;
  logic [4:0]  rd_bin;
  logic [4:0]  rd_gray;
  logic [4:0]  rd_next_bin;
  logic [1:0]  sent_bin;
  logic [1:0]  sent_gray;
  logic [1:0]  sent_next_bin;

  // flush handshakes
  // The stream side holds its answer to a core reset until the packet that it
  // has started is out.
  fifo_flush u_core_flush (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .peer_request (rec_request),
    .peer_done    (rec_done),
    .hold         (1'b0),
    .request      (core_request),
    .done         (core_done),
    .clear        (core_clear),
    .peer_flush   (),
    .peer_reset   (sf_abort)
  );

  fifo_flush u_rec_flush (
    .clk          (rec_clk),
    .rst_n        (rec_rst_n),
    .peer_request (core_request),
    .peer_done    (core_done),
    .hold         (in_packet),
    .request      (rec_request),
    .done         (rec_done),
    .clear        (rec_clear),
    .peer_flush   (rec_peer_flush),
    .peer_reset   ()
  );

  // synchronizers
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_pointer_sync
    fifo_sync_3ff u_rd_sync (
      .clk (core_clk),
      .d   (rd_gray[bit_index]),
      .q   (rd_gray_sync[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : g_taken_sync
    sync_2ff u_taken_sync (
      .clk (core_clk),
      .d   (taken_gray[bit_index]),
      .q   (taken_gray_sync[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : g_commit_sync
    fifo_sync_3ff u_commit_sync (
      .clk (rec_clk),
      .d   (commit_gray[bit_index]),
      .q   (commit_gray_sync[bit_index])
    );
  end

  // core side
  assign full            = wr_gray == {~rd_gray_sync[4:3], rd_gray_sync[2:0]};
  assign sf_wr_ready     = ~core_clear & ~full;
  assign write           = sf_wr_en & sf_wr_ready;
  assign wr_next_bin     = wr_bin + 5'd1;
  assign commit_next_bin = commit_bin + 2'd1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wr_bin      <= 5'd0;
      wr_gray     <= 5'd0;
      commit_bin  <= 2'd0;
      commit_gray <= 2'd0;
    end else if (core_clear) begin
      wr_bin      <= 5'd0;
      wr_gray     <= 5'd0;
      commit_bin  <= 2'd0;
      commit_gray <= 2'd0;
    end else if (write) begin
      wr_bin  <= wr_next_bin;
      wr_gray <= wr_next_bin ^ (wr_next_bin >> 1);
      if (sf_wr_data[36]) begin
        commit_bin  <= commit_next_bin;
        commit_gray <= commit_next_bin ^ (commit_next_bin >> 1);
      end
    end
  end

  // each word is clocked only when it is written
  for (genvar word = 0; word < 16; word++) begin : g_memory
    logic memory_clk;

    clock_gate u_cg_memory (
      .clk         (core_clk),
      .enable      (write && wr_bin[3:0] == 4'(word)),
      .test_enable (scan_en),
      .clk_gated   (memory_clk)
    );

    always_ff @(posedge memory_clk) begin
      memory[word] <= sf_wr_data;
    end
  end

  // packets lost to a stream side reset
  // Every packet that the port takes is committed, so the committed packets
  // not yet taken to their last beat are the one cut off on the port and the
  // whole ones waiting. The count of packets taken stops at the reset and is
  // cleared only once the request has ended, so the sample taken two cycles
  // after sf_abort is final. A rec reset that meets a flush of this side, or
  // comes within four cycles of its end, counts nothing, because the count of
  // the other side may not have been cleared yet.
  assign taken_sync_bin = {taken_gray_sync[1], taken_gray_sync[1] ^ taken_gray_sync[0]};
  assign unsent_packets = commit_held - taken_sync_bin;
  assign sf_lost        = lost_pending != 2'd0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      commit_held  <= 2'd0;
      core_open_q  <= 4'd0;
      abort_delay  <= 2'd0;
      lost_pending <= 2'd0;
    end else begin
      if (abort_delay == 2'd0) begin
        commit_held <= commit_bin;
      end
      core_open_q <= {core_open_q[2:0], !core_clear};
      abort_delay <= {abort_delay[0], sf_abort && (&core_open_q)};
      if (abort_delay[1]) begin
        lost_pending <= unsent_packets;
      end else if (sf_lost) begin
        lost_pending <= lost_pending - 2'd1;
      end
    end
  end

  // stream side
  // A committed packet is whole in the memory, so the write pointer is not
  // needed here. While a core reset is pending only the started packet is
  // read, and the committed count, which that reset clears, is ignored.
  assign finishing     = rec_peer_flush & in_packet;
  assign rec_valid     = ~rec_clear & (finishing | (commit_gray_sync != sent_gray));
  assign rec_data      = memory[rd_bin[3:0]];
  assign read          = rec_pop & rec_valid;
  assign last_word     = rec_data[36];
  assign rd_next_bin   = rd_bin + 5'd1;
  assign sent_next_bin = sent_bin + 2'd1;

  always_ff @(posedge rec_clk or negedge rec_rst_n) begin
    if (!rec_rst_n) begin
      rd_bin    <= 5'd0;
      rd_gray   <= 5'd0;
      sent_bin  <= 2'd0;
      sent_gray <= 2'd0;
      in_packet <= 1'b0;
    end else if (rec_clear) begin
      rd_bin    <= 5'd0;
      rd_gray   <= 5'd0;
      sent_bin  <= 2'd0;
      sent_gray <= 2'd0;
      in_packet <= 1'b0;
    end else if (read) begin
      rd_bin    <= rd_next_bin;
      rd_gray   <= rd_next_bin ^ (rd_next_bin >> 1);
      in_packet <= ~last_word;
      if (last_word) begin
        sent_bin  <= sent_next_bin;
        sent_gray <= sent_next_bin ^ (sent_next_bin >> 1);
      end
    end
  end

  // packets taken on the port to their last beat, in Gray code for the core side
  // A last beat still presented when the count is cleared is counted as -1,
  // so that the count is 0 once it is taken.
  assign taken_clear    = rec_clear & ~rec_request;
  assign packet_taken   = port_valid & port_ready & port_last;
  assign beat_held      = port_valid & ~port_ready;
  assign taken_next_bin = {taken_gray[1], taken_gray[1] ^ taken_gray[0]} + 2'd1;

  always_ff @(posedge rec_clk_free) begin
    if (taken_clear) begin
      taken_gray <= beat_held ? 2'b10 : 2'b00;
    end else if (packet_taken) begin
      taken_gray <= {taken_next_bin[1], taken_next_bin[1] ^ taken_next_bin[0]};
    end
  end

  // The count runs at most two packets ahead of the stream side, one being
  // sent and one waiting, because a third would not fit in 16 words.
  count_not_behind : assert property (
    @(posedge rec_clk) disable iff (!rec_rst_n)
      !rec_clear && !rec_peer_flush |->
        commit_gray_sync != ((sent_bin - 2'd1) ^ ((sent_bin - 2'd1) >> 1))
  );

endmodule
