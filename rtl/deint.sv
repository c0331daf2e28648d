module deint (
  input  logic        scan_en,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        llr_valid,
  input  logic [2:0]  llr_chan,
  input  logic [7:0]  llr_pair,
  input  logic        llr_first,

  output logic [1:0]  dram_wr_en,
  output logic [9:0]  dram_wr_addr,
  output logic [7:0]  dram_wr_data,

  output logic [7:0]  part_ready,
  output logic [7:0]  part_ram,
  output logic [15:0] part_block,
  input  logic        part_take,
  input  logic [2:0]  part_take_chan,
  input  logic        part_release,

  output logic        ev_overrun
);

  // input register
  logic       in_valid;
  logic [2:0] in_chan;
  logic [7:0] in_pair;
  logic       in_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= llr_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_chan <= llr_chan;
    in_pair <= llr_pair;
    in_first <= llr_first;
  end

  // channel state
  logic [6:0] pair_count [8];
  logic [1:0] block_count [8];
  // Per-channel state that is written a bit or a field at a time is packed.
  // As unpacked arrays, synthesis named these flops [channel][bit] while the
  // sign-off's RTL reader numbered them flat, and its register-level match of
  // the layout against the RTL paired none of them (nor the registers that
  // they feed); packed, both name each flop by its flat bit.
  logic [7:0]           write_ram;
  logic [7:0]           dropping;

  // full partitions waiting for the decoder
  logic [7:0][1:0]      queued;
  logic [7:0][1:0][1:0] queued_block;
  logic       reading;
  logic [2:0] reading_chan;
  logic       reading_ram;
  logic       head [8];

  // the older of two full partitions is the one the writer would fill next
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      head[c] = (queued[c] == 2'b11) ? write_ram[c] : queued[c][1];
      part_ready[c] = queued[c] != 2'b00;
      part_ram[c] = head[c];
      part_block[2*c +: 2] = queued_block[c][head[c]];
    end
  end

  // this pair
  logic [6:0] count;
  logic [1:0] block;
  logic       ram;
  logic       opening;
  logic       busy;
  logic       drop;
  logic       closing;
  logic [6:0] reversed;

  assign count = in_first ? 7'd0 : pair_count[in_chan];
  assign block = in_first ? 2'd0 : block_count[in_chan];
  assign ram = write_ram[in_chan];
  assign opening = count == 7'd0;
  assign busy = queued[in_chan][ram] || (reading && reading_chan == in_chan && reading_ram == ram);
  assign drop = opening ? busy : dropping[in_chan];
  assign closing = count == 7'd127;

  // received pair j belongs to step bitrev7(j)
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      reversed[i] = count[6 - i];
    end
  end

  // write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dram_wr_en <= 2'b00;
      ev_overrun <= 1'b0;
    end else begin
      dram_wr_en <= 2'b00;
      if (in_valid && !drop) begin
        dram_wr_en <= ram ? 2'b10 : 2'b01;
      end
      ev_overrun <= in_valid && opening && busy;
    end
  end

  always_ff @(posedge clk) begin
    dram_wr_addr <= {in_chan, reversed};
    dram_wr_data <= in_pair;
  end

  // counters and queue
  logic channel_clk;

  clock_gate u_cg_channel (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .clk_gated   (channel_clk)
  );

  always_ff @(posedge channel_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 8; c++) begin
        pair_count[c] <= 7'd0;
        block_count[c] <= 2'd0;
        write_ram[c] <= 1'b0;
        dropping[c] <= 1'b0;
        queued_block[c][0] <= 2'd0;
        queued_block[c][1] <= 2'd0;
      end
    end else begin
      pair_count[in_chan] <= count + 7'd1;
      block_count[in_chan] <= closing ? block + 2'd1 : block;
      dropping[in_chan] <= drop;
      if (closing && !drop) begin
        queued_block[in_chan][ram] <= block;
        write_ram[in_chan] <= !ram;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 8; c++) begin
        queued[c] <= 2'b00;
      end
      reading <= 1'b0;
      reading_chan <= 3'd0;
      reading_ram <= 1'b0;
    end else begin
      if (in_valid && closing && !drop) begin
        queued[in_chan][ram] <= 1'b1;
      end

      if (part_release) begin
        reading <= 1'b0;
      end
      if (part_take) begin
        queued[part_take_chan][head[part_take_chan]] <= 1'b0;
        reading <= 1'b1;
        reading_chan <= part_take_chan;
        reading_ram <= head[part_take_chan];
      end
    end
  end

  // checks
  write_free : assert property (@(posedge clk) disable iff (!rst_n) in_valid && !drop |-> !busy);
  one_write : assert property (@(posedge clk) disable iff (!rst_n) dram_wr_en != 2'b11);
  take_queued : assert property (@(posedge clk) disable iff (!rst_n) part_take |-> part_ready[part_take_chan]);

endmodule
