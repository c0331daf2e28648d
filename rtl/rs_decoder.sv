module rs_decoder (
  input  logic        scan_en,
  input  logic        clk,
  input  logic        rst_n,

  // viterbi decoder
  input  logic        dec_valid,
  input  logic [2:0]  dec_chan,
  input  logic [5:0]  dec_pos,
  input  logic [7:0]  dec_byte,
  input  logic        dec_done,
  input  logic [2:0]  dec_done_chan,
  input  logic [1:0]  dec_done_block,
  output logic [7:0]  rs_slot_held,

  // rs_ram port 0
  output logic        ram_en,
  output logic        ram_we,
  output logic [3:0]  ram_wmask,
  output logic [7:0]  ram_addr,
  output logic [31:0] ram_wdata,
  input  logic [31:0] ram_rdata,

  // stream fifo
  output logic        sf_wr_en,
  output logic [40:0] sf_wr_data,
  input  logic        sf_wr_ready,
  input  logic        sf_abort,
  input  logic        sf_lost,

  // events
  output logic        ev_uncorrectable,
  output logic        ev_dropped,
  output logic        ev_lost,
  output logic        ev_corrected,
  output logic        ev_decoded
);

  logic [7:0][3:0] blocks_seen;
  logic [3:0] blocks_next;
  logic codeword_complete;

  logic [7:0][2:0] pending;
  logic [2:0] pending_head;
  logic [2:0] pending_tail;
  logic [3:0] pending_count;
  logic pending_valid;
  logic pending_take;

  logic release_slot;
  logic [2:0] release_chan;

  logic sequencer_req;
  logic sequencer_we;
  logic [7:0] sequencer_addr;
  logic [31:0] sequencer_wdata;
  logic sequencer_grant;
  logic copier_req;
  logic [7:0] copier_addr;
  logic copier_grant;
  logic [6:0] queue_end;
  logic [6:0] queue_start;

  // block tracking
  assign blocks_next = (dec_done_block == 2'd0) ? 4'b0001 : (blocks_seen[dec_done_chan] | (4'b0001 << dec_done_block));
  assign codeword_complete = dec_done && (dec_done_block == 2'd3) && (blocks_next == 4'b1111);

  logic blocks_seen_clk;

  clock_gate u_cg_blocks_seen (
    .clk         (clk),
    .enable      (dec_done || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (blocks_seen_clk)
  );

  always_ff @(posedge blocks_seen_clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks_seen <= '0;
    end else begin
      blocks_seen[dec_done_chan] <= (dec_done_block == 2'd3) ? 4'b0000 : blocks_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rs_slot_held <= 8'd0;
    end else begin
      if (release_slot) begin
        rs_slot_held[release_chan] <= 1'b0;
      end
      if (codeword_complete) begin
        rs_slot_held[dec_done_chan] <= 1'b1;
      end
    end
  end

  // codewords waiting for the sequencer, oldest first
  assign pending_valid = (pending_count != 4'd0);

  logic pending_clk;

  clock_gate u_cg_pending (
    .clk         (clk),
    .enable      (codeword_complete || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      pending_tail <= 3'd0;
    end else begin
      pending[pending_tail] <= dec_done_chan;
      pending_tail <= pending_tail + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_head <= 3'd0;
      pending_count <= 4'd0;
    end else begin
      if (pending_take) begin
        pending_head <= pending_head + 3'd1;
      end
      pending_count <= pending_count + {3'd0, codeword_complete} - {3'd0, pending_take};
    end
  end

  rs_sequencer u_sequencer (
    .scan_en          (scan_en),
    .clk              (clk),
    .rst_n            (rst_n),
    .pending_valid    (pending_valid),
    .pending_chan     (pending[pending_head]),
    .pending_take     (pending_take),
    .release_slot     (release_slot),
    .release_chan     (release_chan),
    .mem_req          (sequencer_req),
    .mem_we           (sequencer_we),
    .mem_addr         (sequencer_addr),
    .mem_wdata        (sequencer_wdata),
    .mem_grant        (sequencer_grant),
    .ram_rdata        (ram_rdata),
    .queue_end        (queue_end),
    .queue_start      (queue_start),
    .ev_uncorrectable (ev_uncorrectable),
    .ev_dropped       (ev_dropped),
    .ev_corrected     (ev_corrected),
    .ev_decoded       (ev_decoded)
  );

  rs_copier u_copier (
    .scan_en     (scan_en),
    .clk         (clk),
    .rst_n       (rst_n),
    .queue_end   (queue_end),
    .queue_start (queue_start),
    .mem_req     (copier_req),
    .mem_addr    (copier_addr),
    .mem_grant   (copier_grant),
    .ram_rdata   (ram_rdata),
    .sf_wr_en    (sf_wr_en),
    .sf_wr_data  (sf_wr_data),
    .sf_wr_ready (sf_wr_ready),
    .sf_abort    (sf_abort),
    .sf_lost     (sf_lost),
    .ev_lost     (ev_lost)
  );

  // port arbitration: viterbi bytes always win, then the sequencer, then the copier
  assign sequencer_grant = sequencer_req && !dec_valid;
  assign copier_grant = copier_req && !dec_valid && !sequencer_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_en <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_en <= dec_valid || sequencer_req || copier_req;
      ram_we <= dec_valid || (sequencer_req && sequencer_we);
    end
  end

  always_ff @(posedge clk) begin
    ram_wmask <= dec_valid ? (4'b0001 << dec_pos[1:0]) : 4'b1111;
    ram_wdata <= dec_valid ? {4{dec_byte}} : sequencer_wdata;
    if (dec_valid) begin
      ram_addr <= {1'b0, dec_chan, dec_pos[5:2]};
    end else if (sequencer_req) begin
      ram_addr <= sequencer_addr;
    end else begin
      ram_addr <= copier_addr;
    end
  end

  // a slot is written only while its codeword is being assembled
  assert property (@(posedge clk) disable iff (!rst_n) dec_valid |-> !rs_slot_held[dec_chan]);
  assert property (@(posedge clk) disable iff (!rst_n) codeword_complete |-> (pending_count != 4'd8));

endmodule
