module sram_256x32 (
  input  logic        scan_en,
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [3:0]  wmask,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] dout;
  logic        read_pending;

  logic        port0_clk;
  logic        capture_clk;

  // macro and capture clocks
  // Port 1 is never selected, and its clock pin stays ungated. The pin lies
  // at the far corner of the macro, where a gate would end the clock past
  // the insertion limit.
  clock_gate u_cg_port0 (
    .clk         (clk),
    .enable      (en),
    .test_enable (scan_en),
    .clk_gated   (port0_clk)
  );

  clock_gate u_cg_capture (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .clk_gated   (capture_clk)
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (port0_clk),
    .csb0   (~en),
    .web0   (~we),
    .wmask0 (wmask),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (dout),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

  // read data follows the falling edge; capture it at the next rising edge
  always_ff @(posedge clk) begin
    read_pending <= en & ~we;
  end

  always_ff @(posedge capture_clk) begin
    rdata <= dout;
  end

endmodule
