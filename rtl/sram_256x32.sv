module sram_256x32 (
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

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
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
    if (read_pending) begin
      rdata <= dout;
    end
  end

endmodule
