// Core of the octree-walk engine, below the pad ring.
module twe_core
  import twe_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        in_clk,
  input  logic [15:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,
  output logic        out_clk,
  output logic [31:0] out_data,
  output logic        out_valid,
  input  logic        out_ready
);

  // CLOCKS AND RESETS
  logic clk_core;
  logic clk_link;
  logic clk_capture;
  logic rst_core_n;
  logic rst_walk_n;
  logic rst_link_n;
  logic core_soft_reset;

  twe_clock_reset u_clock_reset (
    .clk_pad         (clk),
    .in_clk_pad      (in_clk),
    .rst_n_pad       (rst_n),
    .test_mode       (test_mode),
    .core_soft_reset (core_soft_reset),
    .clk_core        (clk_core),
    .clk_link        (clk_link),
    .clk_capture     (clk_capture),
    .rst_core_n      (rst_core_n),
    .rst_walk_n      (rst_walk_n),
    .rst_link_n      (rst_link_n)
  );

  // Chains are stitched in the flow
  assign scan_out = '0;

  // INPUT LINK
  logic                 fifo_write;
  logic [FIFO_BITS-1:0] fifo_write_data;
  logic [4:0]           fifo_free;
  logic                 fifo_read;
  logic                 fifo_valid;
  logic [FIFO_BITS-1:0] fifo_data;
  logic                 core_reset_req;
  logic                 core_reset_ack;
  logic                 link_reset_req;
  logic                 link_reset_done;

  twe_in_link u_in_link (
    .clk_link        (clk_link),
    .clk_capture     (clk_capture),
    .rst_n           (rst_link_n),
    .in_data         (in_data),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .fifo_write      (fifo_write),
    .fifo_write_data (fifo_write_data),
    .fifo_free       (fifo_free),
    .core_reset_req  (core_reset_req),
    .core_reset_ack  (core_reset_ack),
    .link_reset_req  (link_reset_req),
    .link_reset_done (link_reset_done)
  );

  twe_in_fifo #(
    .DEPTH (16),
    .WIDTH (FIFO_BITS)
  ) u_in_fifo (
    .write_clk   (clk_link),
    .write_rst_n (rst_link_n),
    .write       (fifo_write),
    .write_data  (fifo_write_data),
    .write_free  (fifo_free),
    .read_clk    (clk_core),
    .read_rst_n  (rst_core_n),
    .read        (fifo_read),
    .read_valid  (fifo_valid),
    .read_data   (fifo_data)
  );

  // DECODER AND REGISTERS
  logic                 node_write_valid;
  logic [ADDR_BITS-1:0] node_write_address;
  logic [NODE_BITS-1:0] node_write_data;
  logic                 node_write_grant;
  logic                 lanes_idle;
  logic                 lanes_enabled;
  logic                 tree_commit;
  logic [11:0]          commit_count;
  logic                 tree_clear;
  logic                 tree_valid;
  logic [11:0]          node_count;
  logic                 group_valid;
  logic [TAG_BITS-1:0]  group_tag;
  logic [BOX_BITS-1:0]  group_box;
  logic                 group_ready;
  logic                 group_refused;
  logic                 reg_write;
  logic                 reg_read;
  logic [7:0]           reg_address;
  logic [31:0]          reg_write_data;
  logic [31:0]          reg_read_data;
  logic                 status_valid;
  logic [127:0]         status_frame;
  logic                 status_ready;

  twe_packet_decoder u_decoder (
    .clk                (clk_core),
    .rst_core_n         (rst_core_n),
    .rst_walk_n         (rst_walk_n),
    .fifo_valid         (fifo_valid),
    .fifo_data          (fifo_data),
    .fifo_read          (fifo_read),
    .core_reset_req     (core_reset_req),
    .core_reset_ack     (core_reset_ack),
    .core_soft_reset    (core_soft_reset),
    .node_write_valid   (node_write_valid),
    .node_write_address (node_write_address),
    .node_write_data    (node_write_data),
    .node_write_grant   (node_write_grant),
    .lanes_idle         (lanes_idle),
    .lanes_enabled      (lanes_enabled),
    .tree_commit        (tree_commit),
    .commit_count       (commit_count),
    .tree_clear         (tree_clear),
    .tree_valid         (tree_valid),
    .group_valid        (group_valid),
    .group_tag          (group_tag),
    .group_box          (group_box),
    .group_ready        (group_ready),
    .group_refused      (group_refused),
    .reg_write          (reg_write),
    .reg_read           (reg_read),
    .reg_address        (reg_address),
    .reg_write_data     (reg_write_data),
    .reg_read_data      (reg_read_data),
    .status_valid       (status_valid),
    .status_frame       (status_frame),
    .status_ready       (status_ready)
  );

  logic [LANES-1:0]       lane_enable;
  logic                   prefetch_enable;
  logic [LANES-1:0]       test_done;
  logic [LANES-1:0]       walk_done;
  logic [LANES-1:0]       lane_busy;
  logic [LANES-1:0]       lane_idle;
  logic [LANES-1:0]       lane_free;
  logic [LANES-1:0]       latency_valid;
  logic [LANES-1:0][1:0]  latency_bank;
  logic [LANES-1:0][3:0]  latency_cycles;
  logic [LANES-1:0]       loop_valid;
  logic [LANES-1:0][3:0]  loop_cycles;

  twe_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk             (clk_core),
    .rst_core_n      (rst_core_n),
    .rst_walk_n      (rst_walk_n),
    .reg_write       (reg_write),
    .reg_read        (reg_read),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_read_data   (reg_read_data),
    .tree_commit     (tree_commit),
    .commit_count    (commit_count),
    .tree_clear      (tree_clear),
    .tree_valid      (tree_valid),
    .node_count      (node_count),
    .lane_enable     (lane_enable),
    .prefetch_enable (prefetch_enable),
    .test_done       (test_done),
    .walk_done       (walk_done),
    .lane_busy       (lane_busy),
    .group_refused   (group_refused),
    .latency_valid   (latency_valid),
    .latency_bank    (latency_bank),
    .latency_cycles  (latency_cycles),
    .loop_valid      (loop_valid),
    .loop_cycles     (loop_cycles)
  );

  // GROUP DISPATCH
  logic [LANES-1:0]    start_valid;
  logic [TAG_BITS-1:0] start_tag;
  logic [BOX_BITS-1:0] start_box;

  twe_group_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk         (clk_core),
    .rst_n       (rst_walk_n),
    .group_valid (group_valid),
    .group_tag   (group_tag),
    .group_box   (group_box),
    .group_ready (group_ready),
    .lane_enable (lane_enable),
    .lane_free   (lane_free),
    .start_valid (start_valid),
    .start_tag   (start_tag),
    .start_box   (start_box)
  );

  assign lanes_idle = &lane_idle;
  assign lanes_enabled = |lane_enable;

  // LANES
  localparam int LANE_BITS = $clog2(LANES);

  logic [LANES-1:0][BANKS-1:0]                request_valid;
  logic [LANES-1:0][BANKS-1:0]                request_demand;
  logic [LANES-1:0][BANKS-1:0][ROW_BITS-1:0]  request_row;
  logic [LANES-1:0][BANKS-1:0]                grant;
  logic [STAMP_BITS-1:0]                      stamp_now;

  logic [BANKS-1:0]                  return_valid;
  logic [BANKS-1:0][LANE_BITS-1:0]   return_lane;
  logic [BANKS-1:0][STAMP_BITS-1:0]  return_stamp;
  logic [BANKS-1:0][NODE_BITS-1:0]   return_data;

  logic [LANES:0]         frame_valid;
  logic [LANES:0][127:0]  frame_data;
  logic [LANES:0]         frame_ready;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                  start_event;
    logic [SLOT_BITS-1:0]  start_slot;
    logic [TAG_BITS-1:0]   start_event_tag;
    logic                  result_valid;
    logic [SLOT_BITS-1:0]  result_slot;
    logic                  result_entry_valid;
    logic [ENTRY_BITS-1:0] result_entry;
    logic                  result_end;
    logic                  writer_ready;

    twe_lane #(
      .LANE      (lane),
      .LANE_BITS (LANE_BITS)
    ) u_lane (
      .clk                (clk_core),
      .rst_n              (rst_walk_n),
      .test_enable        (scan_en),
      .start_valid        (start_valid[lane]),
      .start_tag          (start_tag),
      .start_box          (start_box),
      .free               (lane_free[lane]),
      .idle               (lane_idle[lane]),
      .busy               (lane_busy[lane]),
      .node_count         (node_count),
      .prefetch_enable    (prefetch_enable),
      .request_valid      (request_valid[lane]),
      .request_demand     (request_demand[lane]),
      .request_row        (request_row[lane]),
      .grant              (grant[lane]),
      .stamp_now          (stamp_now),
      .return_valid       (return_valid),
      .return_lane        (return_lane),
      .return_stamp       (return_stamp),
      .return_data        (return_data),
      .start_event        (start_event),
      .start_slot         (start_slot),
      .start_event_tag    (start_event_tag),
      .result_valid       (result_valid),
      .result_slot        (result_slot),
      .result_entry_valid (result_entry_valid),
      .result_entry       (result_entry),
      .result_end         (result_end),
      .writer_ready       (writer_ready),
      .test_done          (test_done[lane]),
      .walk_done          (walk_done[lane]),
      .latency_valid      (latency_valid[lane]),
      .latency_bank       (latency_bank[lane]),
      .latency_cycles     (latency_cycles[lane]),
      .loop_valid         (loop_valid[lane]),
      .loop_cycles        (loop_cycles[lane])
    );

    twe_list_writer #(
      .LANE (lane)
    ) u_writer (
      .clk                (clk_core),
      .rst_n              (rst_walk_n),
      .test_enable        (scan_en),
      .start_event        (start_event),
      .start_slot         (start_slot),
      .start_event_tag    (start_event_tag),
      .result_valid       (result_valid),
      .result_slot        (result_slot),
      .result_entry_valid (result_entry_valid),
      .result_entry       (result_entry),
      .result_end         (result_end),
      .writer_ready       (writer_ready),
      .frame_valid        (frame_valid[lane]),
      .frame_data         (frame_data[lane]),
      .frame_ready        (frame_ready[lane])
    );
  end

  // Status frames take the last list-buffer source
  assign frame_valid[LANES] = status_valid;
  assign frame_data[LANES] = status_frame;
  assign status_ready = frame_ready[LANES];

  // BANK CROSSBAR AND BANKS
  logic [BANKS-1:0]                  bank_valid;
  logic [BANKS-1:0]                  bank_write;
  logic [BANKS-1:0][ROW_BITS-1:0]    bank_row;
  logic [BANKS-1:0][NODE_BITS-1:0]   bank_write_data;
  logic [BANKS-1:0][LANE_BITS-1:0]   bank_lane;
  logic [BANKS-1:0][STAMP_BITS-1:0]  bank_stamp;

  twe_bank_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk                (clk_core),
    .rst_n              (rst_walk_n),
    .hold               (core_reset_ack),
    .request_valid      (request_valid),
    .request_demand     (request_demand),
    .request_row        (request_row),
    .grant              (grant),
    .node_write_valid   (node_write_valid),
    .node_write_address (node_write_address),
    .node_write_data    (node_write_data),
    .node_write_grant   (node_write_grant),
    .stamp_now          (stamp_now),
    .bank_valid         (bank_valid),
    .bank_write         (bank_write),
    .bank_row           (bank_row),
    .bank_write_data    (bank_write_data),
    .bank_lane          (bank_lane),
    .bank_stamp         (bank_stamp)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    twe_node_bank #(
      .LANE_BITS (LANE_BITS)
    ) u_bank (
      .clk                (clk_core),
      .rst_n              (rst_walk_n),
      .request_valid      (bank_valid[bank]),
      .request_write      (bank_write[bank]),
      .request_row        (bank_row[bank]),
      .request_write_data (bank_write_data[bank]),
      .request_lane       (bank_lane[bank]),
      .request_stamp      (bank_stamp[bank]),
      .return_valid       (return_valid[bank]),
      .return_lane        (return_lane[bank]),
      .return_stamp       (return_stamp[bank]),
      .return_data        (return_data[bank])
    );
  end

  // CORE RESET HOLD
  // While the core reset is acknowledged, nothing that it keeps may change,
  // because the walk reset that follows clears their sources late in a cycle.
  always_ff @(posedge clk_core) begin
    if (core_reset_ack) begin
      assert (!node_write_grant && !tree_commit && !tree_clear && !reg_write);
      assert (bank_valid == '0);
    end
  end

  // LIST BUFFER AND OUTPUT LINK
  logic        read_valid;
  logic [63:0] read_data;
  logic        read_last;
  logic        read_take;
  logic        read_release;
  logic        read_restart;

  twe_list_buffer #(
    .SOURCES (LANES + 1)
  ) u_list_buffer (
    .clk          (clk_core),
    .rst_core_n   (rst_core_n),
    .rst_walk_n   (rst_walk_n),
    .hold         (core_reset_ack),
    .frame_valid  (frame_valid),
    .frame_data   (frame_data),
    .frame_ready  (frame_ready),
    .clk_link     (clk_link),
    .rst_link_n   (rst_link_n),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .read_last    (read_last),
    .read_take    (read_take),
    .read_release (read_release),
    .read_restart (read_restart)
  );

  twe_out_link u_out_link (
    .clk_link        (clk_link),
    .rst_n           (rst_link_n),
    .out_clk         (out_clk),
    .out_data        (out_data),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .read_last       (read_last),
    .read_take       (read_take),
    .read_release    (read_release),
    .read_restart    (read_restart),
    .link_reset_req  (link_reset_req),
    .link_reset_done (link_reset_done)
  );

endmodule
