`timescale 1ns/1ps
module sram_1rw1r_model #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 8,
  parameter int MASKS = 4
) (
  input  logic                  clk0,
  input  logic                  csb0,
  input  logic                  web0,
  input  logic [MASKS-1:0]      wmask0,
  input  logic [DEPTH_LOG2-1:0] addr0,
  input  logic [WIDTH-1:0]      din0,
  output logic [WIDTH-1:0]      dout0,
  input  logic                  clk1,
  input  logic                  csb1,
  input  logic [DEPTH_LOG2-1:0] addr1,
  output logic [WIDTH-1:0]      dout1
);

  localparam int LANE = WIDTH / MASKS;

  logic [WIDTH-1:0]      mem [0:(1<<DEPTH_LOG2)-1];
  logic                  csb0_q;
  logic                  web0_q;
  logic [MASKS-1:0]      wmask0_q;
  logic [DEPTH_LOG2-1:0] addr0_q;
  logic [WIDTH-1:0]      din0_q;
  logic                  csb1_q;
  logic [DEPTH_LOG2-1:0] addr1_q;

  // inputs are registered on the rising edge
  always @(posedge clk0) begin
    csb0_q   <= csb0;
    web0_q   <= web0;
    wmask0_q <= wmask0;
    addr0_q  <= addr0;
    din0_q   <= din0;
    dout0    <= #1 'x;
  end

  always @(posedge clk1) begin
    csb1_q  <= csb1;
    addr1_q <= addr1;
    dout1   <= #1 'x;
  end

  // the array is written and read after the falling edge
  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      for (int lane = 0; lane < MASKS; lane++) begin
        if (wmask0_q[lane]) begin
          mem[addr0_q][lane*LANE +: LANE] <= din0_q[lane*LANE +: LANE];
        end
      end
    end
    if (!csb0_q && web0_q) begin
      dout0 <= #3 mem[addr0_q];
    end
  end

  always @(negedge clk1) begin
    if (!csb1_q) begin
      dout1 <= #3 mem[addr1_q];
    end
  end

endmodule
