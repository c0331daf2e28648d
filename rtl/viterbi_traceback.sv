module viterbi_traceback (
  input  logic        scan_en,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        start_bank,
  input  logic [2:0]  start_chan,
  input  logic [1:0]  start_block,
  output logic        busy,
  output logic [2:0]  busy_chan,

  output logic        read_en,
  output logic        read_bank,
  output logic [7:0]  read_addr,
  input  logic [31:0] surv_rdata0,
  input  logic [31:0] surv_rdata1,

  output logic        dec_valid,
  output logic [2:0]  dec_chan,
  output logic [5:0]  dec_pos,
  output logic [7:0]  dec_byte,
  output logic        dec_done,
  output logic [2:0]  dec_done_chan,
  output logic [1:0]  dec_done_block
);

  logic        waiting;
  logic        issuing;
  logic [6:0]  issue_step;
  logic        arrive_next;
  logic        arriving;
  logic [6:0]  arrive_step;
  logic        closing;
  logic        bank;
  logic [2:0]  chan;
  logic [1:0]  block;
  logic [5:0]  state;
  logic [6:0]  byte_shift;
  logic [31:0] word;
  logic        decision;
  logic [5:0]  block_base;

  assign busy = waiting | issuing | arrive_next | arriving | closing | dec_valid | dec_done;
  assign busy_chan = chan;

  // reads, one step a cycle
  // the word of a read two steps ahead is bit 2 of the state now arriving,
  // so the reads never wait for the decisions
  assign read_en = issuing;
  assign read_bank = bank;
  assign read_addr = {issue_step, state[2]};

  // decision of the arriving step
  assign word = bank ? surv_rdata1 : surv_rdata0;
  assign decision = word[{state[5], state[3:0]}];

  always_comb begin
    case (block)
      2'd0: block_base = 6'd0;
      2'd1: block_base = 6'd15;
      2'd2: block_base = 6'd30;
      default: block_base = 6'd45;
    endcase
  end

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      issuing <= 1'b0;
      issue_step <= 7'd0;
      arrive_next <= 1'b0;
      arriving <= 1'b0;
      arrive_step <= 7'd0;
      closing <= 1'b0;
      bank <= 1'b0;
      chan <= 3'd0;
      block <= 2'd0;
      dec_valid <= 1'b0;
      dec_done <= 1'b0;
    end else begin
      // the first cycle after a start belongs to the last decision write
      waiting <= start;
      if (start) begin
        bank <= start_bank;
        chan <= start_chan;
        block <= start_block;
        issue_step <= 7'd127;
        arrive_step <= 7'd127;
      end
      if (waiting) begin
        issuing <= 1'b1;
      end else if (issuing) begin
        issue_step <= issue_step - 7'd1;
        if (issue_step == 7'd0) begin
          issuing <= 1'b0;
        end
      end
      arrive_next <= issuing;
      arriving <= arrive_next;
      if (arriving) begin
        arrive_step <= arrive_step - 7'd1;
      end
      closing <= arriving & (arrive_step == 7'd0);
      dec_valid <= arriving & (arrive_step < 7'd120) & (arrive_step[2:0] == 3'd0);
      dec_done <= closing;
    end
  end

  // path and bytes
  logic byte_clk;

  clock_gate u_cg_byte (
    .clk         (clk),
    .enable      (arriving && !start),
    .test_enable (scan_en),
    .clk_gated   (byte_clk)
  );

  always_ff @(posedge clk) begin
    if (start) begin
      state <= 6'd0;
    end else if (arriving) begin
      state <= {state[4:0], decision};
    end
  end

  always_ff @(posedge byte_clk) begin
    byte_shift <= {state[5], byte_shift[6:1]};
    dec_byte <= {state[5], byte_shift};
    dec_pos <= block_base + {2'b00, arrive_step[6:3]};
  end

  assign dec_chan = chan;
  assign dec_done_chan = chan;
  assign dec_done_block = block;

endmodule
