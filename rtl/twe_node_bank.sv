// Node bank: request register, two single-port macros and the data register.
module twe_node_bank
  import twe_pkg::*;
#(
  parameter int LANE_BITS = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  request_valid,
  input  logic                  request_write,
  input  logic [ROW_BITS-1:0]   request_row,
  input  logic [NODE_BITS-1:0]  request_write_data,
  input  logic [LANE_BITS-1:0]  request_lane,
  input  logic [STAMP_BITS-1:0] request_stamp,
  output logic                  return_valid,
  output logic [LANE_BITS-1:0]  return_lane,
  output logic [STAMP_BITS-1:0] return_stamp,
  output logic [NODE_BITS-1:0]  return_data
);

  // E1 REQUEST REGISTER
  logic                  access_valid;
  logic                  access_write;
  logic [ROW_BITS-1:0]   access_row;
  logic [NODE_BITS-1:0]  access_data;
  logic [LANE_BITS-1:0]  access_lane;
  logic [STAMP_BITS-1:0] access_stamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_row <= '0;
      access_data <= '0;
      access_lane <= '0;
      access_stamp <= '0;
    end else begin
      access_valid <= request_valid;
      access_write <= request_valid & request_write;
      access_row <= request_row;
      access_data <= request_write_data;
      access_lane <= request_lane;
      access_stamp <= request_stamp;
    end
  end

  // MACROS, LATCHED AT E2
  logic [NODE_BITS-1:0] macro_data;

  twe_sram_1p low_half (
    .clk        (clk),
    .enable     (access_valid),
    .write      (access_write),
    .address    (access_row),
    .write_data (access_data[63:0]),
    .read_data  (macro_data[63:0])
  );

  twe_sram_1p high_half (
    .clk        (clk),
    .enable     (access_valid),
    .write      (access_write),
    .address    (access_row),
    .write_data (access_data[127:64]),
    .read_data  (macro_data[127:64])
  );

  // E2 TAG
  logic                  read_valid;
  logic [LANE_BITS-1:0]  read_lane;
  logic [STAMP_BITS-1:0] read_stamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_lane <= '0;
      read_stamp <= '0;
    end else begin
      read_valid <= access_valid & ~access_write;
      read_lane <= access_lane;
      read_stamp <= access_stamp;
    end
  end

  // E3 BANK DATA REGISTER
  // The data register loads every cycle. A_DOUT only changes after a read,
  // so this costs no extra toggling and keeps a load mux off the SRAM path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_lane <= '0;
      return_stamp <= '0;
      return_data <= '0;
    end else begin
      return_valid <= read_valid;
      return_lane <= read_lane;
      return_stamp <= read_stamp;
      return_data <= macro_data;
    end
  end

endmodule
