// Clock buffer on a fixed kit cell, the root of a separate clock branch.
module twe_clock_buffer (
  input  logic clk_in,
  output logic clk_out
);

  sg13g2_buf_8 buffer (
    .A (clk_in),
    .X (clk_out)
  );

endmodule
