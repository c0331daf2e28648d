`timescale 1ns/1ps
module xcheck_tb;

  // release takes seven edges of the domain clock, the rest is margin
  localparam int SETTLE = 12;
  localparam int REPORT_LIMIT = 20;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic rec_clk = 1'b0;
  logic scan_clk = 1'b0;

  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic smp_rst_n = 1'b1;
  logic rec_rst_n = 1'b1;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;

  logic core_stop_req = 1'b0;
  logic cfg_stop_req = 1'b0;
  logic smp_stop_req = 1'b0;
  logic rec_stop_req = 1'b0;
  logic core_stop_ack;
  logic cfg_stop_ack;
  logic smp_stop_ack;
  logic rec_stop_ack;

  logic        sample_valid = 1'b0;
  logic [11:0] sample_i = 12'h000;
  logic [11:0] sample_q = 12'h000;
  logic [2:0]  sample_chan = 3'd0;

  logic [11:0] s_axil_awaddr = 12'h000;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = 32'h0;
  logic [3:0]  s_axil_wstrb = 4'h0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = 12'h000;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b1;

  logic [31:0] m_axis_tdata;
  logic [3:0]  m_axis_tkeep;
  logic        m_axis_tlast;
  logic [2:0]  m_axis_tid;
  logic        m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;

  logic [7:0] status_lock;
  logic       irq;

  flrx dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .smp_clk        (smp_clk),
    .rec_clk        (rec_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .smp_rst_n      (smp_rst_n),
    .rec_rst_n      (rec_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .core_stop_req  (core_stop_req),
    .cfg_stop_req   (cfg_stop_req),
    .smp_stop_req   (smp_stop_req),
    .rec_stop_req   (rec_stop_req),
    .core_stop_ack  (core_stop_ack),
    .cfg_stop_ack   (cfg_stop_ack),
    .smp_stop_ack   (smp_stop_ack),
    .rec_stop_ack   (rec_stop_ack),
    .sample_valid   (sample_valid),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .sample_chan    (sample_chan),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tid     (m_axis_tid),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .status_lock    (status_lock),
    .irq            (irq)
  );

  // clocks
  // core and cfg share one process, so that their rising edges fall in the
  // same time step as in the main testbench
  initial begin
    #(2.0);
    forever begin
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(6.0);
      core_clk = 1'b0;
      #(6.0);
    end
  end

  initial begin
    #(7.3);
    forever begin
      smp_clk = 1'b1;
      #(25.0);
      smp_clk = 1'b0;
      #(25.0);
    end
  end

  initial begin
    #(4.1);
    forever begin
      rec_clk = 1'b1;
      #(10.0);
      rec_clk = 1'b0;
      #(10.0);
    end
  end

  // load on the inputs
  // Inputs change 1 ns after the edge, because the kit's clock cells add
  // delta cycles between the port and the registers.
  initial begin
    forever begin
      repeat (3) @(posedge smp_clk);
      #(1.0);
      sample_valid = 1'b1;
      sample_i = 12'($urandom);
      sample_q = 12'($urandom);
      sample_chan = sample_chan + 3'd1;
      @(posedge smp_clk);
      #(1.0);
      sample_valid = 1'b0;
    end
  end

  logic [11:0] read_addresses [5] = '{12'h000, 12'h040, 12'h044, 12'h04C, 12'h050};
  int read_index = 0;

  initial begin
    forever begin
      @(posedge cfg_clk);
      #(1.0);
      if (!s_axil_arvalid) begin
        s_axil_araddr = read_addresses[read_index];
        s_axil_arvalid = 1'b1;
        read_index = (read_index + 1) % 5;
      end
      @(posedge cfg_clk);
      while (s_axil_arready !== 1'b1)
        @(posedge cfg_clk);
      #(1.0);
      s_axil_arvalid = 1'b0;
    end
  end

  initial begin
    forever begin
      @(posedge rec_clk);
      #(1.0);
      m_axis_tready = ($urandom % 4) != 0;
    end
  end

  // checks
  bit armed = 1'b0;
  int unknowns = 0;
  int samples_checked = 0;
  int reads = 0;
  int samples = 0;

  always @(posedge cfg_clk) begin
    if (s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1)
      reads++;
  end

  always @(posedge smp_clk) begin
    if (sample_valid === 1'b1)
      samples++;
  end

  function automatic void unknown(input string name, input string domain);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $display("XCHECK unknown %0.1f ns %s (%s)", $realtime, name, domain);
  endfunction

  // Data ports are checked only while their valid is high. Datapath
  // registers take no reset, so their value is free while nothing is presented.
  always @(negedge core_clk) begin
    if (armed) begin
      samples_checked++;
      if ($isunknown(status_lock))
        unknown("status_lock", "core");
      if ($isunknown(irq))
        unknown("irq", "core");
      if ($isunknown(core_stop_ack))
        unknown("core_stop_ack", "core");
      if ($isunknown(scan_out))
        unknown("scan_out", "core");
      if ($isunknown(dut.core_running))
        unknown("core_running", "core");
      if ($isunknown(dut.core_reset_n))
        unknown("core_reset_n", "core");
      if ($isunknown(dut.core_reset_sync_n))
        unknown("core_reset_sync_n", "core");
      if ($isunknown(dut.fifo_valid))
        unknown("fifo_valid", "core");
      if ($isunknown(dut.fifo_pop))
        unknown("fifo_pop", "core");
      if ($isunknown({dut.psync_ram_en, dut.psync_ram_we}))
        unknown("psync_ram_en/we", "core");
      if ($isunknown(dut.st1_we))
        unknown("st1_we", "core");
      if ($isunknown(dut.sym_done))
        unknown("sym_done", "core");
      if ($isunknown(dut.win_wr_en))
        unknown("win_wr_en", "core");
      if ($isunknown(dut.win_rd_en))
        unknown("win_rd_en", "core");
      if ($isunknown({dut.trk_start, dut.trk_done, dut.trk_rd_en}))
        unknown("trk_start/done/rd_en", "core");
      if ($isunknown(dut.eqd_valid))
        unknown("eqd_valid", "core");
      if ($isunknown(dut.llr_valid))
        unknown("llr_valid", "core");
      if ($isunknown({dut.dram_wr_en, dut.dram_rd_en}))
        unknown("dram_wr_en/rd_en", "core");
      if ($isunknown({dut.part_ready, dut.part_take, dut.part_release}))
        unknown("part_ready/take/release", "core");
      if ($isunknown({dut.surv_en, dut.surv_we}))
        unknown("surv_en/we", "core");
      if ($isunknown(dut.rs_slot_held))
        unknown("rs_slot_held", "core");
      if ($isunknown({dut.dec_valid, dut.dec_done}))
        unknown("dec_valid/done", "core");
      if ($isunknown({dut.rs_ram_en, dut.rs_ram_we}))
        unknown("rs_ram_en/we", "core");
      if ($isunknown({dut.sf_wr_en, dut.sf_wr_ready, dut.sf_abort}))
        unknown("sf_wr_en/ready/abort", "core");
      if ($isunknown({dut.ev_gap, dut.ev_overrun, dut.ev_uncorrectable, dut.ev_dropped,
                      dut.ev_lost, dut.ev_corrected, dut.ev_decoded}))
        unknown("ev_*", "core");
      if ($isunknown({dut.events, dut.clear_ack}))
        unknown("events/clear_ack", "core");
    end
  end

  always @(negedge cfg_clk) begin
    if (armed) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready}))
        unknown("s_axil readies", "cfg");
      if ($isunknown({s_axil_bvalid, s_axil_rvalid}))
        unknown("s_axil valids", "cfg");
      if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp))
        unknown("s_axil_bresp", "cfg");
      if (s_axil_rvalid === 1'b1 && $isunknown({s_axil_rresp, s_axil_rdata}))
        unknown("s_axil_rresp/rdata", "cfg");
      if ($isunknown(cfg_stop_ack))
        unknown("cfg_stop_ack", "cfg");
      if ($isunknown({dut.cfg_running, dut.cfg_reset_n, dut.cfg_reset_sync_n}))
        unknown("cfg_running/reset_n/reset_sync_n", "cfg");
      if ($isunknown({dut.cfg_chan_en, dut.cfg_chan_mod, dut.cfg_frame_len}))
        unknown("cfg_chan_en/mod/frame_len", "cfg");
      if ($isunknown({dut.irq_enable, dut.clear_req}))
        unknown("irq_enable/clear_req", "cfg");
    end
  end

  always @(negedge smp_clk) begin
    if (armed) begin
      if ($isunknown(smp_stop_ack))
        unknown("smp_stop_ack", "smp");
      if ($isunknown({dut.smp_running, dut.smp_reset_n, dut.smp_reset_sync_n}))
        unknown("smp_running/reset_n/reset_sync_n", "smp");
    end
  end

  always @(negedge rec_clk) begin
    if (armed) begin
      if ($isunknown(m_axis_tvalid))
        unknown("m_axis_tvalid", "rec");
      if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tid, m_axis_tuser}))
        unknown("m_axis beat", "rec");
      if ($isunknown(rec_stop_ack))
        unknown("rec_stop_ack", "rec");
      if ($isunknown({dut.rec_running, dut.rec_reset_n, dut.rec_reset_sync_n}))
        unknown("rec_running/reset_n/reset_sync_n", "rec");
      if ($isunknown({dut.rec_valid, dut.rec_pop}))
        unknown("rec_valid/pop", "rec");
    end
  end

  // resets
  task automatic wait_domain(input int domain, input int cycles);
    case (domain)
      0: repeat (cycles) @(posedge core_clk);
      1: repeat (cycles) @(posedge cfg_clk);
      2: repeat (cycles) @(posedge smp_clk);
      default: repeat (cycles) @(posedge rec_clk);
    endcase
  endtask

  task automatic drive_reset(input int domain, input logic value);
    case (domain)
      0: core_rst_n = value;
      1: cfg_rst_n = value;
      2: smp_rst_n = value;
      default: rec_rst_n = value;
    endcase
  endtask

  string domain_names [4] = '{"core", "cfg", "smp", "rec"};

  initial begin : steps
    // power-on reset of every domain together, after time zero so that every
    // asynchronous clear sees an edge
    #(0.5);
    for (int domain = 0; domain < 4; domain++)
      drive_reset(domain, 1'b0);
    repeat (8) @(posedge smp_clk);
    for (int domain = 0; domain < 4; domain++) begin
      #(3.7);
      drive_reset(domain, 1'b1);
    end
    wait_domain(2, SETTLE);
    armed = 1'b1;
    $display("XCHECK armed at %0.1f ns after the reset of every domain", $realtime);

    // each domain alone, while the others run
    for (int domain = 0; domain < 4; domain++) begin
      wait_domain(domain, 40);
      #(2.9);
      drive_reset(domain, 1'b0);
      wait_domain(domain, 5);
      #(2.3);
      drive_reset(domain, 1'b1);
      wait_domain(domain, SETTLE);
      $display("XCHECK %s reset alone done at %0.1f ns, %0d unknowns so far", domain_names[domain], $realtime, unknowns);
    end
    wait_domain(2, 40);

    $display("XCHECK %0d core samples checked, %0d register reads, %0d samples presented, %0d unknowns",
             samples_checked, reads, samples, unknowns);
    if (samples_checked == 0 || reads == 0 || unknowns != 0)
      $error("XCHECK FAIL");
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
