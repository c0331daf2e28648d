module rs_chien_forney (
  input  logic            scan_en,
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic [5:0][7:0] locator,
  input  logic [4:0][7:0] omega,
  output logic            done,
  output logic [2:0]      error_count,
  output logic [4:0][5:0] error_position,
  output logic [4:0][7:0] error_value
);

  // alpha^-i for the step from one position to the one before it
  localparam logic [7:0] STEP [6] = '{8'h01, 8'h8e, 8'h47, 8'had, 8'hd8, 8'h6c};

  typedef enum logic [1:0] {
    IDLE,
    SCAN,
    FORNEY
  } state_t;

  state_t state;
  logic [5:0] position;
  logic [2:0] forney_step;

  logic [5:0][7:0] term;
  logic [4:0][7:0] omega_term;
  logic [5:0][7:0] term_next;
  logic [4:0][7:0] omega_term_next;
  logic [7:0] even_sum;
  logic [7:0] odd_sum;
  logic [7:0] omega_sum;
  logic root;

  logic [5:0] root_position;
  logic [7:0] root_odd;
  logic [7:0] root_omega;
  logic [7:0] power;
  logic [7:0] power_squared;
  logic [7:0] forney_operand;
  logic [7:0] forney_product;

  function automatic logic [7:0] gf_square(input logic [7:0] value);
    logic [7:0] result;
    result = {1'b0, value[3], 1'b0, value[2], 1'b0, value[1], 1'b0, value[0]};
    result = result ^ ({8{value[4]}} & 8'h1d);
    result = result ^ ({8{value[5]}} & 8'h74);
    result = result ^ ({8{value[6]}} & 8'hcd);
    result = result ^ ({8{value[7]}} & 8'h13);
    return result;
  endfunction

  // chien terms, stepped from position 59 down
  for (genvar i = 0; i < 6; i++) begin : g_term
    rs_gf_mul u_step (
      .a       (term[i]),
      .b       (STEP[i]),
      .product (term_next[i])
    );
  end

  for (genvar i = 0; i < 5; i++) begin : g_omega_term
    rs_gf_mul u_step (
      .a       (omega_term[i]),
      .b       (STEP[i]),
      .product (omega_term_next[i])
    );
  end

  assign even_sum = term[0] ^ term[2] ^ term[4];
  assign odd_sum = term[1] ^ term[3] ^ term[5];
  assign omega_sum = omega_term[0] ^ omega_term[1] ^ omega_term[2] ^ omega_term[3] ^ omega_term[4];
  assign root = (even_sum == odd_sum);

  // forney: power runs through odd^(2^k - 1), then value = omega * odd^254
  assign power_squared = gf_square(power);
  assign forney_operand = (forney_step == 3'd6) ? root_omega : root_odd;

  rs_gf_mul u_forney (
    .a       (power_squared),
    .b       (forney_operand),
    .product (forney_product)
  );

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      position <= 6'd0;
      forney_step <= 3'd0;
      error_count <= 3'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            position <= 6'd59;
            error_count <= 3'd0;
            state <= SCAN;
          end
        end

        SCAN: begin
          if (position != 6'd0) begin
            position <= position - 6'd1;
          end
          if (root) begin
            forney_step <= 3'd0;
            state <= FORNEY;
          end else if (position == 6'd0) begin
            done <= 1'b1;
            state <= IDLE;
          end
        end

        FORNEY: begin
          forney_step <= forney_step + 3'd1;
          if (forney_step == 3'd6) begin
            error_count <= error_count + 3'd1;
            if (root_position == 6'd0) begin
              done <= 1'b1;
              state <= IDLE;
            end else begin
              state <= SCAN;
            end
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // datapath
  logic term_clk;
  logic root_clk;
  logic power_clk;
  logic error_clk;

  clock_gate u_cg_term (
    .clk         (clk),
    .enable      (((state == IDLE) && start) || (state == SCAN)),
    .test_enable (scan_en),
    .clk_gated   (term_clk)
  );

  clock_gate u_cg_root (
    .clk         (clk),
    .enable      ((state == SCAN) && root),
    .test_enable (scan_en),
    .clk_gated   (root_clk)
  );

  clock_gate u_cg_power (
    .clk         (clk),
    .enable      (((state == SCAN) && root) || (state == FORNEY)),
    .test_enable (scan_en),
    .clk_gated   (power_clk)
  );

  clock_gate u_cg_error (
    .clk         (clk),
    .enable      ((state == FORNEY) && (forney_step == 3'd6)),
    .test_enable (scan_en),
    .clk_gated   (error_clk)
  );

  always_ff @(posedge term_clk) begin
    if (state == SCAN) begin
      term <= term_next;
      omega_term <= omega_term_next;
    end else begin
      term <= locator;
      omega_term <= omega;
    end
  end

  always_ff @(posedge root_clk) begin
    root_position <= position;
    root_odd <= odd_sum;
    root_omega <= omega_sum;
  end

  always_ff @(posedge power_clk) begin
    power <= (state == FORNEY) ? forney_product : odd_sum;
  end

  always_ff @(posedge error_clk) begin
    error_position[error_count] <= root_position;
    error_value[error_count] <= forney_product;
  end

  // a nonzero locator of degree five or less has at most five roots
  always_ff @(posedge clk) begin
    if (rst_n && state == FORNEY && forney_step == 3'd6) begin
      assert (error_count < 3'd5);
    end
  end

endmodule
