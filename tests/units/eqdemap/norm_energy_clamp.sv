module norm_energy_clamp (
  input logic        clk,
  input logic        rst_n,
  input logic        eqd_valid,
  input logic [29:0] eqd_re,
  input logic [29:0] eqd_im,
  input logic [27:0] eqd_energy,
  input logic [1:0]  eqd_mod,
  input logic [5:0]  eqd_level,
  input logic        eqd_mantissa,
  input logic [2:0]  eqd_chan,
  input logic        eqd_first
);

  logic signed [32:0] rounded;
  logic [1:0]         shifted_element;
  logic               norm_load;

  // rounded, shifted_element and norm_load are made ports of the design before it is read here
  eqdemap dut (
    .scan_en         (1'b0),
    .clk             (clk),
    .rst_n           (rst_n),
    .eqd_valid       (eqd_valid),
    .eqd_re          (eqd_re),
    .eqd_im          (eqd_im),
    .eqd_energy      (eqd_energy),
    .eqd_mod         (eqd_mod),
    .eqd_level       (eqd_level),
    .eqd_mantissa    (eqd_mantissa),
    .eqd_chan        (eqd_chan),
    .eqd_first       (eqd_first),
    .llr_valid       (),
    .llr_chan        (),
    .llr_pair        (),
    .llr_first       (),
    .rounded         (rounded),
    .shifted_element (shifted_element),
    .norm_load       (norm_load)
  );

  initial assume (!rst_n);

  // the enable of u_cg_norm_energy, and the lower arm of the clamp
  always @* begin
    if (norm_load && shifted_element != 2'd0 && shifted_element != 2'd1) begin
      assert (!(rounded < -33'sd8192));
      cover (rounded > 33'sd8191);
    end
  end

endmodule
