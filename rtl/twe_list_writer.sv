// List writer: packs one lane's walk results into list frames for the list buffer.
module twe_list_writer
  import twe_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  start_event,
  input  logic [SLOT_BITS-1:0]  start_slot,
  input  logic [TAG_BITS-1:0]   start_event_tag,
  input  logic                  result_valid,
  input  logic [SLOT_BITS-1:0]  result_slot,
  input  logic                  result_entry_valid,
  input  logic [ENTRY_BITS-1:0] result_entry,
  input  logic                  result_end,
  output logic                  writer_ready,
  output logic                  frame_valid,
  output logic [127:0]          frame_data,
  input  logic                  frame_ready
);

  localparam int FIELDS = 10;                      // 12-bit fields in a frame

  // Every result can seal at most one queue entry, and the lane can still
  // deliver 4 results after ready falls. Ready is therefore held only while
  // at most QUEUE_DEPTH - 5 entries are taken, counting the one in the copy
  // stage, so one frame can wait without stalling the lane.
  localparam int QUEUE_DEPTH = 6;
  localparam int READY_LIMIT = QUEUE_DEPTH - 5;

  typedef logic [FIELDS-1:0][ENTRY_BITS-1:0]   payload_t;
  typedef logic [FIELDS-2:0][ENTRY_BITS-1:0]   stored_t;

  // PARTIAL FRAMES
  // A walk that has not sent START keeps its tag in field 0 and its entries
  // from field 1. After START, entries fill fields 0 to 9. Field 9 is only
  // ever filled by the entry that completes a frame, so it is not stored but
  // taken from the seal register.
  logic [SLOTS-1:0][3:0] position;                 // next field to fill
  logic [SLOTS-1:0]      started;                  // START already sealed
  stored_t               partial [SLOTS];

  // RESULT DECODE
  logic [3:0]      result_position;
  logic            result_started;
  logic            entry_write;
  logic            frame_full;
  logic            frame_seal;
  logic [1:0]      seal_kind_now;
  logic [3:0]      seal_position_now;

  assign result_position = position[result_slot];
  assign result_started = started[result_slot];
  assign entry_write = result_valid & result_entry_valid;
  assign frame_full = entry_write & (result_position == 4'd9);
  assign frame_seal = frame_full | (result_valid & result_end);

  always_comb begin
    if (frame_full) begin
      seal_kind_now = result_started ? KIND_BODY[1:0] : KIND_START[1:0];
      seal_position_now = 4'd10;
    end else begin
      seal_kind_now = result_started ? KIND_END[1:0] : KIND_START_END[1:0];
      seal_position_now = result_position + 4'(entry_write);
    end
  end

  // SLOT STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      started <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (start_event && start_slot == 3'(s)) begin
          position[s] <= 4'd1;
          started[s] <= 1'b0;
        end else if (entry_write && result_slot == 3'(s)) begin
          if (frame_full) begin
            position[s] <= 4'd0;
            started[s] <= 1'b1;
          end else begin
            position[s] <= result_position + 4'd1;
          end
        end
      end
    end
  end

  // FIELD STORAGE
  // Each field of each slot has its own clock gate, so the storage needs no
  // load multiplexers.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic take_tag;
    logic take_entry;

    assign take_tag = start_event && (start_slot == 3'(s));
    assign take_entry = entry_write && (result_slot == 3'(s));

    for (genvar k = 0; k < FIELDS - 1; k++) begin : g_field
      logic                  field_enable;
      logic                  field_clk;
      logic [ENTRY_BITS-1:0] field_data;
      logic [ENTRY_BITS-1:0] field_value;

      if (k == 0) begin : g_tag
        assign field_enable = take_tag | (take_entry && result_position == 4'd0);
        assign field_data = take_tag ? start_event_tag : result_entry;
      end else begin : g_entry
        assign field_enable = take_entry && (result_position == 4'(k));
        assign field_data = result_entry;
      end

      twe_clock_gate field_gate (
        .clk         (clk),
        .enable      (field_enable),
        .test_enable (test_enable),
        .gclk        (field_clk)
      );

      always_ff @(posedge field_clk or negedge rst_n) begin
        if (!rst_n) begin
          field_value <= '0;
        end else begin
          field_value <= field_data;
        end
      end

      assign partial[s][k] = field_value;
    end
  end

  // SEAL REGISTER
  // The sealed frame is copied to the queue one cycle later, from the field
  // registers. A later entry of the same walk can only overwrite a field at
  // the end of the copy cycle, so the copy is always whole.
  logic                 seal_valid;
  logic [SLOT_BITS-1:0] seal_slot;
  logic [1:0]           seal_kind;
  logic [3:0]           seal_position;
  logic                 seal_trailer;              // an empty END follows
  logic [ENTRY_BITS-1:0] seal_entry;               // field 9 of a full frame

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seal_valid <= 1'b0;
      seal_slot <= '0;
      seal_kind <= '0;
      seal_position <= '0;
      seal_trailer <= 1'b0;
      seal_entry <= '0;
    end else begin
      seal_valid <= frame_seal;
      seal_slot <= result_slot;
      seal_kind <= seal_kind_now;
      seal_position <= seal_position_now;
      seal_trailer <= frame_full & result_end;
      seal_entry <= result_entry;
    end
  end

  // FRAME FORMAT
  // END and START_END carry their entry count, and their entries move up by
  // one field to make room for it. Fields past the last entry are zero.
  stored_t               sealed;
  stored_t               masked;
  payload_t              formatted;
  logic [ENTRY_BITS-1:0] count_field;

  assign sealed = partial[seal_slot];

  always_comb begin
    for (int k = 0; k < FIELDS - 1; k++) begin
      masked[k] = (4'(k) < seal_position) ? sealed[k] : '0;
    end
  end

  assign count_field = (seal_kind == KIND_END[1:0]) ? ENTRY_BITS'(seal_position) : ENTRY_BITS'(seal_position - 4'd1);

  always_comb begin
    formatted = {seal_entry, masked};
    if (seal_kind == KIND_END[1:0]) begin
      formatted[0] = count_field;
      for (int k = 1; k < FIELDS; k++) begin
        formatted[k] = masked[k - 1];
      end
    end else if (seal_kind == KIND_START_END[1:0]) begin
      formatted[1] = count_field;
      for (int k = 2; k < FIELDS; k++) begin
        formatted[k] = masked[k - 1];
      end
    end
  end

  // FRAME QUEUE
  payload_t             queue_payload [QUEUE_DEPTH];
  logic [1:0]           queue_kind [QUEUE_DEPTH];
  logic [SLOT_BITS-1:0] queue_slot [QUEUE_DEPTH];
  logic                 queue_trailer [QUEUE_DEPTH];
  logic [2:0]           write_pointer;
  logic [2:0]           read_pointer;
  logic [2:0]           queue_count;
  logic                 trailer_active;            // head has gone, its empty END is next
  logic                 frame_taken;
  logic                 queue_pop;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic                 entry_enable;
    logic                 entry_clk;
    payload_t             entry_payload;
    logic [1:0]           entry_kind;
    logic [SLOT_BITS-1:0] entry_slot;
    logic                 entry_trailer;

    assign entry_enable = seal_valid && (write_pointer == 3'(i));

    twe_clock_gate entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_payload <= '0;
        entry_kind <= '0;
        entry_slot <= '0;
        entry_trailer <= 1'b0;
      end else begin
        entry_payload <= formatted;
        entry_kind <= seal_kind;
        entry_slot <= seal_slot;
        entry_trailer <= seal_trailer;
      end
    end

    assign queue_payload[i] = entry_payload;
    assign queue_kind[i] = entry_kind;
    assign queue_slot[i] = entry_slot;
    assign queue_trailer[i] = entry_trailer;
  end

  assign frame_valid = (queue_count != '0);
  assign frame_taken = frame_valid & frame_ready;
  assign queue_pop = frame_taken & (trailer_active | ~queue_trailer[read_pointer]);

  always_comb begin
    frame_data = '0;
    frame_data[4:0] = {2'(LANE), queue_slot[read_pointer]};
    if (trailer_active) begin
      frame_data[7:5] = KIND_END;
    end else begin
      frame_data[7:5] = {1'b0, queue_kind[read_pointer]};
      frame_data[127:8] = queue_payload[read_pointer];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      trailer_active <= 1'b0;
    end else begin
      if (seal_valid) begin
        write_pointer <= (write_pointer == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (queue_pop) begin
        read_pointer <= (read_pointer == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      queue_count <= queue_count + 3'(seal_valid) - 3'(queue_pop);
      if (frame_taken) begin
        trailer_active <= ~queue_pop;
      end
    end
  end

  // READY
  logic [3:0] taken_next;

  assign taken_next = 4'(queue_count) + 4'(seal_valid) - 4'(queue_pop) + 4'(frame_seal);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_ready <= 1'b0;
    end else begin
      writer_ready <= (taken_next <= 4'(READY_LIMIT));
    end
  end

endmodule
