module rs_syndrome (
  input  logic            clk,
  input  logic            clear,
  input  logic            byte_valid,
  input  logic [7:0]      byte_in,
  output logic [9:0][7:0] syndrome
);

  localparam logic [7:0] ROOT [10] = '{8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80, 8'h1d, 8'h3a};

  logic [9:0][7:0] scaled;

  // horner step per byte, first byte is the highest power
  for (genvar j = 0; j < 10; j++) begin : g_root
    rs_gf_mul u_scale (
      .a       (syndrome[j]),
      .b       (ROOT[j]),
      .product (scaled[j])
    );

    always_ff @(posedge clk) begin
      if (clear) begin
        syndrome[j] <= 8'd0;
      end else if (byte_valid) begin
        syndrome[j] <= scaled[j] ^ byte_in;
      end
    end
  end

endmodule
