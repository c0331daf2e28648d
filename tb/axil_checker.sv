`timescale 1ns/1ps
module axil_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stop_req,
  input  logic        stop_ack,
  input  logic        check_x,
  input  logic [11:0] awaddr,
  input  logic        awvalid,
  input  logic        awready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  input  logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  input  logic        bready,
  input  logic [11:0] araddr,
  input  logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  input  logic        rready,
  output int          misses,
  output int          writes,
  output int          reads
);

  logic        address_open;
  logic        data_open;
  logic        read_open;
  logic        aw_wait;
  logic        w_wait;
  logic        ar_wait;
  logic        b_wait;
  logic        r_wait;
  logic        bvalid_q;
  logic        rvalid_q;
  logic        stop_q;
  logic        rst_q;
  logic        settled_rst_n;
  logic [2:0]  settled_ready;
  logic [11:0] awaddr_q;
  logic [35:0] w_q;
  logic [11:0] araddr_q;
  logic [1:0]  bresp_q;
  logic [33:0] r_q;

  initial begin
    misses = 0;
    writes = 0;
    reads = 0;
    address_open = 1'b0;
    data_open = 1'b0;
    read_open = 1'b0;
    aw_wait = 1'b0;
    w_wait = 1'b0;
    ar_wait = 1'b0;
    b_wait = 1'b0;
    r_wait = 1'b0;
    bvalid_q = 1'b0;
    rvalid_q = 1'b0;
    stop_q = 1'b0;
    rst_q = 1'b0;
    settled_rst_n = 1'b0;
    settled_ready = 3'b000;
  end

  task automatic miss(input string text);
    misses++;
    if (misses <= 20)
      $display("MISS %0t axil %s", $time, text);
  endtask

  always @(posedge clk) begin
    // unknowns once reset has acted
    if (check_x) begin
      if ($isunknown({awready, wready, arready, bvalid, rvalid}))
        miss("ready or valid is unknown");
      if (bvalid === 1'b1 && $isunknown(bresp))
        miss("bresp is unknown");
      if (rvalid === 1'b1 && $isunknown({rdata, rresp}))
        miss("rdata or rresp is unknown");
    end

    if (!rst_n) begin
      if (check_x && (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0))
        miss("a ready is high during cfg reset");
      if (check_x && (bvalid !== 1'b0 || rvalid !== 1'b0))
        miss("a response is presented during cfg reset");
      address_open = 1'b0;
      data_open = 1'b0;
      read_open = 1'b0;
      aw_wait = 1'b0;
      w_wait = 1'b0;
      ar_wait = 1'b0;
      b_wait = 1'b0;
      r_wait = 1'b0;
    end
    else begin
      // master side: valid held with stable payload until ready
      if (aw_wait && (awvalid !== 1'b1 || awaddr !== awaddr_q))
        miss("awvalid dropped or awaddr changed before awready");
      if (w_wait && (wvalid !== 1'b1 || {wdata, wstrb} !== w_q))
        miss("wvalid dropped or wdata changed before wready");
      if (ar_wait && (arvalid !== 1'b1 || araddr !== araddr_q))
        miss("arvalid dropped or araddr changed before arready");

      // slave side: response held with stable payload until taken
      if (b_wait && (bvalid !== 1'b1 || bresp !== bresp_q))
        miss("bvalid dropped or bresp changed before bready");
      if (r_wait && (rvalid !== 1'b1 || {rdata, rresp} !== r_q))
        miss("rvalid dropped or rdata changed before rready");

      // held domain: no ready, no new response
      // the clock may run again before the acknowledge falls, so only a request and an
      // acknowledge that are both high mark a held clock
      if (stop_req === 1'b1 && stop_ack === 1'b1 && stop_q) begin
        if (awready === 1'b1 || wready === 1'b1 || arready === 1'b1)
          miss("a ready is high while cfg is stopped");
        if (bvalid === 1'b1 && !bvalid_q)
          miss("bvalid rose while cfg is stopped");
        if (rvalid === 1'b1 && !rvalid_q)
          miss("rvalid rose while cfg is stopped");
      end

      // readies come from registers, so they hold from just after an edge to the next
      if (check_x && rst_q && settled_rst_n && {awready, wready, arready} !== settled_ready)
        miss("a ready changed between clock edges");

      // one transaction at a time, address and data taken independently
      if (bvalid === 1'b1 && !(address_open && data_open))
        miss("bvalid without a complete write");
      if (rvalid === 1'b1 && !read_open)
        miss("rvalid without an open read");
      if (awvalid && awready) begin
        if (address_open)
          miss("write address taken while one is held");
        if (read_open)
          miss("write address taken while a read is in progress");
      end
      if (wvalid && wready) begin
        if (data_open)
          miss("write data taken while data is held");
        if (read_open)
          miss("write data taken while a read is in progress");
      end
      if (arvalid && arready) begin
        if (read_open)
          miss("read accepted while the previous read is open");
        if (address_open || data_open)
          miss("read accepted while a write is held");
        read_open = 1'b1;
        reads++;
      end
      if ((awvalid && awready && (data_open || (wvalid && wready))) || (wvalid && wready && address_open))
        writes++;
      if (awvalid && awready)
        address_open = 1'b1;
      if (wvalid && wready)
        data_open = 1'b1;
      if (bvalid && bready) begin
        address_open = 1'b0;
        data_open = 1'b0;
      end
      if (rvalid && rready)
        read_open = 1'b0;

      aw_wait = awvalid && !awready;
      w_wait = wvalid && !wready;
      ar_wait = arvalid && !arready;
      b_wait = bvalid && !bready;
      r_wait = rvalid && !rready;
    end

    awaddr_q = awaddr;
    w_q = {wdata, wstrb};
    araddr_q = araddr;
    bresp_q = bresp;
    r_q = {rdata, rresp};
    bvalid_q = (bvalid === 1'b1);
    rvalid_q = (rvalid === 1'b1);
    stop_q = (stop_req === 1'b1 && stop_ack === 1'b1);
    rst_q = (rst_n === 1'b1);
  end

  // sampled 0.5 ns after the edge, before the master moves its valids
  always @(posedge clk) begin
    #(0.5);
    settled_ready = {awready, wready, arready};
    settled_rst_n = (rst_n === 1'b1);
  end

  // readies of the cycle that ends at each edge, and of the one before
  logic [2:0] ready_at_edge = 3'b000;
  logic [2:0] ready_before = 3'b000;

  always @(posedge clk) begin
    ready_before = ready_at_edge;
    ready_at_edge = {awready === 1'b1, wready === 1'b1, arready === 1'b1};
  end

  always @(posedge stop_ack)
    if (check_x && rst_n === 1'b1 && stop_req === 1'b1 && ready_before != 3'b000)
      miss("a ready was high at the edge before the one at which cfg_stop_ack rose");

endmodule
