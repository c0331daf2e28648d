module regs #(
  parameter int ACS_UNITS = 16
) (
  input  logic        scan_en,
  input  logic        clk_free,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        srst_n,
  input  logic        running,
  input  logic        core_in_reset,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic [7:0]  cfg_chan_en,
  output logic [15:0] cfg_chan_mod,
  output logic [47:0] cfg_frame_len,
  output logic [3:0]  irq_enable,
  output logic [3:0]  clear_req,
  input  logic [3:0]  clear_ack,

  input  logic [7:0]  lock,
  input  logic [3:0]  events,
  input  logic [31:0] count_decoded,
  input  logic [31:0] count_corrected,
  input  logic [31:0] count_failed,
  input  logic [31:0] count_dropped,
  input  logic [31:0] count_lost,
  input  logic [31:0] count_gaps
);

  localparam logic [31:0] ID_VALUE = 32'h464C5258;
  localparam logic [13:0] CHCFG_RESET = 14'h1001;
  localparam logic [13:0] CHCFG_WRITABLE = 14'h3f07;

  // port shell on the free-running clock
  logic        have_aw;
  logic        have_w;
  logic        have_ar;
  logic [9:0]  wr_word;
  logic [31:0] wr_data;
  logic [3:0]  wr_strb;
  logic [9:0]  rd_word;
  logic        op_write;
  logic        request;
  logic        acknowledge;
  logic        busy;
  logic        bvalid;
  logic        rvalid;
  logic        pending;

  assign pending = request ^ acknowledge;

  assign s_axil_awready = running & ~busy & ~have_aw;
  assign s_axil_wready  = running & ~busy & ~have_w;
  assign s_axil_arready = running & ~busy & ~have_ar & ~have_aw & ~have_w;
  assign s_axil_bvalid  = bvalid;
  assign s_axil_rvalid  = rvalid;

  // a write taken in the same cycle as a read is issued first
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      have_aw  <= 1'b0;
      have_w   <= 1'b0;
      have_ar  <= 1'b0;
      op_write <= 1'b0;
      request  <= 1'b0;
      busy     <= 1'b0;
      bvalid   <= 1'b0;
      rvalid   <= 1'b0;
    end else begin
      if (s_axil_awvalid && s_axil_awready) begin
        have_aw <= 1'b1;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        have_w <= 1'b1;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        have_ar <= 1'b1;
      end

      if (!busy && have_aw && have_w && !pending) begin
        busy     <= 1'b1;
        op_write <= 1'b1;
        request  <= ~request;
        have_aw  <= 1'b0;
        have_w   <= 1'b0;
      end else if (!busy && have_ar && !pending) begin
        busy     <= 1'b1;
        op_write <= 1'b0;
        request  <= ~request;
        have_ar  <= 1'b0;
      end

      if (busy && !pending && !bvalid && !rvalid) begin
        bvalid <= op_write;
        rvalid <= ~op_write;
      end
      if (bvalid && s_axil_bready) begin
        bvalid <= 1'b0;
        busy   <= 1'b0;
      end
      if (rvalid && s_axil_rready) begin
        rvalid <= 1'b0;
        busy   <= 1'b0;
      end
    end
  end

  logic wr_word_clk;
  logic wr_data_clk;
  logic rd_word_clk;

  clock_gate u_cg_wr_word (
    .clk         (clk_free),
    .enable      (s_axil_awvalid && s_axil_awready),
    .test_enable (scan_en),
    .clk_gated   (wr_word_clk)
  );

  clock_gate u_cg_wr_data (
    .clk         (clk_free),
    .enable      (s_axil_wvalid && s_axil_wready),
    .test_enable (scan_en),
    .clk_gated   (wr_data_clk)
  );

  clock_gate u_cg_rd_word (
    .clk         (clk_free),
    .enable      (s_axil_arvalid && s_axil_arready),
    .test_enable (scan_en),
    .clk_gated   (rd_word_clk)
  );

  always_ff @(posedge wr_word_clk) begin
    wr_word <= s_axil_awaddr[11:2];
  end

  always_ff @(posedge wr_data_clk) begin
    wr_data <= s_axil_wdata;
    wr_strb <= s_axil_wstrb;
  end

  always_ff @(posedge rd_word_clk) begin
    rd_word <= s_axil_araddr[11:2];
  end

  // register file on the gated clock
  logic [13:0] chcfg [8];
  logic [3:0]  clear_wanted;
  logic [31:0] read_value;
  logic        read_mapped;
  logic        read_core;
  logic        write_mapped;
  logic        execute;
  logic [9:0]  op_word;
  logic [2:0]  op_channel;
  logic [31:0] write_mask;
  logic [1:0]  response;
  logic [31:0] response_data;

  assign execute = pending;
  assign op_word = op_write ? wr_word : rd_word;

  // CHCFG[0] is at word 4
  assign op_channel = 3'(op_word - 10'h004);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      write_mask[lane*8 +: 8] = {8{wr_strb[lane]}};
    end
  end

  // read decode
  always_comb begin
    read_value  = 32'd0;
    read_mapped = 1'b1;
    case (op_word)
      10'h000: read_value = ID_VALUE;
      10'h001: read_value = {16'd0, 8'(ACS_UNITS), 8'd8};
      10'h004, 10'h005, 10'h006, 10'h007,
      10'h008, 10'h009, 10'h00a, 10'h00b: read_value = {18'd0, chcfg[op_channel]};
      10'h010: read_value = {24'd0, lock};
      10'h011: read_value = {28'd0, events};
      10'h012: read_value = {28'd0, irq_enable};
      10'h013: read_value = {28'd0, events & irq_enable};
      10'h014: read_value = count_decoded;
      10'h015: read_value = count_corrected;
      10'h016: read_value = count_failed;
      10'h017: read_value = count_dropped;
      10'h018: read_value = count_lost;
      10'h019: read_value = count_gaps;
      default: read_mapped = 1'b0;
    endcase
  end

  // LOCK, EVENTS, IRQ_STATUS and the counters
  assign read_core = op_word == 10'h010 || op_word == 10'h011 || (op_word >= 10'h013 && op_word <= 10'h019);

  always_comb begin
    case (op_word)
      10'h004, 10'h005, 10'h006, 10'h007,
      10'h008, 10'h009, 10'h00a, 10'h00b,
      10'h011, 10'h012: write_mapped = 1'b1;
      10'h000, 10'h001, 10'h010, 10'h013,
      10'h014, 10'h015, 10'h016, 10'h017,
      10'h018, 10'h019: write_mapped = 1'b1;
      default: write_mapped = 1'b0;
    endcase
  end

  // the core domain reads these, so they take the synchronized reset at a clock edge
  // chcfg changes only at a write or reset, exactly as without the gate
  logic chcfg_write;
  logic chcfg_clk;

  assign chcfg_write = execute && op_write && op_word >= 10'h004 && op_word <= 10'h00b;

  clock_gate u_cg_chcfg (
    .clk         (clk),
    .enable      (chcfg_write || !srst_n),
    .test_enable (scan_en),
    .clk_gated   (chcfg_clk)
  );

  always_ff @(posedge chcfg_clk) begin
    if (!srst_n) begin
      for (int channel = 0; channel < 8; channel++) begin
        chcfg[channel] <= CHCFG_RESET;
      end
    end else begin
      chcfg[op_channel] <= (chcfg[op_channel] & ~(write_mask[13:0] & CHCFG_WRITABLE)) | (wr_data[13:0] & write_mask[13:0] & CHCFG_WRITABLE);
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      irq_enable   <= 4'd0;
      clear_wanted <= 4'd0;
      clear_req    <= 4'd0;
    end else begin
      if (execute && op_write) begin
        if (op_word == 10'h012) begin
          irq_enable <= (irq_enable & ~write_mask[3:0]) | (wr_data[3:0] & write_mask[3:0]);
        end
      end

      // event clears wait for the core to take them, so each acts once
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        if (clear_req[bit_index] && clear_ack[bit_index]) begin
          clear_req[bit_index] <= 1'b0;
        end else if (clear_wanted[bit_index] && !clear_req[bit_index] && !clear_ack[bit_index]) begin
          clear_req[bit_index] <= 1'b1;
        end
      end
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        if (execute && op_write && op_word == 10'h011 && wr_data[bit_index] && wr_strb[0]) begin
          clear_wanted[bit_index] <= 1'b1;
        end else if (clear_wanted[bit_index] && !clear_req[bit_index] && !clear_ack[bit_index]) begin
          clear_wanted[bit_index] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (execute) begin
      acknowledge <= request;
    end
  end

  logic response_clk;

  clock_gate u_cg_response (
    .clk         (clk),
    .enable      (execute),
    .test_enable (scan_en),
    .clk_gated   (response_clk)
  );

  // The core registers clear only at core_clk edges, and not at all while that
  // clock is stopped, so their reads are masked while the core domain is in
  // reset. That state is entered asynchronously, so a read taken in that
  // cfg_clk cycle may see either.
  always_ff @(posedge response_clk) begin
    response      <= (op_write ? write_mapped : read_mapped) ? 2'b00 : 2'b10;
    response_data <= (op_write || !read_mapped || (read_core && core_in_reset)) ? 32'd0 : read_value;
  end

  assign s_axil_bresp = response;
  assign s_axil_rresp = response;
  assign s_axil_rdata = rvalid ? response_data : 32'd0;

  always_comb begin
    for (int channel = 0; channel < 8; channel++) begin
      cfg_chan_en[channel]             = chcfg[channel][0];
      cfg_chan_mod[channel*2 +: 2]     = chcfg[channel][2:1];
      cfg_frame_len[channel*6 +: 6]    = chcfg[channel][13:8];
    end
  end

endmodule
