module rs_sequencer (
  input  logic        scan_en,
  input  logic        clk,
  input  logic        rst_n,

  // codewords waiting
  input  logic        pending_valid,
  input  logic [2:0]  pending_chan,
  output logic        pending_take,
  output logic        release_slot,
  output logic [2:0]  release_chan,

  // rs_ram requests
  output logic        mem_req,
  output logic        mem_we,
  output logic [7:0]  mem_addr,
  output logic [31:0] mem_wdata,
  input  logic        mem_grant,
  input  logic [31:0] ram_rdata,

  // output queue
  output logic [6:0]  queue_end,
  input  logic [6:0]  queue_start,

  // events
  output logic        ev_uncorrectable,
  output logic        ev_dropped,
  output logic        ev_corrected,
  output logic        ev_decoded
);

  typedef enum logic [2:0] {
    IDLE,
    SYNDROME,
    BERLEKAMP,
    CHIEN,
    CORRECT,
    QUEUE,
    COPY
  } state_t;

  typedef enum logic [1:0] {
    READ,
    WAIT,
    WRITE
  } access_t;

  state_t state;
  access_t access;
  logic [2:0] chan;
  logic [3:0] word_index;
  logic [2:0] fix_index;
  logic [2:0] read_pipe;
  logic have_bytes;
  logic [1:0] lane;
  logic uncorrectable;
  logic syndrome_clear;
  logic berlekamp_start;
  logic chien_start;

  logic [31:0] sram_word;
  logic [7:0] byte_in;
  logic byte_valid;
  logic [9:0][7:0] syndrome;
  logic berlekamp_done;
  logic [5:0][7:0] locator;
  logic [4:0][7:0] omega;
  logic [3:0] length;
  logic chien_done;
  logic [2:0] error_count;
  logic [4:0][5:0] error_position;
  logic [4:0][7:0] error_value;

  logic [5:0] fix_position;
  logic [7:0] fix_value;
  logic [6:0] queue_used;
  logic [6:0] queue_word;
  logic read_arrives;
  logic read_idle;
  logic syndrome_done;
  logic fix_needed;

  assign read_arrives = read_pipe[2];
  assign read_idle = (read_pipe == 3'd0);

  always_comb begin
    fix_position = 6'd0;
    fix_value = 8'd0;
    for (int i = 0; i < 5; i++) begin
      if (fix_index == 3'(i)) begin
        fix_position = error_position[i];
        fix_value = error_value[i];
      end
    end
  end

  assign queue_used = queue_end - queue_start;
  assign queue_word = queue_end + {3'd0, word_index};
  assign fix_needed = (fix_index != error_count) && (fix_position < 6'd50);
  assign syndrome_done = (word_index == 4'd15) && read_idle && !have_bytes;

  // syndrome byte stream
  always_comb begin
    byte_valid = 1'b0;
    byte_in = ram_rdata[7:0];
    if (state == SYNDROME) begin
      if (read_arrives) begin
        byte_valid = 1'b1;
      end else if (have_bytes) begin
        byte_valid = 1'b1;
        byte_in = sram_word[8 * lane +: 8];
      end
    end
  end

  rs_syndrome u_syndrome (
    .scan_en    (scan_en),
    .clk        (clk),
    .clear      (syndrome_clear),
    .byte_valid (byte_valid),
    .byte_in    (byte_in),
    .syndrome   (syndrome)
  );

  rs_berlekamp u_berlekamp (
    .scan_en  (scan_en),
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (berlekamp_start),
    .syndrome (syndrome),
    .done     (berlekamp_done),
    .locator  (locator),
    .omega    (omega),
    .length   (length)
  );

  rs_chien_forney u_chien_forney (
    .scan_en        (scan_en),
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (chien_start),
    .locator        (locator),
    .omega          (omega),
    .done           (chien_done),
    .error_count    (error_count),
    .error_position (error_position),
    .error_value    (error_value)
  );

  // rs_ram requests
  always_comb begin
    mem_req = 1'b0;
    mem_we = 1'b0;
    mem_addr = {1'b0, chan, word_index};
    mem_wdata = sram_word;
    case (state)
      SYNDROME: begin
        mem_req = (word_index != 4'd15) && read_idle;
      end
      CORRECT: begin
        mem_req = fix_needed && ((access == READ) || (access == WRITE));
        mem_we = (access == WRITE);
        mem_addr = {1'b0, chan, fix_position[5:2]};
      end
      COPY: begin
        mem_req = (access == READ) || (access == WRITE);
        mem_we = (access == WRITE);
        if (access == WRITE) begin
          mem_addr = {1'b1, queue_word};
        end
      end
      default: begin
      end
    endcase
  end

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      access <= READ;
      chan <= 3'd0;
      word_index <= 4'd0;
      fix_index <= 3'd0;
      read_pipe <= 3'd0;
      have_bytes <= 1'b0;
      lane <= 2'd0;
      uncorrectable <= 1'b0;
      queue_end <= 7'd0;
      pending_take <= 1'b0;
      release_slot <= 1'b0;
      release_chan <= 3'd0;
      syndrome_clear <= 1'b0;
      berlekamp_start <= 1'b0;
      chien_start <= 1'b0;
      ev_uncorrectable <= 1'b0;
      ev_dropped <= 1'b0;
      ev_corrected <= 1'b0;
      ev_decoded <= 1'b0;
    end else begin
      read_pipe <= {read_pipe[1:0], mem_grant && !mem_we};
      pending_take <= 1'b0;
      release_slot <= 1'b0;
      syndrome_clear <= 1'b0;
      berlekamp_start <= 1'b0;
      chien_start <= 1'b0;
      ev_uncorrectable <= 1'b0;
      ev_dropped <= 1'b0;
      ev_corrected <= 1'b0;
      ev_decoded <= 1'b0;

      case (state)
        IDLE: begin
          if (pending_valid) begin
            pending_take <= 1'b1;
            chan <= pending_chan;
            syndrome_clear <= 1'b1;
            word_index <= 4'd0;
            have_bytes <= 1'b0;
            state <= SYNDROME;
          end
        end

        // the next read is sent as soon as none is in flight, so that its data lands just after lane 3
        SYNDROME: begin
          if (mem_grant) begin
            word_index <= word_index + 4'd1;
          end
          if (read_arrives) begin
            have_bytes <= 1'b1;
            lane <= 2'd1;
          end else if (have_bytes) begin
            lane <= lane + 2'd1;
            if (lane == 2'd3) begin
              have_bytes <= 1'b0;
            end
          end
          if (syndrome_done) begin
            berlekamp_start <= 1'b1;
            state <= BERLEKAMP;
          end
        end

        BERLEKAMP: begin
          if (berlekamp_done) begin
            if (length > 4'd5) begin
              uncorrectable <= 1'b1;
              state <= QUEUE;
            end else begin
              chien_start <= 1'b1;
              state <= CHIEN;
            end
          end
        end

        CHIEN: begin
          if (chien_done) begin
            fix_index <= 3'd0;
            access <= READ;
            uncorrectable <= ({1'b0, error_count} != length);
            state <= ({1'b0, error_count} != length) ? QUEUE : CORRECT;
          end
        end

        // read-modify-write of each corrected data byte in the slot
        CORRECT: begin
          if (fix_index == error_count) begin
            state <= QUEUE;
          end else if (!fix_needed) begin
            fix_index <= fix_index + 3'd1;
          end else begin
            case (access)
              READ: begin
                if (mem_grant) begin
                  access <= WAIT;
                end
              end
              WAIT: begin
                if (read_arrives) begin
                  access <= WRITE;
                end
              end
              default: begin
                if (mem_grant) begin
                  access <= READ;
                  fix_index <= fix_index + 3'd1;
                end
              end
            endcase
          end
        end

        QUEUE: begin
          word_index <= 4'd0;
          access <= READ;
          if (queue_used > 7'd115) begin
            ev_dropped <= 1'b1;
            release_slot <= 1'b1;
            release_chan <= chan;
            state <= IDLE;
          end else begin
            state <= COPY;
          end
        end

        COPY: begin
          case (access)
            READ: begin
              if (mem_grant) begin
                access <= WAIT;
              end
            end
            WAIT: begin
              if (read_arrives) begin
                access <= WRITE;
              end
            end
            default: begin
              if (mem_grant) begin
                access <= READ;
                word_index <= word_index + 4'd1;
                if (word_index == 4'd12) begin
                  queue_end <= queue_end + 7'd13;
                  release_slot <= 1'b1;
                  release_chan <= chan;
                  ev_decoded <= 1'b1;
                  ev_uncorrectable <= uncorrectable;
                  ev_corrected <= !uncorrectable && (error_count != 3'd0);
                  state <= IDLE;
                end
              end
            end
          endcase
        end

        default: state <= IDLE;
      endcase
    end
  end

  // word register
  logic sram_word_clk;

  clock_gate u_cg_sram_word (
    .clk         (clk),
    .enable      (read_arrives),
    .test_enable (scan_en),
    .clk_gated   (sram_word_clk)
  );

  always_ff @(posedge sram_word_clk) begin
    case (state)
      CORRECT: begin
        sram_word <= ram_rdata ^ ({24'd0, fix_value} << (8 * fix_position[1:0]));
      end
      COPY: begin
        if (word_index == 4'd12) begin
          // lanes 2 and 3 hold parity here, so they carry the packet header instead
          sram_word <= {8'd0, 4'd0, uncorrectable, chan, ram_rdata[15:0]};
        end else begin
          sram_word <= ram_rdata;
        end
      end
      default: begin
        sram_word <= ram_rdata;
      end
    endcase
  end

endmodule
