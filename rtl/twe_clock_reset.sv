// Clock selection and reset release for the core and link domains.
module twe_clock_reset (
  input  logic clk_pad,
  input  logic in_clk_pad,
  input  logic rst_n_pad,
  input  logic test_mode,
  input  logic core_soft_reset,
  output logic clk_core,
  output logic clk_link,
  output logic clk_capture,
  output logic rst_core_n,
  output logic rst_walk_n,
  output logic rst_link_n
);

  // CLOCKS
  assign clk_core = clk_pad;

  twe_clock_mux link_mux (
    .clk0   (in_clk_pad),
    .clk1   (clk_pad),
    .select (test_mode),
    .clk    (clk_link)
  );

  // The capture and in_ready registers take this branch, not the link tree.
  twe_clock_buffer capture_buffer (
    .clk_in  (clk_link),
    .clk_out (clk_capture)
  );

  // RESET SYNCHRONIZERS
  logic core_release;
  logic link_release;

  twe_sync core_reset_sync (
    .clk   (clk_core),
    .rst_n (rst_n_pad),
    .d     (1'b1),
    .q     (core_release)
  );

  twe_sync link_reset_sync (
    .clk   (clk_link),
    .rst_n (rst_n_pad),
    .d     (1'b1),
    .q     (link_release)
  );

  assign rst_core_n = test_mode ? rst_n_pad : core_release;
  assign rst_link_n = test_mode ? rst_n_pad : link_release;

  // CORE RESET COMMAND
  logic walk_release;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      walk_release <= 1'b0;
    end else begin
      walk_release <= !core_soft_reset;
    end
  end

  assign rst_walk_n = test_mode ? rst_n_pad : walk_release;

endmodule
