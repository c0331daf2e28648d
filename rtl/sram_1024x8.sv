module sram_1024x8 (
  input  logic        scan_en,
  input  logic       clk,
  input  logic       wr_en,
  input  logic [9:0] wr_addr,
  input  logic [7:0] wr_data,
  input  logic       rd_en,
  input  logic [9:0] rd_addr,
  output logic [7:0] rd_data
);

  logic [7:0] dout;
  logic       read_pending;

  logic        port0_clk;
  logic        port1_clk;
  logic        capture_clk;

  // macro and capture clocks
  clock_gate u_cg_port0 (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (scan_en),
    .clk_gated   (port0_clk)
  );

  clock_gate u_cg_port1 (
    .clk         (clk),
    .enable      (rd_en),
    .test_enable (scan_en),
    .clk_gated   (port1_clk)
  );

  clock_gate u_cg_capture (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .clk_gated   (capture_clk)
  );

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (port0_clk),
    .csb0   (~wr_en),
    .web0   (1'b0),
    .wmask0 (1'b1),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (),
    .clk1   (port1_clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (dout)
  );

  // read data follows the falling edge; capture it at the next rising edge
  always_ff @(posedge clk) begin
    read_pending <= rd_en;
  end

  always_ff @(posedge capture_clk) begin
    rd_data <= dout;
  end

endmodule
