`timescale 1ns/1ps
module tracker_tb;

  localparam int MAX_JOBS = 32;
  localparam int JOB_WORDS = 257;
  localparam int MAX_PAIRS = MAX_JOBS * 127;
  localparam int JOB_BUDGET = 250;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6 clk = !clk;

  logic [31:0] job_words [1 + MAX_JOBS * JOB_WORDS];
  logic [11:0] expected [MAX_PAIRS];

  logic        wr_en;
  logic [8:0]  wr_addr;
  logic [31:0] wr_data [4];
  logic [31:0] rd_data [4];

  logic        trk_start;
  logic [2:0]  trk_chan;
  logic [1:0]  trk_slot;
  logic [3:0]  trk_valid;
  logic        trk_eq_valid;
  logic [1:0]  trk_eq_mod;
  logic        trk_eq_first;
  logic        trk_rd_en;
  logic [8:0]  trk_rd_addr;
  logic        trk_done;

  logic        llr_valid;
  logic [2:0]  llr_chan;
  logic [7:0]  llr_pair;
  logic        llr_first;

  for (genvar w = 0; w < 4; w++) begin : g_window
    sram_512x32 u_window (
      .scan_en (1'b0),
      .clk     (clk),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data[w]),
      .rd_en   (trk_rd_en),
      .rd_addr (trk_rd_addr),
      .rd_data (rd_data[w])
    );
  end

  tracker u_tracker (
    .scan_en (1'b0),
    .clk          (clk),
    .rst_n        (rst_n),
    .trk_start    (trk_start),
    .trk_chan     (trk_chan),
    .trk_slot     (trk_slot),
    .trk_valid    (trk_valid),
    .trk_eq_valid (trk_eq_valid),
    .trk_eq_mod   (trk_eq_mod),
    .trk_eq_first (trk_eq_first),
    .trk_rd_en    (trk_rd_en),
    .trk_rd_addr  (trk_rd_addr),
    .win_rd_data0 (rd_data[0]),
    .win_rd_data1 (rd_data[1]),
    .win_rd_data2 (rd_data[2]),
    .win_rd_data3 (rd_data[3]),
    .trk_done     (trk_done),
    .eqd_valid    (eqd_valid),
    .eqd_re       (eqd_re),
    .eqd_im       (eqd_im),
    .eqd_energy   (eqd_energy),
    .eqd_mod      (eqd_mod),
    .eqd_level    (eqd_level),
    .eqd_mantissa (eqd_mantissa),
    .eqd_chan     (eqd_chan),
    .eqd_first    (eqd_first)
  );

  logic        eqd_valid;
  logic [29:0] eqd_re;
  logic [29:0] eqd_im;
  logic [27:0] eqd_energy;
  logic [1:0]  eqd_mod;
  logic [5:0]  eqd_level;
  logic        eqd_mantissa;
  logic [2:0]  eqd_chan;
  logic        eqd_first;

  eqdemap u_eqdemap (
    .scan_en (1'b0),
    .clk          (clk),
    .rst_n        (rst_n),
    .eqd_valid    (eqd_valid),
    .eqd_re       (eqd_re),
    .eqd_im       (eqd_im),
    .eqd_energy   (eqd_energy),
    .eqd_mod      (eqd_mod),
    .eqd_level    (eqd_level),
    .eqd_mantissa (eqd_mantissa),
    .eqd_chan     (eqd_chan),
    .eqd_first    (eqd_first),
    .llr_valid    (llr_valid),
    .llr_chan     (llr_chan),
    .llr_pair     (llr_pair),
    .llr_first    (llr_first)
  );


  // compare every pair as it leaves
  int received;
  int job_end;
  int mismatches;
  int busy;

  always @(posedge clk) begin
    if (rst_n && llr_valid) begin
      if (received >= job_end) begin
        $display("MISMATCH pair %0d beyond the %0d expected", received, job_end);
        mismatches++;
      end else if ({llr_first, llr_chan, llr_pair} !== expected[received]) begin
        if (mismatches < 20) begin
          $display("MISMATCH pair %0d: got first %0d chan %0d pair %02x, expected %03x",
                   received, llr_first, llr_chan, llr_pair, expected[received]);
        end
        mismatches++;
      end
      received++;
    end
  end

  // job length from the edge that takes trk_start to the edge that sees trk_done
  int edge_count;
  int start_edge;
  int done_edge;

  always @(posedge clk) begin
    edge_count++;
    if (trk_start) begin
      start_edge = edge_count;
    end
    if (trk_done) begin
      done_edge = edge_count;
    end
  end

  // the window read port belongs to the tracker only between start and done
  always @(posedge clk) begin
    if (rst_n && trk_rd_en && !busy) begin
      $error("read outside a job");
    end
  end

  initial begin
    int jobs;
    int word;
    int pair_base;
    int count;
    int cycles;
    int worst;
    string folder;

    if (!$value$plusargs("case=%s", folder)) begin
      folder = "tests/cases/tracker_unit";
    end
    $readmemh({folder, "/jobs.hex"}, job_words);
    $readmemh({folder, "/expected.hex"}, expected);
    jobs = job_words[0];
    if (jobs <= 0 || jobs > MAX_JOBS) begin
      $display("BENCH FAIL: no jobs read from %s", folder);
      $finish;
    end

    wr_en = 1'b0;
    trk_start = 1'b0;
    received = 0;
    edge_count = 0;
    start_edge = 0;
    done_edge = 0;
    job_end = 0;
    mismatches = 0;
    busy = 0;
    worst = 0;
    pair_base = 0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    for (int job = 0; job < jobs; job++) begin
      logic [31:0] descriptor;
      word = 1 + job * JOB_WORDS;
      descriptor = job_words[word];

      // load the four slots of the channel
      for (int offset = 0; offset < 64; offset++) begin
        wr_en   <= 1'b1;
        wr_addr <= {descriptor[2:0], 6'(offset)};
        for (int w = 0; w < 4; w++) begin
          wr_data[w] <= job_words[word + 1 + w * 64 + offset];
        end
        @(posedge clk);
      end
      wr_en <= 1'b0;
      @(posedge clk);

      count = expected[pair_base];
      job_end = pair_base + 1 + count;
      received = pair_base + 1;

      start_edge = 0;
      done_edge = 0;
      trk_start    <= 1'b1;
      trk_chan     <= descriptor[2:0];
      trk_slot     <= descriptor[4:3];
      trk_valid    <= descriptor[8:5];
      trk_eq_valid <= descriptor[9];
      trk_eq_mod   <= descriptor[11:10];
      trk_eq_first <= descriptor[12];
      busy = 1;
      @(posedge clk);
      trk_start <= 1'b0;
      cycles = 0;
      while (done_edge == 0 && cycles < 1000) begin
        @(posedge clk);
        cycles++;
      end
      busy = 0;
      cycles = done_edge - start_edge;
      if (done_edge == 0) begin
        $display("BENCH FAIL: job %0d never finished", job);
        $finish;
      end

      // let the demapper drain
      repeat (16) @(posedge clk);
      if (received != job_end) begin
        $display("MISMATCH job %0d: %0d pairs, expected %0d", job, received - pair_base - 1, count);
        mismatches++;
      end
      if (cycles > worst) begin
        worst = cycles;
      end
      $display("job %0d: chan %0d mod %0d, %0d pairs, done after %0d cycles", job, descriptor[2:0],
               descriptor[11:10], count, cycles);
      pair_base = job_end;
    end

    $display("FIGURE cycles %0d", worst);
    if (worst > JOB_BUDGET) begin
      $display("BENCH FAIL: a job took %0d cycles, budget %0d", worst, JOB_BUDGET);
    end else if (mismatches != 0) begin
      $display("BENCH FAIL: %0d mismatches", mismatches);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
