module rs_syndrome (
  input  logic            scan_en,
  input  logic            clk,
  input  logic            clear,
  input  logic            byte_valid,
  input  logic [7:0]      byte_in,
  output logic [9:0][7:0] syndrome
);

  localparam logic [7:0] ROOT [10] = '{8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80, 8'h1d, 8'h3a};

  logic [9:0][7:0] scaled;

  logic syndrome_clk;

  clock_gate u_cg_syndrome (
    .clk         (clk),
    .enable      (clear || byte_valid),
    .test_enable (scan_en),
    .clk_gated   (syndrome_clk)
  );

  // horner step per byte, first byte is the highest power
  for (genvar j = 0; j < 10; j++) begin : g_root
    rs_gf_mul u_scale (
      .a       (syndrome[j]),
      .b       (ROOT[j]),
      .product (scaled[j])
    );

    always_ff @(posedge syndrome_clk) begin
      syndrome[j] <= clear ? 8'd0 : scaled[j] ^ byte_in;
    end
  end

endmodule
