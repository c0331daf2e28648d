`timescale 1ns/1ps
module scan_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 256;
  localparam int REPORT_LIMIT = 20;
  localparam realtime PERIOD = 40.0;

  logic scan_clk = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;

  logic [7:0]  unused_stop_ack;
  logic        unused_axil_awready;
  logic        unused_axil_wready;
  logic [1:0]  unused_axil_bresp;
  logic        unused_axil_bvalid;
  logic        unused_axil_arready;
  logic [31:0] unused_axil_rdata;
  logic [1:0]  unused_axil_rresp;
  logic        unused_axil_rvalid;
  logic [31:0] unused_axis_tdata;
  logic [3:0]  unused_axis_tkeep;
  logic        unused_axis_tlast;
  logic [2:0]  unused_axis_tid;
  logic        unused_axis_tuser;
  logic        unused_axis_tvalid;
  logic [7:0]  unused_status_lock;
  logic        unused_irq;

  // shift mode: functional clocks low, resets released, both scan controls high
  flrx dut (
    .core_clk       (1'b0),
    .cfg_clk        (1'b0),
    .smp_clk        (1'b0),
    .rec_clk        (1'b0),
    .scan_clk       (scan_clk),
    .core_rst_n     (1'b1),
    .cfg_rst_n      (1'b1),
    .smp_rst_n      (1'b1),
    .rec_rst_n      (1'b1),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .core_stop_req  (1'b0),
    .cfg_stop_req   (1'b0),
    .smp_stop_req   (1'b0),
    .rec_stop_req   (1'b0),
    .core_stop_ack  (unused_stop_ack[0]),
    .cfg_stop_ack   (unused_stop_ack[1]),
    .smp_stop_ack   (unused_stop_ack[2]),
    .rec_stop_ack   (unused_stop_ack[3]),
    .sample_valid   (1'b0),
    .sample_i       (12'h000),
    .sample_q       (12'h000),
    .sample_chan    (3'd0),
    .s_axil_awaddr  (12'h000),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (unused_axil_awready),
    .s_axil_wdata   (32'h0),
    .s_axil_wstrb   (4'h0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (unused_axil_wready),
    .s_axil_bresp   (unused_axil_bresp),
    .s_axil_bvalid  (unused_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'h000),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (unused_axil_arready),
    .s_axil_rdata   (unused_axil_rdata),
    .s_axil_rresp   (unused_axil_rresp),
    .s_axil_rvalid  (unused_axil_rvalid),
    .s_axil_rready  (1'b0),
    .m_axis_tdata   (unused_axis_tdata),
    .m_axis_tkeep   (unused_axis_tkeep),
    .m_axis_tlast   (unused_axis_tlast),
    .m_axis_tid     (unused_axis_tid),
    .m_axis_tuser   (unused_axis_tuser),
    .m_axis_tvalid  (unused_axis_tvalid),
    .m_axis_tready  (1'b0),
    .status_lock    (unused_status_lock),
    .irq            (unused_irq)
  );

  int lengths [CHAINS];
  int longest;
  bit pattern [CHAINS][$];
  int mismatches [CHAINS];
  int compared [CHAINS];
  int failures;

  // each chain gets its own 16-bit LFSR stream, so that a chain shifted into
  // the wrong output or by the wrong length cannot match
  function automatic void make_pattern(input int chain, input int count);
    logic [15:0] lfsr;
    lfsr = 16'hACE1 ^ 16'(chain * 16'h1357);
    for (int bit_index = 0; bit_index < count; bit_index++) begin
      pattern[chain].push_back(lfsr[0]);
      lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
    end
  endfunction

  initial begin
    failures = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] <= 0) begin
        $display("SCAN no length given for chain %0d", chain);
        failures++;
        lengths[chain] = 1;
      end
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
      mismatches[chain] = 0;
      compared[chain] = 0;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      make_pattern(chain, longest + EXTRA_BITS);

    // scan_in changes mid-low phase and scan_out is read at the falling edge,
    // half a period after the shift edge
    for (int cycle = 0; cycle < longest + EXTRA_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      #(PERIOD / 4.0);
      scan_clk = 1'b1;
      #(PERIOD / 2.0);
      scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain] - 1) begin
          compared[chain]++;
          if (scan_out[chain] !== pattern[chain][cycle - lengths[chain] + 1]) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORT_LIMIT)
              $display("SCAN mismatch chain %0d cycle %0d: out %b, expected %b", chain, cycle,
                       scan_out[chain], pattern[chain][cycle - lengths[chain] + 1]);
          end
        end
      end
      #(PERIOD / 4.0);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d: %0d bits compared, %0d mismatches", chain, lengths[chain],
               compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < EXTRA_BITS)
        failures++;
    end
    if (failures != 0)
      $error("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
