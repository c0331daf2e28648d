module sample_fifo (
  input  logic        scan_en,
  input  logic        smp_clk_free,
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        smp_running,
  input  logic        sample_valid,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  input  logic [2:0]  sample_chan,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        fifo_valid,
  output logic [27:0] fifo_data,
  input  logic        fifo_pop
);

  logic        smp_request;
  logic        smp_done;
  logic        smp_clear;
  logic        core_request;
  logic        core_done;
  logic        core_clear;

  logic        accept;
  logic        in_valid;
  logic        in_gap;
  logic [26:0] in_word;
  logic        gap_pending;

  logic [4:0]  wr_bin;
  logic [4:0]  wr_gray;
  logic [4:0]  wr_next_bin;
  logic [4:0]  wr_next_gray;
  logic [4:0]  wr_gray_sync;
  logic        full;
  logic [15:0][27:0] memory;

  logic [4:0]  rd_bin;
  logic [4:0]  rd_gray;
  logic [4:0]  rd_next_bin;
  logic [4:0]  rd_gray_sync;

  // flush handshakes
  fifo_flush u_smp_flush (
    .clk          (smp_clk),
    .rst_n        (smp_rst_n),
    .peer_request (core_request),
    .peer_done    (core_done),
    .hold         (1'b0),
    .request      (smp_request),
    .done         (smp_done),
    .clear        (smp_clear),
    .peer_flush   (),
    .peer_reset   ()
  );

  fifo_flush u_core_flush (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .peer_request (smp_request),
    .peer_done    (smp_done),
    .hold         (1'b0),
    .request      (core_request),
    .done         (core_done),
    .clear        (core_clear),
    .peer_flush   (),
    .peer_reset   ()
  );

  // pointer synchronizers
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_pointer_sync
    fifo_sync_3ff u_wr_sync (
      .clk (core_clk),
      .d   (wr_gray[bit_index]),
      .q   (wr_gray_sync[bit_index])
    );

    fifo_sync_3ff u_rd_sync (
      .clk (smp_clk),
      .d   (rd_gray[bit_index]),
      .q   (rd_gray_sync[bit_index])
    );
  end

  // sample port shell
  // The word taken here is written at the next edge, so fullness counts it.
  assign wr_next_bin  = wr_bin + {4'd0, in_valid};
  assign wr_next_gray = wr_next_bin ^ (wr_next_bin >> 1);
  assign full         = wr_next_gray == {~rd_gray_sync[4:3], rd_gray_sync[2:0]};
  assign accept       = sample_valid & smp_running & ~smp_clear & ~full;

  always_ff @(posedge smp_clk_free or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      in_valid    <= 1'b0;
      gap_pending <= 1'b1;
    end else begin
      in_valid    <= accept;
      gap_pending <= (gap_pending & ~accept) | (sample_valid & ~accept) | ~smp_running | smp_clear;
    end
  end

  logic in_word_clk;

  clock_gate u_cg_in_word (
    .clk         (smp_clk_free),
    .enable      (accept),
    .test_enable (scan_en),
    .clk_gated   (in_word_clk)
  );

  always_ff @(posedge in_word_clk) begin
    in_gap  <= gap_pending;
    in_word <= {sample_chan, sample_i, sample_q};
  end

  // write side
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      wr_bin  <= 5'd0;
      wr_gray <= 5'd0;
    end else if (smp_clear) begin
      wr_bin  <= 5'd0;
      wr_gray <= 5'd0;
    end else begin
      wr_bin  <= wr_next_bin;
      wr_gray <= wr_next_gray;
    end
  end

  for (genvar word = 0; word < 16; word++) begin : g_memory
    logic memory_clk;

    clock_gate u_cg_memory (
      .clk         (smp_clk),
      .enable      (in_valid && !smp_clear && wr_bin[3:0] == 4'(word)),
      .test_enable (scan_en),
      .clk_gated   (memory_clk)
    );

    always_ff @(posedge memory_clk) begin
      memory[word] <= {in_gap, in_word};
    end
  end

  // read side
  assign fifo_valid  = ~core_clear & (rd_gray != wr_gray_sync);
  assign fifo_data   = memory[rd_bin[3:0]];
  assign rd_next_bin = rd_bin + 5'd1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_bin  <= 5'd0;
      rd_gray <= 5'd0;
    end else if (core_clear) begin
      rd_bin  <= 5'd0;
      rd_gray <= 5'd0;
    end else if (fifo_pop && fifo_valid) begin
      rd_bin  <= rd_next_bin;
      rd_gray <= rd_next_bin ^ (rd_next_bin >> 1);
    end
  end

endmodule
