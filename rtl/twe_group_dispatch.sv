// Hands each group to an enabled lane with a free walk slot, in rotation.
module twe_group_dispatch #(
  parameter int LANES = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             group_valid,
  input  logic [11:0]      group_tag,
  input  logic [191:0]     group_box,
  output logic             group_ready,
  input  logic [LANES-1:0] lane_enable,
  input  logic [LANES-1:0] lane_free,
  output logic [LANES-1:0] start_valid,
  output logic [11:0]      start_tag,
  output logic [191:0]     start_box
);

  // CHOICE
  // Groups reach the dispatch at least 13 cycles apart, one FIFO entry per
  // beat, so a lane's free flag has that long to count a start.
  logic [LANES-1:0] eligible;
  logic [LANES-1:0] last;                  // lane of the previous start
  logic [LANES-1:0] chosen;

  assign eligible = lane_enable & lane_free;
  assign group_ready = |eligible;

  // first eligible lane above the last one, wrapping round
  logic [2*LANES-1:0] above_last;
  logic [2*LANES-1:0] first;

  assign above_last = {eligible, eligible} & ~((2*LANES)'({last, 1'b0}) - (2*LANES)'(1));
  assign first = above_last & -above_last;
  assign chosen = first[LANES-1:0] | first[2*LANES-1:LANES];

  // START
  // Tag and box come straight from the decoder's packet registers. They hold
  // in the cycle after the hand-off, because the decoder reads its next entry
  // in that cycle at the earliest.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= LANES'(1) << (LANES - 1);
      start_valid <= '0;
    end else if (group_valid && group_ready) begin
      last <= chosen;
      start_valid <= chosen;
    end else begin
      start_valid <= '0;
    end
  end

  assign start_tag = group_tag;
  assign start_box = group_box;

endmodule
