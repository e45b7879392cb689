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
  output logic [ADDR_BITS-1:0]  next_address,
  output logic                  walk_end,
  output logic                  next_hit,       // next address is address + 1
  output logic                  prefetch_ok     // address + 2 lies inside the tree
);

  // T1: CLAMPED DISTANCE PER AXIS
  logic [2:0][31:0] distance;
  logic [31:0]      distance_any;
  logic [4:0]       shift;

  // The bit length of max(a, b) equals that of a | b, so the common shift does not wait for the
  // compare that picks between the two differences of an inverted box.
  always_comb begin
    distance_any = '0;
    for (int axis = 0; axis < 3; axis++) begin
      logic [31:0] center;
      logic [31:0] low;
      logic [31:0] high;
      logic [32:0] below;
      logic [32:0] above;
      logic [34:0] balance;
      logic [31:0] below_clamped;
      logic [31:0] above_clamped;

      center = node[NODE_X_LSB + 32*axis +: 32];
      low = box[BOX_MIN_X_LSB + 32*axis +: 32];
      high = box[BOX_MAX_X_LSB + 32*axis +: 32];
      below = {1'b0, low} - {1'b0, center};
      above = {1'b0, center} - {1'b0, high};
      below_clamped = below[32] ? 32'd0 : below[31:0];
      above_clamped = above[32] ? 32'd0 : above[31:0];

      // below >= above exactly when min + max >= 2c
      balance = {3'b000, low} + {3'b000, high} - {2'b00, center, 1'b0};
      distance[axis] = balance[34] ? above_clamped : below_clamped;
      distance_any |= below_clamped | above_clamped;
    end
  end

  // the shift of the highest set bit of distance_any[31:12], by a tree of pairs, 0 when all are zero
  always_comb begin
    logic [31:0]      present;
    logic [31:0][4:0] position;

    for (int i = 0; i < 32; i++) begin
      present[i] = (i < 20) ? distance_any[12 + i] : 1'b0;
      position[i] = 5'(i + 1);
    end
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 16; i++) begin
        if (i < (16 >> level)) begin
          position[i] = present[2*i + 1] ? position[2*i + 1] : position[2*i];
          present[i] = present[2*i + 1] || present[2*i];
        end
      end
    end
    shift = present[0] ? position[0] : 5'd0;
  end

  logic                  t1_valid;
  logic [SLOT_BITS-1:0]  t1_slot;
  logic [ADDR_BITS-1:0]  t1_address;
  logic                  t1_measure;
  logic [STAMP_BITS-1:0] t1_stamp;
  logic [2:0][31:0]      t1_distance;
  logic [4:0]            t1_shift;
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

      scaled = 12'(t1_distance[axis] >> t1_shift);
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
  logic        skip_end;
  logic        skip_hit;
  logic        descend_end;
  logic        successor_ok;

  assign successor = {1'b0, t1_address} + 12'd1;
  assign skip_end = ({1'b0, t1_skip} <= {1'b0, t1_address}) || ({1'b0, t1_skip} >= node_count);
  assign skip_hit = {1'b0, t1_skip} == successor;
  assign descend_end = successor >= node_count;
  assign successor_ok = (successor + 12'd1) < node_count;

  logic                  t2_valid;
  logic [SLOT_BITS-1:0]  t2_slot;
  logic [ADDR_BITS-1:0]  t2_address;
  logic [ADDR_BITS-1:0]  t2_successor;
  logic                  t2_measure;
  logic [STAMP_BITS-1:0] t2_stamp;
  logic [2:0][23:0]      t2_outer;
  logic [2:0][11:0]      t2_cross;
  logic [25:0]           t2_threshold;
  logic                  t2_saturate;
  logic [ADDR_BITS-1:0]  t2_skip;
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
      t2_measure <= 1'b0;
      t2_stamp <= '0;
      t2_outer <= '0;
      t2_cross <= '0;
      t2_threshold <= '0;
      t2_saturate <= 1'b0;
      t2_skip <= '0;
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
      t2_skip_end <= skip_end;
      t2_skip_hit <= skip_hit;
      t2_descend_end <= descend_end;
      t2_successor_ok <= successor_ok;
    end
  end

  // T3: SUM AND COMPARE
  // The sum of squares is below 2^26, so the sign of threshold - sum decides.
  logic [26:0] margin;
  logic        accept;
  logic        take_skip;

  assign margin = {1'b0, t2_threshold}
                - 27'(t2_outer[0]) - 27'(t2_outer[1]) - 27'(t2_outer[2])
                - {8'd0, t2_cross[0], 7'd0} - {8'd0, t2_cross[1], 7'd0} - {8'd0, t2_cross[2], 7'd0};
  assign accept = margin[26] && !t2_saturate;
  assign take_skip = t2_leaf || accept;

  assign decide = t2_valid;
  assign decide_slot = t2_slot;
  assign decide_address = t2_address;
  assign decide_measure = t2_measure;
  assign decide_stamp = t2_stamp;
  assign entry_valid = take_skip;
  assign entry_opened = t2_leaf && !accept;
  assign next_address = take_skip ? t2_skip : t2_successor;
  assign walk_end = take_skip ? t2_skip_end : t2_descend_end;
  assign next_hit = take_skip ? t2_skip_hit : 1'b1;
  assign prefetch_ok = t2_successor_ok;

endmodule
