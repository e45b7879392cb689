// Bank crossbar: one-cycle grant matching of lane requests and node writes onto the banks.
module twe_bank_xbar
  import twe_pkg::*;
#(
  parameter int LANES = 3,
  localparam int LANE_BITS = $clog2(LANES)
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      hold,  // no access while a core reset is acknowledged
  input  logic [LANES-1:0][BANKS-1:0]               request_valid,
  input  logic [LANES-1:0][BANKS-1:0]               request_demand,
  input  logic [LANES-1:0][BANKS-1:0][ROW_BITS-1:0] request_row,
  output logic [LANES-1:0][BANKS-1:0]               grant,
  input  logic                                      node_write_valid,
  input  logic [ADDR_BITS-1:0]                      node_write_address,
  input  logic [NODE_BITS-1:0]                      node_write_data,
  output logic                                      node_write_grant,
  output logic [STAMP_BITS-1:0]                     stamp_now,
  output logic [BANKS-1:0]                          bank_valid,
  output logic [BANKS-1:0]                          bank_write,
  output logic [BANKS-1:0][ROW_BITS-1:0]            bank_row,
  output logic [BANKS-1:0][NODE_BITS-1:0]           bank_write_data,
  output logic [BANKS-1:0][LANE_BITS-1:0]           bank_lane,
  output logic [BANKS-1:0][STAMP_BITS-1:0]          bank_stamp
);

  typedef logic [LANES-1:0][BANKS-1:0] lane_bank_t;

  // ROTATION STATE
  // The matcher below has a fixed order. Lanes and banks are rotated into it
  // and the grants rotated back. The bank turn moves every cycle and the lane
  // turn once per bank round, so over 4 x LANES cycles every lane is first
  // on every bank equally often. Each turn is one-hot and kept in two
  // copies, one for each end of the matcher, to keep its fanout small.
  logic [BANKS-1:0] request_bank_turn;
  logic [BANKS-1:0] grant_bank_turn;
  logic [LANES-1:0] request_lane_turn;
  logic [LANES-1:0] grant_lane_turn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_now <= '0;
      request_bank_turn <= BANKS'(1);
      grant_bank_turn <= BANKS'(1);
      request_lane_turn <= LANES'(1);
      grant_lane_turn <= LANES'(1);
    end else begin
      stamp_now <= stamp_now + 1'b1;
      request_bank_turn <= {request_bank_turn[BANKS-2:0], request_bank_turn[BANKS-1]};
      grant_bank_turn <= {grant_bank_turn[BANKS-2:0], grant_bank_turn[BANKS-1]};
      if (request_bank_turn[BANKS-1]) begin
        request_lane_turn <= {request_lane_turn[LANES-2:0], request_lane_turn[LANES-1]};
        grant_lane_turn <= {grant_lane_turn[LANES-2:0], grant_lane_turn[LANES-1]};
      end
    end
  end

  // NODE WRITE
  // Node writes only come while every lane is idle, so the write always wins its bank at once.
  logic [BANKS-1:0] write_bank;

  assign node_write_grant = node_write_valid;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_bank[b] = node_write_valid && (node_write_address[1:0] == 2'(b));
    end
  end

  // REQUESTS IN ROTATED ORDER
  lane_bank_t       lane_demand;
  lane_bank_t       lane_prefetch;
  lane_bank_t       ordered_demand;
  lane_bank_t       ordered_prefetch;
  logic [BANKS-1:0] ordered_write;
  logic [BANKS-1:0] demanded;                      // a demand or the node write wants the bank

  always_comb begin
    lane_demand = '0;
    lane_prefetch = '0;
    for (int p = 0; p < LANES; p++) begin
      for (int u = 0; u < LANES; u++) begin
        lane_demand[p] = lane_demand[p] | ({BANKS{request_lane_turn[u]}} & request_valid[(p + u) % LANES] & request_demand[(p + u) % LANES]);
        lane_prefetch[p] = lane_prefetch[p] | ({BANKS{request_lane_turn[u]}} & request_valid[(p + u) % LANES] & ~request_demand[(p + u) % LANES]);
      end
    end
  end

  always_comb begin
    ordered_write = '0;
    ordered_demand = '0;
    ordered_prefetch = '0;
    for (int q = 0; q < BANKS; q++) begin
      for (int t = 0; t < BANKS; t++) begin
        ordered_write[q] = ordered_write[q] | (request_bank_turn[t] & write_bank[(q + t) % BANKS]);
        for (int p = 0; p < LANES; p++) begin
          ordered_demand[p][q] = ordered_demand[p][q] | (request_bank_turn[t] & lane_demand[p][(q + t) % BANKS]);
          ordered_prefetch[p][q] = ordered_prefetch[p][q] | (request_bank_turn[t] & lane_prefetch[p][(q + t) % BANKS]);
        end
      end
    end
  end

  always_comb begin
    demanded = ordered_write;
    for (int p = 0; p < LANES; p++) begin
      demanded = demanded | ordered_demand[p];
    end
  end

  // MATCHING
  // Wavefront over the diagonals of the lane x bank matrix. Cells on one
  // diagonal never share a lane or a bank, so each diagonal is decided at
  // once and the depth is four cells. Demands and prefetches are matched
  // side by side to keep the path short. Prefetches only see banks that no
  // demand wants, and a lane with a demand grant drops its prefetch grant.
  function automatic lane_bank_t wavefront(input lane_bank_t requests, input logic [BANKS-1:0] taken_banks);
    lane_bank_t       grants;
    logic [LANES-1:0] taken_lanes;
    logic [BANKS-1:0] banks;
    grants = '0;
    taken_lanes = '0;
    banks = taken_banks;
    for (int d = 0; d < BANKS; d++) begin
      for (int l = 0; l < LANES; l++) begin
        grants[l][(l + d) % BANKS] = requests[l][(l + d) % BANKS] & ~taken_lanes[l] & ~banks[(l + d) % BANKS];
      end
      for (int l = 0; l < LANES; l++) begin
        taken_lanes[l] = taken_lanes[l] | grants[l][(l + d) % BANKS];
        banks[(l + d) % BANKS] = banks[(l + d) % BANKS] | grants[l][(l + d) % BANKS];
      end
    end
    return grants;
  endfunction

  lane_bank_t demand_grant;
  lane_bank_t prefetch_grant;
  lane_bank_t ordered_grant;

  assign demand_grant = wavefront(ordered_demand, ordered_write);
  assign prefetch_grant = wavefront(ordered_prefetch, demanded);

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      ordered_grant[p] = (demand_grant[p] != '0) ? demand_grant[p] : prefetch_grant[p];
    end
  end

  // GRANTS BACK IN LANE AND BANK ORDER
  lane_bank_t lane_grant;

  always_comb begin
    lane_grant = '0;
    for (int p = 0; p < LANES; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int t = 0; t < BANKS; t++) begin
          lane_grant[p][b] = lane_grant[p][b] | (grant_bank_turn[t] & ordered_grant[p][(b + BANKS - t) % BANKS]);
        end
      end
    end
  end

  always_comb begin
    grant = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int u = 0; u < LANES; u++) begin
        grant[l] = grant[l] | ({BANKS{grant_lane_turn[u]}} & lane_grant[(l + LANES - u) % LANES]);
      end
    end
  end

  // FORWARD TO THE BANK REQUEST REGISTERS
  // The macros keep the tree through a core reset, so no access reaches the
  // bank registers that the walk reset is about to clear. The lanes are
  // reset with them, so their grants need no hold.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_valid[b] = write_bank[b];
      bank_write[b] = write_bank[b];
      bank_row[b] = write_bank[b] ? node_write_address[ADDR_BITS-1:2] : '0;
      bank_write_data[b] = node_write_data;
      bank_lane[b] = '0;
      bank_stamp[b] = stamp_now;
      for (int l = 0; l < LANES; l++) begin
        bank_valid[b] = bank_valid[b] | grant[l][b];
        bank_row[b] = bank_row[b] | ({ROW_BITS{grant[l][b]}} & request_row[l][b]);
        bank_lane[b] = bank_lane[b] | ({LANE_BITS{grant[l][b]}} & LANE_BITS'(l));
      end
      bank_valid[b] = bank_valid[b] & ~hold;
    end
  end

endmodule
