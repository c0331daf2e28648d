module flrx #(
  parameter int ACS_UNITS = 16
) (
  // clocks, resets, modes
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        smp_clk,
  input  logic        rec_clk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,
  input  logic        smp_rst_n,
  input  logic        rec_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // clock stop
  input  logic        core_stop_req,
  input  logic        cfg_stop_req,
  input  logic        smp_stop_req,
  input  logic        rec_stop_req,
  output logic        core_stop_ack,
  output logic        cfg_stop_ack,
  output logic        smp_stop_ack,
  output logic        rec_stop_ack,

  // sample input
  input  logic        sample_valid,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  input  logic [2:0]  sample_chan,

  // axi4-lite slave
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

  // axi4-stream master
  output logic [31:0] m_axis_tdata,
  output logic [3:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic [2:0]  m_axis_tid,
  output logic        m_axis_tuser,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // status
  output logic [7:0]  status_lock,
  output logic        irq
);

endmodule
