module rs_berlekamp (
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
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (start) begin
          locator <= {40'd0, 8'd1};
          backup <= {40'd0, 8'd1};
          window <= {40'd0, syndrome[0]};
          gamma <= 8'd1;
          length <= 4'd0;
        end
      end

      DISCREPANCY: begin
        product <= multiplied;
      end

      SCALE: begin
        delta <= product_sum;
        product <= multiplied;
      end

      SHIFT: begin
        product <= multiplied;
        locator <= product;
        if (change_length) begin
          backup <= locator;
          length <= step + 4'd1 - length;
          gamma <= delta;
        end else begin
          backup <= {backup[4:0], 8'd0};
        end
      end

      UPDATE: begin
        for (int i = 0; i < 6; i++) begin
          locator[i] <= locator[i] ^ product[i];
        end
        if (step == 4'd9) begin
          window <= {40'd0, syndrome[0]};
        end else begin
          window <= {window[4:0], next_syndrome};
        end
      end

      EVALUATOR: begin
        // omega(i) uses the same products as the discrepancy of step i
        product <= multiplied;
        window <= {window[4:0], next_syndrome};
        if (step != 4'd0) begin
          omega <= {product_sum, omega[4:1]};
        end
      end

      default: begin
      end
    endcase
  end

endmodule
