// Configuration and status registers, event counters and latency monitors.
module twe_regs
  import twe_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                  clk,
  input  logic                  rst_core_n,
  input  logic                  rst_walk_n,
  input  logic                  reg_write,
  input  logic                  reg_read,
  input  logic [7:0]            reg_address,
  input  logic [31:0]           reg_write_data,
  output logic [31:0]           reg_read_data,
  input  logic                  tree_commit,
  input  logic [11:0]           commit_count,
  input  logic                  tree_clear,
  output logic                  tree_valid,
  output logic [11:0]           node_count,
  output logic [LANES-1:0]      lane_enable,
  output logic                  prefetch_enable,
  input  logic [LANES-1:0]      test_done,
  input  logic [LANES-1:0]      walk_done,
  input  logic [LANES-1:0]      lane_busy,
  input  logic                  group_refused,
  input  logic [LANES-1:0]      latency_valid,
  input  logic [LANES-1:0][1:0] latency_bank,
  input  logic [LANES-1:0][3:0] latency_cycles,
  input  logic [LANES-1:0]      loop_valid,
  input  logic [LANES-1:0][3:0] loop_cycles
);

  localparam int MONITORS = BANKS + 1;     // four banks, then the skip loop

  function automatic logic [1:0] count_of(input logic [LANES-1:0] flags);
    logic [1:0] count;
    count = '0;
    for (int l = 0; l < LANES; l++) begin
      count = count + 2'(flags[l]);
    end
    return count;
  endfunction

  // WRITES
  logic write_ctrl;
  logic write_scratch;
  logic clear_counters;
  logic clear_monitors;

  assign write_ctrl = reg_write && reg_address == REG_CTRL;
  assign write_scratch = reg_write && reg_address == REG_SCRATCH;
  assign clear_counters = reg_write && reg_address == REG_CLEAR && reg_write_data[0];
  assign clear_monitors = reg_write && reg_address == REG_CLEAR && reg_write_data[1];

  // CONFIGURATION
  logic [31:0] scratch;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      lane_enable <= '1;
      prefetch_enable <= 1'b1;
      scratch <= '0;
    end else begin
      if (write_ctrl) begin
        lane_enable <= reg_write_data[LANES-1:0];
        prefetch_enable <= reg_write_data[3];
      end
      if (write_scratch) begin
        scratch <= reg_write_data;
      end
    end
  end

  // TREE
  // The node count stays when the tree is cleared, since walks still in
  // flight end on it.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tree_valid <= 1'b0;
      node_count <= '0;
    end else if (tree_clear) begin
      tree_valid <= 1'b0;
    end else if (tree_commit) begin
      tree_valid <= 1'b1;
      node_count <= commit_count;
    end
  end

  // COUNTERS
  logic [31:0] groups_done;
  logic [31:0] tests;
  logic [31:0] refused;
  logic [31:0] busy_cycles;
  logic        busy;

  assign busy = |lane_busy;

  always_ff @(posedge clk or negedge rst_walk_n) begin
    if (!rst_walk_n) begin
      groups_done <= '0;
      tests <= '0;
      refused <= '0;
      busy_cycles <= '0;
    end else if (clear_counters) begin
      groups_done <= '0;
      tests <= '0;
      refused <= '0;
      busy_cycles <= '0;
    end else begin
      groups_done <= groups_done + 32'(count_of(walk_done));
      tests <= tests + 32'(count_of(test_done));
      refused <= refused + 32'(group_refused);
      busy_cycles <= busy_cycles + 32'(busy);
    end
  end

  // MONITORS
  // Every lane can report in one cycle, so each monitor takes the least and
  // most of all reports that name it.
  logic [MONITORS-1:0][LANES-1:0]      sample_valid;
  logic [MONITORS-1:0][LANES-1:0][3:0] sample_cycles;
  logic [MONITORS-1:0][3:0]            least;
  logic [MONITORS-1:0][3:0]            most;
  logic [MONITORS-1:0][15:0]           measured;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        sample_valid[b][l] = latency_valid[l] && latency_bank[l] == 2'(b);
        sample_cycles[b][l] = latency_cycles[l];
      end
    end
    sample_valid[BANKS] = loop_valid;
    sample_cycles[BANKS] = loop_cycles;
  end

  for (genvar m = 0; m < MONITORS; m++) begin : monitor
    logic [3:0]  sample_least;
    logic [3:0]  sample_most;
    logic [16:0] measured_next;

    always_comb begin
      sample_least = least[m];
      sample_most = most[m];
      for (int l = 0; l < LANES; l++) begin
        if (sample_valid[m][l] && sample_cycles[m][l] < sample_least) begin
          sample_least = sample_cycles[m][l];
        end
        if (sample_valid[m][l] && sample_cycles[m][l] > sample_most) begin
          sample_most = sample_cycles[m][l];
        end
      end
    end

    assign measured_next = measured[m] + 17'(count_of(sample_valid[m]));

    // The least value resets to 4'hF and reads as 0xFF until a first report.
    always_ff @(posedge clk or negedge rst_walk_n) begin
      if (!rst_walk_n) begin
        least[m] <= 4'hF;
        most[m] <= '0;
        measured[m] <= '0;
      end else if (clear_monitors) begin
        least[m] <= 4'hF;
        most[m] <= '0;
        measured[m] <= '0;
      end else begin
        least[m] <= sample_least;
        most[m] <= sample_most;
        measured[m] <= measured_next[16] ? 16'hFFFF : measured_next[15:0];
      end
    end
  end

  // READS
  logic [MONITORS-1:0][31:0] monitor_word;

  always_comb begin
    for (int m = 0; m < MONITORS; m++) begin
      monitor_word[m] = {measured[m], 4'h0, most[m], measured[m] == 16'd0 ? 8'hFF : {4'h0, least[m]}};
    end
  end

  always_comb begin
    case (reg_address)
      REG_ID:               reg_read_data = {CHIP_ID, 8'(LANES), CHIP_VERSION};
      REG_CTRL:             reg_read_data = {28'd0, prefetch_enable, 3'(lane_enable)};
      REG_STATUS:           reg_read_data = {4'd0, node_count, 14'd0, busy, tree_valid};
      REG_SCRATCH:          reg_read_data = scratch;
      REG_GROUPS_DONE:      reg_read_data = groups_done;
      REG_TESTS:            reg_read_data = tests;
      REG_REFUSED:          reg_read_data = refused;
      REG_BUSY_CYCLES:      reg_read_data = busy_cycles;
      REG_BANK_LAT0:        reg_read_data = monitor_word[0];
      REG_BANK_LAT0 + 8'd1: reg_read_data = monitor_word[1];
      REG_BANK_LAT0 + 8'd2: reg_read_data = monitor_word[2];
      REG_BANK_LAT0 + 8'd3: reg_read_data = monitor_word[3];
      REG_LOOP:             reg_read_data = monitor_word[BANKS];
      default:              reg_read_data = '0;
    endcase
  end

endmodule
