`timescale 1ns/1ps
module capture_tb;

  localparam int CHAINS = 8;
  localparam int REPORT_LIMIT = 20;
  localparam realtime PERIOD = 40.0;
  localparam int INPUT_BITS = 98;
  localparam string INPUT_LIST = {"core_stop_req:1,cfg_stop_req:1,smp_stop_req:1,rec_stop_req:1,",
                                  "sample_valid:1,sample_i:12,sample_q:12,sample_chan:3,",
                                  "s_axil_awaddr:12,s_axil_awvalid:1,s_axil_wdata:32,s_axil_wstrb:4,s_axil_wvalid:1,",
                                  "s_axil_bready:1,s_axil_araddr:12,s_axil_arvalid:1,s_axil_rready:1,m_axis_tready:1"};

  logic scan_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;
  logic [INPUT_BITS-1:0] inputs = '0;

  logic        core_stop_req;
  logic        cfg_stop_req;
  logic        smp_stop_req;
  logic        rec_stop_req;
  logic        sample_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic [2:0]  sample_chan;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_rready;
  logic        m_axis_tready;

  assign {core_stop_req, cfg_stop_req, smp_stop_req, rec_stop_req, sample_valid, sample_i, sample_q, sample_chan,
          s_axil_awaddr, s_axil_awvalid, s_axil_wdata, s_axil_wstrb, s_axil_wvalid, s_axil_bready, s_axil_araddr,
          s_axil_arvalid, s_axil_rready, m_axis_tready} = inputs;

  logic [7:0]  unused_stop_ack;
  logic        unused_axil_awready;
  logic        unused_axil_wready;
  logic [1:0]  unused_axil_bresp;
  logic        unused_axil_bvalid;
  logic        unused_axil_arready;
  logic [31:0] unused_axil_rdata;
  logic [1:0]  unused_axil_rresp;
  logic        unused_axil_rvalid;
  logic [31:0] unused_axis_tdata;
  logic [3:0]  unused_axis_tkeep;
  logic        unused_axis_tlast;
  logic [2:0]  unused_axis_tid;
  logic        unused_axis_tuser;
  logic        unused_axis_tvalid;
  logic [7:0]  unused_status_lock;
  logic        unused_irq;

  // scan mode: functional clocks low and resets released throughout
  flrx dut (
    .core_clk       (1'b0),
    .cfg_clk        (1'b0),
    .smp_clk        (1'b0),
    .rec_clk        (1'b0),
    .scan_clk       (scan_clk),
    .core_rst_n     (1'b1),
    .cfg_rst_n      (1'b1),
    .smp_rst_n      (1'b1),
    .rec_rst_n      (1'b1),
    .scan_mode      (1'b1),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .core_stop_req  (core_stop_req),
    .cfg_stop_req   (cfg_stop_req),
    .smp_stop_req   (smp_stop_req),
    .rec_stop_req   (rec_stop_req),
    .core_stop_ack  (unused_stop_ack[0]),
    .cfg_stop_ack   (unused_stop_ack[1]),
    .smp_stop_ack   (unused_stop_ack[2]),
    .rec_stop_ack   (unused_stop_ack[3]),
    .sample_valid   (sample_valid),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .sample_chan    (sample_chan),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (unused_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (unused_axil_wready),
    .s_axil_bresp   (unused_axil_bresp),
    .s_axil_bvalid  (unused_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (unused_axil_arready),
    .s_axil_rdata   (unused_axil_rdata),
    .s_axil_rresp   (unused_axil_rresp),
    .s_axil_rvalid  (unused_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .m_axis_tdata   (unused_axis_tdata),
    .m_axis_tkeep   (unused_axis_tkeep),
    .m_axis_tlast   (unused_axis_tlast),
    .m_axis_tid     (unused_axis_tid),
    .m_axis_tuser   (unused_axis_tuser),
    .m_axis_tvalid  (unused_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .status_lock    (unused_status_lock),
    .irq            (unused_irq)
  );

  int file;
  int failures;
  int patterns;
  int longest;
  int lengths [CHAINS];
  string load_bits [CHAINS];
  string next_expect [CHAINS];
  string unload_expect [CHAINS];
  int compared [CHAINS];
  int masked [CHAINS];
  int mismatches [CHAINS];
  bit seen_zero [CHAINS][];
  bit seen_one [CHAINS][];

  function automatic string read_word();
    string word;
    if ($fscanf(file, "%s", word) != 1)
      word = "";
    return word;
  endfunction

  function automatic void expect_word(input string wanted);
    string word;
    word = read_word();
    if (word != wanted) begin
      $display("CAPTURE pattern file: expected %s, found '%s'", wanted, word);
      failures++;
    end
  endfunction

  function automatic bit only_chars(input string text, input string allowed);
    for (int index = 0; index < text.len(); index++) begin
      bit found = 0;
      for (int choice = 0; choice < allowed.len(); choice++)
        found |= text[index] == allowed[choice];
      if (!found)
        return 0;
    end
    return 1;
  endfunction

  // one pattern: the functional inputs, then a load and an expected unload per chain
  task automatic read_pattern(input int pattern);
    string word;
    expect_word("pattern");
    expect_word($sformatf("%0d", pattern));
    expect_word("in");
    word = read_word();
    if (word.len() != INPUT_BITS || !only_chars(word, "01")) begin
      $display("CAPTURE pattern %0d: bad input bits '%s'", pattern, word);
      failures++;
    end
    for (int index = 0; index < INPUT_BITS && index < word.len(); index++)
      inputs[INPUT_BITS - 1 - index] = word[index] == "1";
    for (int chain = 0; chain < CHAINS; chain++) begin
      expect_word("load");
      expect_word($sformatf("%0d", chain));
      load_bits[chain] = read_word();
      expect_word("expect");
      expect_word($sformatf("%0d", chain));
      next_expect[chain] = read_word();
      if (load_bits[chain].len() != lengths[chain] || !only_chars(load_bits[chain], "01") ||
          next_expect[chain].len() != lengths[chain] || !only_chars(next_expect[chain], "01x")) begin
        $display("CAPTURE pattern %0d chain %0d: bad load or expect line", pattern, chain);
        failures++;
        $fatal(1, "CAPTURE FAIL");
      end
    end
  endtask

  // Strobe number s of an unload shows the flop at position length - 1 - s;
  // strobe 0 is read after the capture edge.
  function automatic void compare(input int pattern, input int strobe);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int position;
      byte wanted;
      if (strobe >= lengths[chain])
        continue;
      position = lengths[chain] - 1 - strobe;
      wanted = unload_expect[chain][position];
      if (wanted == "x") begin
        masked[chain]++;
        continue;
      end
      compared[chain]++;
      if (scan_out[chain] !== (wanted == "1")) begin
        mismatches[chain]++;
        if (mismatches[chain] <= REPORT_LIMIT)
          $display("CAPTURE mismatch chain %0d position %0d pattern %0d: out %b, expected %c", chain, position,
                   pattern, scan_out[chain], wanted);
      end else if (wanted == "1") begin
        seen_one[chain][position] = 1;
      end else begin
        seen_zero[chain][position] = 1;
      end
    end
  endfunction

  initial begin
    string path;
    string word;
    int plusarg_length;
    int both;
    int positions;

    failures = 0;
    longest = 0;
    if (!$value$plusargs("patterns=%s", path)) begin
      $display("CAPTURE no pattern file given");
      $fatal(1, "CAPTURE FAIL");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("CAPTURE cannot open %s", path);
      $fatal(1, "CAPTURE FAIL");
    end

    // header
    expect_word("capture");
    patterns = read_word().atoi();
    expect_word($sformatf("%0d", CHAINS));
    expect_word("lengths");
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = read_word().atoi();
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), plusarg_length) || plusarg_length != lengths[chain]
          || lengths[chain] <= 0) begin
        $display("CAPTURE chain %0d: the pattern file gives length %0d, the stitch report %0d", chain,
                 lengths[chain], plusarg_length);
        failures++;
      end
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
      seen_zero[chain] = new[lengths[chain]];
      seen_one[chain] = new[lengths[chain]];
      compared[chain] = 0;
      masked[chain] = 0;
      mismatches[chain] = 0;
    end
    expect_word("inputs");
    word = read_word();
    if (word != INPUT_LIST) begin
      $display("CAPTURE the pattern file drives other inputs: %s", word);
      failures++;
    end
    if (patterns <= 0 || failures != 0)
      $fatal(1, "CAPTURE FAIL");

    // Each pass shifts in one pattern while the previous one comes out, then
    // gives the capture pulse. The last pass only unloads.
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      if (pattern < patterns)
        read_pattern(pattern);
      for (int cycle = 0; cycle < longest; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          int position = longest - 1 - cycle;
          scan_in[chain] = (pattern < patterns && position < lengths[chain]) ? (load_bits[chain][position] == "1")
                                                                              : 1'b0;
        end
        #(PERIOD / 4.0);
        scan_clk = 1'b1;
        #(PERIOD / 4.0);
        if (pattern < patterns && cycle == longest - 1)
          scan_en = 1'b0;
        #(PERIOD / 4.0);
        scan_clk = 1'b0;
        if (pattern > 0)
          compare(pattern - 1, cycle + 1);
        #(PERIOD / 4.0);
      end
      if (pattern == patterns)
        break;

      // capture
      scan_in = 8'h00;
      #(PERIOD / 4.0);
      scan_clk = 1'b1;
      #(PERIOD / 4.0);
      scan_en = 1'b1;
      #(PERIOD / 4.0);
      scan_clk = 1'b0;
      unload_expect = next_expect;
      compare(pattern, 0);
      #(PERIOD / 4.0);
    end
    expect_word("end");
    $fclose(file);

    positions = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      both = 0;
      for (int position = 0; position < lengths[chain]; position++)
        both += seen_zero[chain][position] && seen_one[chain][position];
      positions += both;
      $display("CAPTURE chain %0d length %0d: %0d bits compared, %0d masked, %0d mismatches, %0d positions seen at both values",
               chain, lengths[chain], compared[chain], masked[chain], mismatches[chain], both);
      if (mismatches[chain] != 0 || compared[chain] == 0)
        failures++;
    end
    $display("CAPTURE %0d patterns, %0d positions seen at both values", patterns, positions);
    if (failures != 0)
      $error("CAPTURE FAIL");
    else
      $display("CAPTURE PASS");
    $finish;
  end

endmodule
