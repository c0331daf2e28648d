module rs_berlekamp (
  input  logic            scan_en,
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic [9:0][7:0] syndrome,
  output logic            done,
  output logic [5:0][7:0] locator,
  output logic [4:0][7:0] omega,
  output logic [3:0]      length
);

  typedef enum logic [2:0] {
    IDLE,
    DISCREPANCY,
    SCALE,
    SHIFT,
    UPDATE,
    EVALUATOR
  } state_t;

  state_t state;
  logic [3:0] step;
  logic use_gamma;
  logic use_delta;

  logic [5:0][7:0] backup;
  logic [5:0][7:0] window;
  logic [5:0][7:0] product;
  logic [7:0] gamma;
  logic [7:0] delta;

  logic [5:0][7:0] operand_a;
  logic [5:0][7:0] operand_b;
  logic [5:0][7:0] multiplied;
  logic [7:0] product_sum;
  logic [7:0] next_syndrome;
  logic change_length;

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= 4'd0;
      done <= 1'b0;
      use_gamma <= 1'b0;
      use_delta <= 1'b0;
    end else begin
      done <= 1'b0;
      use_gamma <= (state == DISCREPANCY);
      use_delta <= (state == SCALE);
      case (state)
        IDLE: begin
          step <= 4'd0;
          if (start) begin
            state <= DISCREPANCY;
          end
        end
        DISCREPANCY: state <= SCALE;
        SCALE: state <= SHIFT;
        SHIFT: state <= UPDATE;
        UPDATE: begin
          if (step == 4'd9) begin
            step <= 4'd0;
            state <= EVALUATOR;
          end else begin
            step <= step + 4'd1;
            state <= DISCREPANCY;
          end
        end
        EVALUATOR: begin
          step <= step + 4'd1;
          if (step == 4'd5) begin
            done <= 1'b1;
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // shared multipliers
  // the operand selects come straight from flops, because each one drives 48 muxes
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      if (use_gamma) begin
        operand_a[i] = gamma;
      end else if (use_delta) begin
        operand_a[i] = delta;
      end else begin
        operand_a[i] = window[i];
      end
      if (use_delta) begin
        operand_b[i] = (i == 0) ? 8'd0 : backup[i - 1];
      end else begin
        operand_b[i] = locator[i];
      end
    end
  end

  for (genvar i = 0; i < 6; i++) begin : g_mul
    rs_gf_mul u_mul (
      .a       (operand_a[i]),
      .b       (operand_b[i]),
      .product (multiplied[i])
    );
  end

  always_comb begin
    product_sum = 8'd0;
    for (int i = 0; i < 6; i++) begin
      product_sum = product_sum ^ product[i];
    end
  end

  // next syndrome into the window
  always_comb begin
    next_syndrome = 8'd0;
    for (int j = 1; j < 10; j++) begin
      if (step == 4'(j - 1)) begin
        next_syndrome = syndrome[j];
      end
    end
  end

  assign change_length = (delta != 8'd0) && ({length, 1'b0} <= {1'b0, step});

  // datapath
  logic start_load;
  logic product_clk;
  logic delta_clk;
  logic locator_clk;
  logic backup_clk;
  logic window_clk;
  logic gamma_clk;
  logic omega_clk;

  assign start_load = (state == IDLE) && start;

  clock_gate u_cg_product (
    .clk         (clk),
    .enable      ((state == DISCREPANCY) || (state == SCALE) || (state == SHIFT) || (state == EVALUATOR)),
    .test_enable (scan_en),
    .clk_gated   (product_clk)
  );

  clock_gate u_cg_delta (
    .clk         (clk),
    .enable      (state == SCALE),
    .test_enable (scan_en),
    .clk_gated   (delta_clk)
  );

  clock_gate u_cg_locator (
    .clk         (clk),
    .enable      (start_load || (state == SHIFT) || (state == UPDATE)),
    .test_enable (scan_en),
    .clk_gated   (locator_clk)
  );

  clock_gate u_cg_backup (
    .clk         (clk),
    .enable      (start_load || (state == SHIFT)),
    .test_enable (scan_en),
    .clk_gated   (backup_clk)
  );

  clock_gate u_cg_window (
    .clk         (clk),
    .enable      (start_load || (state == UPDATE) || (state == EVALUATOR)),
    .test_enable (scan_en),
    .clk_gated   (window_clk)
  );

  clock_gate u_cg_gamma (
    .clk         (clk),
    .enable      (start_load || ((state == SHIFT) && change_length)),
    .test_enable (scan_en),
    .clk_gated   (gamma_clk)
  );

  clock_gate u_cg_omega (
    .clk         (clk),
    .enable      ((state == EVALUATOR) && (step != 4'd0)),
    .test_enable (scan_en),
    .clk_gated   (omega_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= multiplied;
  end

  always_ff @(posedge delta_clk) begin
    delta <= product_sum;
  end

  always_ff @(posedge locator_clk) begin
    if (state == IDLE) begin
      locator <= {40'd0, 8'd1};
    end else if (state == SHIFT) begin
      locator <= product;
    end else begin
      for (int i = 0; i < 6; i++) begin
        locator[i] <= locator[i] ^ product[i];
      end
    end
  end

  always_ff @(posedge backup_clk) begin
    if (state == IDLE) begin
      backup <= {40'd0, 8'd1};
    end else if (change_length) begin
      backup <= locator;
    end else begin
      backup <= {backup[4:0], 8'd0};
    end
  end

  always_ff @(posedge window_clk) begin
    if (state == IDLE || (state == UPDATE && step == 4'd9)) begin
      window <= {40'd0, syndrome[0]};
    end else begin
      window <= {window[4:0], next_syndrome};
    end
  end

  always_ff @(posedge gamma_clk) begin
    if (state == IDLE) begin
      gamma <= 8'd1;
      length <= 4'd0;
    end else begin
      gamma <= delta;
      length <= step + 4'd1 - length;
    end
  end

  // omega(i) uses the same products as the discrepancy of step i
  always_ff @(posedge omega_clk) begin
    omega <= {product_sum, omega[4:1]};
  end

endmodule
