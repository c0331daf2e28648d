module axis_master (
  input  logic        scan_en,
  input  logic        rec_clk_free,
  input  logic        rec_rst_n,
  input  logic        rec_running,
  input  logic        rec_valid,
  input  logic [40:0] rec_data,
  output logic        rec_pop,
  output logic [31:0] m_axis_tdata,
  output logic [3:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic [2:0]  m_axis_tid,
  output logic        m_axis_tuser,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  // A beat is only loaded while the domain runs, so the stream FIFO sees the
  // pop at the same edge. A beat already presented completes on tready even
  // while the domain is stopped.
  assign rec_pop = rec_running & rec_valid & (~m_axis_tvalid | m_axis_tready);

  always_ff @(posedge rec_clk_free or negedge rec_rst_n) begin
    if (!rec_rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (rec_pop) begin
      m_axis_tvalid <= 1'b1;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  logic beat_clk;

  clock_gate u_cg_beat (
    .clk         (rec_clk_free),
    .enable      (rec_pop),
    .test_enable (scan_en),
    .clk_gated   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    {m_axis_tuser, m_axis_tid, m_axis_tlast, m_axis_tkeep, m_axis_tdata} <= rec_data;
  end

  // the beat holds until it is taken
  beat_held : assert property (
    @(posedge rec_clk_free) disable iff (!rec_rst_n)
      m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tlast)
  );

endmodule
