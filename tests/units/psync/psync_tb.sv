`timescale 1ns/1ps
module psync_tb;

  localparam int MaxWords = 32768;
  localparam int PrintLimit = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6 clk = !clk;

  // case written by stimulus.py: a word is {verdict[7:0], enable[7:0], idle[7:0], fifo word[27:0]},
  // and its expected state {modulation, frame_len, symbol, position, lock[7:0], sums}; a verdict
  // {valid, pass, 1'b0, channel[2:0], slot[1:0]} of the FFT goes in as the word is taken
  logic [51:0]  words [MaxWords];
  logic [127:0] expected [MaxWords];
  logic [47:0] config_words [4];
  string       folder;
  int          total;

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      folder = "tests/cases/psync_unit";
    end
    $readmemh({folder, "/words.hex"}, words);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/config.hex"}, config_words);
    total = int'(config_words[0]);
  end

  logic        fifo_valid;
  logic [27:0] fifo_data;
  logic        fifo_pop;
  logic        ram_en;
  logic        ram_we;
  logic [3:0]  ram_wmask;
  logic [7:0]  ram_addr;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;
  logic [7:0]  cfg_enable;
  logic [7:0]  lock;

  psync dut (
    .scan_en       (1'b0),
    .clk           (clk),
    .rst_n         (rst_n),
    .fifo_valid    (fifo_valid),
    .fifo_data     (fifo_data),
    .fifo_pop      (fifo_pop),
    .cfg_chan_en   (cfg_enable),
    .cfg_chan_mod  (config_words[2][15:0]),
    .cfg_frame_len (config_words[3]),
    .ram_en        (ram_en),
    .ram_we        (ram_we),
    .ram_wmask     (ram_wmask),
    .ram_addr      (ram_addr),
    .ram_wdata     (ram_wdata),
    .ram_rdata     (ram_rdata),
    .st1_we        (),
    .st1_slot      (),
    .st1_addr      (),
    .st1_data      (),
    .sym_done      (),
    .sym_chan      (),
    .sym_slot      (),
    .sym_valid     (),
    .eq_valid      (),
    .eq_mod        (),
    .eq_first      (),
    .band_done     (fifo_pop && words[word_index][51]),
    .band_chan     (words[word_index][48:46]),
    .band_slot     (words[word_index][45:44]),
    .band_pass     (words[word_index][50]),
    .lock          (lock),
    .ev_gap        ()
  );

  sram_256x32 psync_ram (
    .scan_en (1'b0),
    .clk     (clk),
    .en      (ram_en),
    .we      (ram_we),
    .wmask   (ram_wmask),
    .addr    (ram_addr),
    .wdata   (ram_wdata),
    .rdata   (ram_rdata)
  );

  // sample FIFO stand-in, each word shown after its idle cycles
  int word_index = 0;
  int idle = 0;
  logic started = 1'b0;

  assign fifo_valid = started && word_index < total && idle == 0;
  assign fifo_data  = words[word_index][27:0];

  always @(posedge clk) begin
    if (!started && rst_n) begin
      started <= 1'b1;
      idle    <= int'(words[0][35:28]);
    end else if (fifo_pop) begin
      word_index <= word_index + 1;
      idle       <= int'(words[word_index + 1][35:28]);
    end else if (idle > 0) begin
      idle <= idle - 1;
    end
  end

  // sums of the updated channel against the model, and the other channels unchanged
  typedef logic signed [24:0] sum_t;

  int   updates = 0;
  int   decided = 0;
  int   passed = 0;
  int   failed = 0;
  logic checking = 1'b0;
  logic [2:0] checked_channel;
  sum_t held_re [8];
  sum_t held_im [8];
  sum_t held_power [8];
  bit   held [8] = '{default: 1'b0};

  always @(posedge clk) begin
    checking        <= rst_n && dut.update;
    checked_channel <= dut.ctx_b_chan;
  end

  function automatic string sums_text(input sum_t re, input sum_t im, input sum_t power);
    return $sformatf("corr_re %0d corr_im %0d power %0d", re, im, power);
  endfunction

  // failures of each channel; a failure of no one channel is given as channel -1
  int failed_on [8] = '{default: 0};

  task automatic fail(input int channel, input string what);
    failed++;
    if (channel >= 0) begin
      failed_on[channel]++;
    end
    if (failed <= PrintLimit) begin
      $display("MISMATCH %s", what);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      logic [2:0] channel;
      sum_t       re;
      sum_t       im;
      sum_t       power;
      channel = expected[updates][86:84];
      re      = expected[updates][80:56];
      im      = expected[updates][52:28];
      power   = expected[updates][24:0];

      if (updates >= total) begin
        fail(-1, $sformatf("update %0d: more updates than words", updates));
      end else if (checked_channel !== channel) begin
        fail(-1, $sformatf("update %0d: channel %0d updated, expected %0d", updates, checked_channel, channel));
      end else if (dut.corr_re[channel] !== re || dut.corr_im[channel] !== im || dut.power[channel] !== power) begin
        fail(channel, $sformatf("update %0d channel %0d: %s, expected %s", updates, channel,
                       sums_text(dut.corr_re[channel], dut.corr_im[channel], dut.power[channel]),
                       sums_text(re, im, power)));
      end else if (dut.new_re !== re || dut.new_im !== im || dut.new_power !== power[23:0]) begin
        fail(channel, $sformatf("update %0d channel %0d: detector copy %s, expected %s", updates, channel,
                       sums_text(dut.new_re, dut.new_im, sum_t'(dut.new_power)), sums_text(re, im, power)));
      end else begin
        passed++;
      end

      held_re[channel]    = re;
      held_im[channel]    = im;
      held_power[channel] = power;
      held[channel]       = 1'b1;
      for (int other = 0; other < 8; other++) begin
        if (other != int'(channel) && held[other]
            && (dut.corr_re[other] !== held_re[other] || dut.corr_im[other] !== held_im[other]
                || dut.power[other] !== held_power[other])) begin
          fail(other, $sformatf("update %0d channel %0d: %s, expected %s", updates, other,
                         sums_text(dut.corr_re[other], dut.corr_im[other], dut.power[other]),
                         sums_text(held_re[other], held_im[other], held_power[other])));
          held[other] = 1'b0;
        end
      end
      updates++;
    end
  end

  // Decisions of the detector and the frame tracker, one per word in the order of the words:
  // the enable of the word is shown while it is decided, and afterwards the lock of every
  // channel and the frame state of the decided channel must be the model's.
  int         decisions = 0;
  logic       deciding = 1'b0;
  logic [2:0] decided_channel;

  assign cfg_enable = (decisions < total) ? words[decisions][43:36] : config_words[1][7:0];

  always @(posedge clk) begin
    deciding        <= rst_n && dut.decide;
    decided_channel <= dut.ctx_c_chan;
  end

  always @(negedge clk) begin
    if (deciding) begin
      logic [2:0] channel;
      logic [7:0] lock_now;
      logic [7:0] lock_wanted;
      logic [6:0] position;
      logic [6:0] symbol;
      logic [5:0] frame_len;
      logic [1:0] modulation;
      channel     = expected[decisions][86:84];
      lock_wanted = expected[decisions][95:88];
      position    = expected[decisions][102:96];
      symbol      = expected[decisions][110:104];
      frame_len   = expected[decisions][117:112];
      modulation  = expected[decisions][121:120];
      lock_now    = lock;

      if (decisions >= total) begin
        fail(-1, $sformatf("update %0d: more decisions than words", decisions));
      end else if (decided_channel !== channel) begin
        fail(-1, $sformatf("update %0d: channel %0d decided, expected %0d", decisions, decided_channel, channel));
      end else begin
        for (int other = 0; other < 8; other++) begin
          if (lock_now[other] !== lock_wanted[other]) begin
            fail(other, $sformatf("update %0d channel %0d: lock %b, expected %b", decisions, other,
                           lock_now[other], lock_wanted[other]));
          end
        end
        if (dut.position[channel] !== position || dut.symbol[channel] !== symbol
            || dut.frame_len[channel] !== frame_len || dut.modulation[channel] !== modulation) begin
          fail(channel, $sformatf("update %0d channel %0d: position %0d symbol %0d length %0d modulation %0d, expected %0d %0d %0d %0d",
                         decisions, channel, dut.position[channel], dut.symbol[channel], dut.frame_len[channel],
                         dut.modulation[channel], position, symbol, frame_len, modulation));
        end else if (lock_now === lock_wanted) begin
          decided++;
        end
      end
      decisions++;
    end
  end

  // The reset is released at a falling edge. Released with the rising edge, it races the
  // edge that the reset term of a clock gate lets through, and Verilator then clocks the bank.
  initial begin
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait (word_index == total);
    repeat (64) @(posedge clk);
    if (updates != total) begin
      fail(-1, $sformatf("%0d updates for %0d words", updates, total));
    end
    if (decisions != total) begin
      fail(-1, $sformatf("%0d decisions for %0d words", decisions, total));
    end
    $display("psync: %0d words, %0d updates and %0d decisions compared", total, updates, decisions);
    for (int channel = 0; channel < 8; channel++) begin
      if (failed_on[channel] != 0) begin
        $display("FAILED channel %0d: %0d mismatches", channel, failed_on[channel]);
      end
    end
    $display("%0d passed, %0d failed", passed + decided, failed);
    if (failed == 0 && passed == total && decided == total) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("MISMATCH watchdog at word %0d of %0d", word_index, total);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
