`timescale 1ns/1ps
module tracker_vector_tb;

  localparam int MaxVectors = 8192;
  localparam int PrintLimit = 20;
  localparam int Steps = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6 clk = !clk;

  // case written by vectors.py
  logic [55:0] vectors [MaxVectors];
  string       folder;
  int          total = 0;

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      folder = "tests/cases/tracker_vector";
    end
    $readmemh({folder, "/vectors.hex"}, vectors);
    while (total < MaxVectors && vectors[total][55] === 1'b1) begin
      total++;
    end
  end

  logic               start = 1'b0;
  logic signed [16:0] x_in = '0;
  logic signed [16:0] y_in = '0;
  logic signed [11:0] angle;

  tracker_vector dut (
    .scan_en (1'b0),
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (start),
    .x_in    (x_in),
    .y_in    (y_in),
    .angle   (angle)
  );

  int passed = 0;
  int failed = 0;
  int in_range = 0;
  int wrapping = 0;

  task automatic check(input int index, input string when);
    logic signed [16:0] x;
    logic signed [16:0] y;
    logic signed [11:0] expected;
    x        = vectors[index][48:32];
    y        = vectors[index][28:12];
    expected = vectors[index][11:0];
    if (angle === expected) begin
      passed++;
    end else begin
      failed++;
      if (failed <= PrintLimit) begin
        $display("MISMATCH vector %0d (%0d, %0d) %s: angle %0d, expected %0d", index, x, y, when, angle, expected);
      end
    end
  endtask

  // one start pulse from a falling edge, then other values on the inputs while the steps run
  task automatic issue(input int index);
    start = 1'b1;
    x_in  = vectors[index][48:32];
    y_in  = vectors[index][28:12];
    @(negedge clk);
    start = 1'b0;
    x_in  = 17'($urandom);
    y_in  = 17'($urandom);
  endtask

  initial begin
    int gap;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait (total > 0);

    for (int index = 0; index < total; index++) begin
      in_range += int'(vectors[index][52]);
      wrapping += int'(vectors[index][53]);

      // a start cut short by a new one, as the unit allows
      if (index % 7 == 3) begin
        issue((index * 5) % total);
        repeat (index % Steps) @(negedge clk);
      end

      // back to back as in the tracker, whose next start takes the result, or with idle cycles
      issue(index);
      repeat (Steps) @(negedge clk);
      check(index, "after the eighth step");
      gap = (index % 3 == 0) ? 0 : (index % 5) + 1;
      repeat (gap) @(negedge clk);
      if (gap > 0) begin
        check(index, $sformatf("held %0d cycles", gap));
      end
    end

    $display("tracker_vector: %0d vectors, %0d within the tracker's range, %0d that wrap the 18-bit registers",
             total, in_range, wrapping);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && total > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("MISMATCH watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
