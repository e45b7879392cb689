// Betimes-TWE chip: the core inside its pad ring.
module twe_chip (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out,
  input  wire        in_clk,
  input  wire [15:0] in_data,
  input  wire        in_valid,
  output wire        in_ready,
  output wire        out_clk,
  output wire [31:0] out_data,
  output wire        out_valid,
  input  wire        out_ready
);

  // CORE SIDE OF THE PADS
  wire        core_clk;
  wire        core_rst_n;
  wire        core_test_mode;
  wire        core_scan_en;
  wire [3:0]  core_scan_in;
  wire [3:0]  core_scan_out;
  wire        core_in_clk;
  wire [15:0] core_in_data;
  wire        core_in_valid;
  wire        core_in_ready;
  wire        core_out_clk;
  wire [31:0] core_out_data;
  wire        core_out_valid;
  wire        core_out_ready;

  twe_core u_core (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (core_test_mode),
    .scan_en   (core_scan_en),
    .scan_in   (core_scan_in),
    .scan_out  (core_scan_out),
    .in_clk    (core_in_clk),
    .in_data   (core_in_data),
    .in_valid  (core_in_valid),
    .in_ready  (core_in_ready),
    .out_clk   (core_out_clk),
    .out_data  (core_out_data),
    .out_valid (core_out_valid),
    .out_ready (core_out_ready)
  );

  // CLOCK, RESET AND TEST INPUTS
  sg13g2_IOPadIn u_pad_clk (
    .pad (clk),
    .p2c (core_clk)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (core_rst_n)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (core_test_mode)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (core_scan_en)
  );

  // SCAN CHAINS
  for (genvar i = 0; i < 4; i++) begin : g_scan
    sg13g2_IOPadIn u_pad_in (
      .pad (scan_in[i]),
      .p2c (core_scan_in[i])
    );

    sg13g2_IOPadOut16mA u_pad_out (
      .c2p (core_scan_out[i]),
      .pad (scan_out[i])
    );
  end

  // INPUT LINK
  sg13g2_IOPadIn u_pad_in_clk (
    .pad (in_clk),
    .p2c (core_in_clk)
  );

  for (genvar i = 0; i < 16; i++) begin : g_in_data
    sg13g2_IOPadIn u_pad (
      .pad (in_data[i]),
      .p2c (core_in_data[i])
    );
  end

  sg13g2_IOPadIn u_pad_in_valid (
    .pad (in_valid),
    .p2c (core_in_valid)
  );

  sg13g2_IOPadOut30mA u_pad_in_ready (
    .c2p (core_in_ready),
    .pad (in_ready)
  );

  // OUTPUT LINK
  sg13g2_IOPadOut30mA u_pad_out_clk (
    .c2p (core_out_clk),
    .pad (out_clk)
  );

  for (genvar i = 0; i < 32; i++) begin : g_out_data
    sg13g2_IOPadOut30mA u_pad (
      .c2p (core_out_data[i]),
      .pad (out_data[i])
    );
  end

  sg13g2_IOPadOut30mA u_pad_out_valid (
    .c2p (core_out_valid),
    .pad (out_valid)
  );

  sg13g2_IOPadIn u_pad_out_ready (
    .pad (out_ready),
    .p2c (core_out_ready)
  );

  // SUPPLY PADS
  // Named by edge so that the pad list can place them. They drive no signal, so synthesis must keep them.
  (* keep *) sg13g2_IOPadVdd u_vdd_west ();
  (* keep *) sg13g2_IOPadVss u_vss_west ();
  (* keep *) sg13g2_IOPadVdd u_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVss u_vss_north_0 ();
  (* keep *) sg13g2_IOPadVdd u_vdd_north_1 ();
  (* keep *) sg13g2_IOPadVss u_vss_north_1 ();
  (* keep *) sg13g2_IOPadVdd u_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVss u_vss_south_0 ();
  (* keep *) sg13g2_IOPadVdd u_vdd_south_1 ();
  (* keep *) sg13g2_IOPadVss u_vss_south_1 ();
  (* keep *) sg13g2_IOPadVdd u_vdd_south_2 ();
  (* keep *) sg13g2_IOPadVss u_vss_south_2 ();

  (* keep *) sg13g2_IOPadIOVdd u_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_west ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_east_0 ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_east_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_east_1 ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_east_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_north_0 ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_north_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_north_1 ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_north_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_north_2 ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_north_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_south ();

endmodule
