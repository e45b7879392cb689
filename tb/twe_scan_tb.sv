// Scan shift of a pattern through the four chains of the gate netlist.
`timescale 1ns/1ps

module twe_scan_tb #(
  parameter int SHIFTS = 1024
);

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       scan_en = 1'b0;
  logic [3:0] scan_in = 4'h0;
  wire  [3:0] scan_out;
  wire        in_ready;
  wire        out_clk;
  wire [31:0] out_data;
  wire        out_valid;

  logic [3:0] pattern [SHIFTS];
  logic [3:0] response [SHIFTS];
  string      pattern_file;
  string      response_file;

  twe_chip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .in_clk    (1'b0),
    .in_data   (16'h0000),
    .in_valid  (1'b0),
    .in_ready  (in_ready),
    .out_clk   (out_clk),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_ready (1'b0)
  );

  // 20 MHz shift clock
  always #25 clk = !clk;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("response=%s", response_file)) begin
      $display("SCAN ERROR: +pattern= and +response= are required");
      $finish;
    end
    $readmemh(pattern_file, pattern);

    // RESET
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // SHIFT
    // Both the sample and the next input are taken at the falling edge, so response[k] holds the bit that left each
    // chain before rising edge k, and a chain of n flops gives response[k] = pattern[k - n].
    scan_en = 1'b1;
    for (int k = 0; k < SHIFTS; k++) begin
      @(negedge clk);
      response[k] = scan_out;
      scan_in = pattern[k];
    end

    $writememh(response_file, response);
    $display("SCAN DONE %0d shifts", SHIFTS);
    $finish;
  end

endmodule
