`timescale 1ns/1ps

module twe_xcheck_tb;

  logic        clk = 1'b0;
  logic        in_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [15:0] in_data = 16'h0000;
  logic        in_valid = 1'b0;
  logic        out_ready = 1'b1;
  wire  [3:0]  scan_out;
  wire         in_ready;
  wire         out_clk;
  wire  [31:0] out_data;
  wire         out_valid;

  integer errors = 0;
  integer words = 0;
  bit     checking = 0;

  twe_chip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (4'b0000),
    .scan_out  (scan_out),
    .in_clk    (in_clk),
    .in_data   (in_data),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .out_clk   (out_clk),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_ready (out_ready));

  always #4.237 clk = !clk;

  initial begin
    #3.1;
    forever #5.0 in_clk = !in_clk;
  end

  // OUTPUT CHECK
  task automatic check_outputs(input string edge_name);
    // A reduction is unknown when any bit is X or Z.
    if ((^{in_ready, out_clk, out_valid, scan_out, out_data}) === 1'bx) begin
      if (errors < 10)
        $display("XCHECK ERROR at %0.3f ns (%s): in_ready %b out_clk %b out_valid %b scan_out %b out_data %h",
                 $realtime, edge_name, in_ready, out_clk, out_valid, scan_out, out_data);
      errors = errors + 1;
    end
  endtask

  always @(posedge clk)
    if (checking)
      check_outputs("clk");

  always @(posedge in_clk)
    if (checking)
      check_outputs("in_clk");

  always @(negedge in_clk)
    if (checking)
      check_outputs("in_clk falling");

  always @(posedge out_clk) begin
    #1.0;
    if (out_valid === 1'b1)
      words = words + 1;
  end

  // One register read makes the output link send a status frame through the list buffer.
  task automatic send_beat(input logic [15:0] beat);
    while (in_ready !== 1'b1)
      @(posedge in_clk);
    #5.0;
    in_data = beat;
    in_valid = 1'b1;
    @(posedge in_clk);
    #1.5;
    in_valid = 1'b0;
    in_data = 16'h0000;
  endtask

  // rst_n falls after time 0, so the asynchronous resets see an edge
  initial begin
    #1.0;
    rst_n = 1'b0;
    #19.0;
    checking = 1;
    #180.0;
    rst_n = 1'b1;
    repeat (20) @(posedge in_clk);
    send_beat(16'h5000);
    send_beat(16'h5003);
    repeat (300) @(posedge in_clk);
    if (words < 4) begin
      $display("XCHECK ERROR: %0d output words seen, 4 expected from two register reads", words);
      errors = errors + 1;
    end
    if (errors == 0)
      $display("XCHECK PASS: no unknown output from 20 ns to %0.0f ns, %0d words sent", $realtime, words);
    else
      $display("XCHECK FAIL: %0d samples with an unknown output", errors);
    $finish;
  end

endmodule
