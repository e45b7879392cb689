// Opening test of one node against a group box, in three stages.
module twe_open_test
  import twe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [11:0]           node_count,
  input  logic                  enter,
  input  logic [NODE_BITS-1:0]  node,
  input  logic [BOX_BITS-1:0]   box,
  input  logic [ADDR_BITS-1:0]  address,
  input  logic [SLOT_BITS-1:0]  slot,
  input  logic                  measure,
  input  logic [STAMP_BITS-1:0] stamp,
  output logic                  decide,
  output logic [SLOT_BITS-1:0]  decide_slot,
  output logic [ADDR_BITS-1:0]  decide_address,
  output logic                  decide_measure,
  output logic [STAMP_BITS-1:0] decide_stamp,
  output logic                  entry_valid,
  output logic                  entry_opened,
  output logic                  take_skip,      // next address is the skip pointer, else address + 1
  output logic [ADDR_BITS-1:0]  skip_address,
  output logic [ADDR_BITS-1:0]  successor_address,
  output logic [BANKS-1:0]      skip_bank,      // one-hot bank of skip_address
  output logic [BANKS-1:0]      successor_bank, // one-hot bank of successor_address
  output logic                  skip_end,
  output logic                  skip_hit,
  output logic                  descend_end,
  output logic                  prefetch_ok     // address + 2 lies inside the tree
);

  // x + y + carry by a Kogge-Stone prefix, written out so that the carry depth does not depend on the mapper
  function automatic logic [35:0] prefix_add(input logic [34:0] x, input logic [34:0] y, input logic carry);
    logic [34:0] propagate;
    logic [34:0] group_generate;
    logic [34:0] group_propagate;
    logic [35:0] sum;

    propagate = x ^ y;
    group_generate = x & y;
    group_propagate = propagate;
    group_generate[0] = group_generate[0] || (propagate[0] && carry);
    for (int span = 1; span < 35; span = span * 2) begin
      for (int i = 34; i >= span; i--) begin
        group_generate[i] = group_generate[i] || (group_propagate[i] && group_generate[i - span]);
        group_propagate[i] = group_propagate[i] && group_propagate[i - span];
      end
    end
    sum[0] = propagate[0] ^ carry;
    for (int i = 1; i < 35; i++) begin
      sum[i] = propagate[i] ^ group_generate[i - 1];
    end
    sum[35] = group_generate[34];
    return sum;
  endfunction

  // T1: CLAMPED DISTANCE PER AXIS
  logic [2:0][31:0] distance;
  logic [5:0][19:0] magnitude;   // bits 31:12 of each difference, before the clamp
  logic [5:0]       positive;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      logic [31:0] center;
      logic [31:0] low;
      logic [31:0] high;
      logic [32:0] below;
      logic [32:0] above;
      logic [34:0] partial_sum;
      logic [34:0] partial_carry;
      logic [34:0] twice_center;
      logic [35:0] balance;
      logic [31:0] below_clamped;
      logic [31:0] above_clamped;

      center = node[NODE_X_LSB + 32*axis +: 32];
      low = box[BOX_MIN_X_LSB + 32*axis +: 32];
      high = box[BOX_MAX_X_LSB + 32*axis +: 32];
      below = 33'(prefix_add({3'b000, low}, {3'b111, ~center}, 1'b1));
      above = 33'(prefix_add({3'b000, center}, {3'b111, ~high}, 1'b1));
      below_clamped = below[32] ? 32'd0 : below[31:0];
      above_clamped = above[32] ? 32'd0 : above[31:0];
      magnitude[2*axis] = below[31:12];
      magnitude[2*axis + 1] = above[31:12];
      positive[2*axis] = !below[32];
      positive[2*axis + 1] = !above[32];

      // below >= above exactly when min + max >= 2c, one carry-save level ahead of the sign
      twice_center = ~{2'b00, center, 1'b0};
      partial_sum = {3'b000, low} ^ {3'b000, high} ^ twice_center;
      partial_carry = (({3'b000, low} & {3'b000, high}) | ({3'b000, low} & twice_center)
                      | ({3'b000, high} & twice_center)) << 1;
      balance = prefix_add(partial_sum, partial_carry, 1'b1);
      distance[axis] = balance[34] ? above_clamped : below_clamped;
    end
  end

  // COMMON SHIFT
  // The shift is the bit length of the largest distance above bit 11, one-hot over 0 to 20. The bit
  // length of max(a, b) equals that of a | b, so no compare is waited for. Each difference gets its
  // own higher-bit scan before its sign is known, and the signs only gate the six results.
  logic [19:0] present;
  logic [19:0] higher;
  logic [20:0] shift_select;
  logic [4:0]  shift;

  always_comb begin
    present = '0;
    higher = '0;
    for (int term = 0; term < 6; term++) begin
      logic [19:0] above_bit;

      above_bit = '0;
      for (int i = 0; i < 19; i++) begin
        above_bit[i] = magnitude[term][i + 1];
      end
      for (int span = 1; span < 20; span = span * 2) begin
        for (int i = 0; i < 20 - span; i++) begin
          above_bit[i] = above_bit[i] || above_bit[i + span];
        end
      end
      present |= positive[term] ? magnitude[term] : 20'd0;
      higher |= positive[term] ? above_bit : 20'd0;
    end
    shift_select[0] = !(|present);
    for (int i = 0; i < 20; i++) begin
      shift_select[i + 1] = present[i] && !higher[i];
    end
    shift = '0;
    for (int i = 1; i < 21; i++) begin
      shift |= shift_select[i] ? 5'(i) : 5'd0;
    end
  end

  logic                  t1_valid;
  logic [SLOT_BITS-1:0]  t1_slot;
  logic [ADDR_BITS-1:0]  t1_address;
  logic                  t1_measure;
  logic [STAMP_BITS-1:0] t1_stamp;
  logic [2:0][31:0]      t1_distance;
  logic [4:0]            t1_shift;
  logic [2:0][20:0]      t1_shift_select;   // one copy per axis
  logic [15:0]           t1_radius;
  logic [ADDR_BITS-1:0]  t1_skip;
  logic                  t1_leaf;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
      t1_slot <= '0;
      t1_address <= '0;
      t1_measure <= 1'b0;
      t1_stamp <= '0;
      t1_distance <= '0;
      t1_shift <= '0;
      t1_radius <= '0;
      t1_skip <= '0;
      t1_leaf <= 1'b0;
    end else begin
      t1_valid <= enter;
      t1_slot <= slot;
      t1_address <= address;
      t1_measure <= measure;
      t1_stamp <= stamp;
      t1_distance <= distance;
      t1_shift <= shift;
      t1_radius <= node[NODE_RADIUS_LSB +: 16];
      t1_skip <= node[NODE_SKIP_LSB +: ADDR_BITS];
      t1_leaf <= node[NODE_LEAF_BIT];
    end
  end

  // The copies must stay apart, so each is kept from merging.
  for (genvar axis = 0; axis < 3; axis++) begin : g_shift_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        t1_shift_select[axis] <= '0;
      end else begin
        t1_shift_select[axis] <= shift_select;
      end
    end
  end

  // T2: TRUNCATE AND SQUARE
  // Each 12-bit value is split into 6-bit halves h and l. The squares of the halves do not overlap,
  // so t*t = {h*h, l*l} + h*l*128 stays as two terms until T3.
  logic [2:0][23:0] square_outer;
  logic [2:0][11:0] square_cross;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      logic [11:0] scaled;
      logic [5:0]  high_half;
      logic [5:0]  low_half;
      logic [11:0] high_square;
      logic [11:0] low_square;

      scaled = '0;
      for (int k = 0; k < 21; k++) begin
        scaled |= t1_shift_select[axis][k] ? 12'(t1_distance[axis] >> k) : 12'd0;
      end
      high_half = scaled[11:6];
      low_half = scaled[5:0];
      high_square = high_half * high_half;
      low_square = low_half * low_half;
      square_outer[axis] = {high_square, low_square};
      square_cross[axis] = high_half * low_half;
    end
  end

  // S * 2^(2s) > r2 exactly when S > floor(r2 / 2^(2s)), so the bound is scaled here and T3 compares the sum directly
  logic [5:0]  exponent;
  logic [10:0] mantissa;
  logic [5:0]  scale;
  logic [25:0] threshold;
  logic        saturate;

  assign exponent = t1_radius[15:10];
  assign mantissa = {1'b1, t1_radius[9:0]};
  assign scale = {t1_shift, 1'b0};

  always_comb begin
    logic [5:0] right;
    logic [5:0] left;

    right = scale - exponent;
    left = exponent - scale;
    threshold = '0;
    saturate = 1'b0;
    if (scale >= exponent) begin
      if (right < 6'd11) begin
        threshold = 26'(mantissa >> right);
      end
    end else if (left > 6'd15) begin
      // the bound is at least 2^26, above any sum of three squares
      saturate = 1'b1;
    end else begin
      threshold = 26'(mantissa) << left[3:0];
    end
  end

  // next address candidates
  logic [11:0] successor;
  logic        skip_end_next;
  logic        skip_hit_next;
  logic        descend_end_next;
  logic        successor_ok;

  assign successor = {1'b0, t1_address} + 12'd1;
  assign skip_end_next = ({1'b0, t1_skip} <= {1'b0, t1_address}) || ({1'b0, t1_skip} >= node_count);
  assign skip_hit_next = {1'b0, t1_skip} == successor;
  assign descend_end_next = successor >= node_count;
  assign successor_ok = (successor + 12'd1) < node_count;

  logic                  t2_valid;
  logic [SLOT_BITS-1:0]  t2_slot;
  logic [ADDR_BITS-1:0]  t2_address;
  logic [ADDR_BITS-1:0]  t2_successor;
  logic [BANKS-1:0]      t2_successor_bank;
  logic                  t2_measure;
  logic [STAMP_BITS-1:0] t2_stamp;
  logic [2:0][23:0]      t2_outer;
  logic [2:0][11:0]      t2_cross;
  logic [25:0]           t2_threshold;
  logic                  t2_saturate;
  logic [ADDR_BITS-1:0]  t2_skip;
  logic [BANKS-1:0]      t2_skip_bank;
  logic                  t2_leaf;
  logic                  t2_skip_end;
  logic                  t2_skip_hit;
  logic                  t2_descend_end;
  logic                  t2_successor_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t2_valid <= 1'b0;
      t2_slot <= '0;
      t2_address <= '0;
      t2_successor <= '0;
      t2_successor_bank <= '0;
      t2_measure <= 1'b0;
      t2_stamp <= '0;
      t2_outer <= '0;
      t2_cross <= '0;
      t2_threshold <= '0;
      t2_saturate <= 1'b0;
      t2_skip <= '0;
      t2_skip_bank <= '0;
      t2_leaf <= 1'b0;
      t2_skip_end <= 1'b0;
      t2_skip_hit <= 1'b0;
      t2_descend_end <= 1'b0;
      t2_successor_ok <= 1'b0;
    end else begin
      t2_valid <= t1_valid;
      t2_slot <= t1_slot;
      t2_address <= t1_address;
      t2_successor <= successor[ADDR_BITS-1:0];
      t2_measure <= t1_measure;
      t2_stamp <= t1_stamp;
      t2_outer <= square_outer;
      t2_cross <= square_cross;
      t2_threshold <= threshold;
      t2_saturate <= saturate;
      t2_skip <= t1_skip;
      t2_leaf <= t1_leaf;
      t2_skip_end <= skip_end_next;
      t2_skip_hit <= skip_hit_next;
      t2_descend_end <= descend_end_next;
      t2_successor_ok <= successor_ok;
      for (int b = 0; b < BANKS; b++) begin
        t2_successor_bank[b] <= successor[1:0] == 2'(b);
        t2_skip_bank[b] <= t1_skip[1:0] == 2'(b);
      end
    end
  end

  // T3: SUM AND COMPARE
  // The sum of squares is below 2^26, so the sign of threshold - sum decides. The six terms are
  // subtracted as inverted operands plus 6, reduced by carry-save adders to two before one carry chain.
  logic [7:0][26:0] term;
  logic [26:0]      level1_sum [2];
  logic [26:0]      level1_carry [2];
  logic [26:0]      level2_sum [2];
  logic [26:0]      level2_carry [2];
  logic [26:0]      level3_sum;
  logic [26:0]      level3_carry;
  logic [26:0]      level4_sum;
  logic [26:0]      level4_carry;
  logic [35:0]      margin;
  logic             accept;

  function automatic logic [53:0] compress(input logic [26:0] a, input logic [26:0] b, input logic [26:0] c);
    logic [26:0] carry;

    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {a ^ b ^ c, carry};
  endfunction

  always_comb begin
    term[0] = {1'b0, t2_threshold};
    for (int axis = 0; axis < 3; axis++) begin
      term[1 + axis] = ~27'(t2_outer[axis]);
      term[4 + axis] = ~{8'd0, t2_cross[axis], 7'd0};
    end
    term[7] = 27'd6;
    {level1_sum[0], level1_carry[0]} = compress(term[0], term[1], term[2]);
    {level1_sum[1], level1_carry[1]} = compress(term[3], term[4], term[5]);
    {level2_sum[0], level2_carry[0]} = compress(level1_sum[0], level1_carry[0], level1_sum[1]);
    {level2_sum[1], level2_carry[1]} = compress(level1_carry[1], term[6], term[7]);
    {level3_sum, level3_carry} = compress(level2_sum[0], level2_carry[0], level2_sum[1]);
    {level4_sum, level4_carry} = compress(level3_sum, level3_carry, level2_carry[1]);
    margin = prefix_add({8'd0, level4_sum}, {8'd0, level4_carry}, 1'b0);
  end

  assign accept = margin[26] && !t2_saturate;
  assign take_skip = t2_leaf || accept;

  assign decide = t2_valid;
  assign decide_slot = t2_slot;
  assign decide_address = t2_address;
  assign decide_measure = t2_measure;
  assign decide_stamp = t2_stamp;
  assign entry_valid = take_skip;
  assign entry_opened = t2_leaf && !accept;
  assign skip_address = t2_skip;
  assign successor_address = t2_successor;
  assign skip_bank = t2_skip_bank;
  assign successor_bank = t2_successor_bank;
  assign skip_end = t2_skip_end;
  assign skip_hit = t2_skip_hit;
  assign descend_end = t2_descend_end;
  assign prefetch_ok = t2_successor_ok;

endmodule
