// Walk lane with six walk slots, a request pool, node buffers and the opening test.
module twe_lane
  import twe_pkg::*;
#(
  parameter int LANE = 0,
  parameter int LANE_BITS = 1
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_enable,
  input  logic                             start_valid,
  input  logic [TAG_BITS-1:0]              start_tag,
  input  logic [BOX_BITS-1:0]              start_box,
  output logic                             free,
  output logic                             idle,
  output logic                             busy,
  input  logic [11:0]                      node_count,
  input  logic                             prefetch_enable,
  output logic [BANKS-1:0]                 request_valid,
  output logic [BANKS-1:0]                 request_demand,
  output logic [BANKS-1:0][ROW_BITS-1:0]   request_row,
  input  logic [BANKS-1:0]                 grant,
  input  logic [STAMP_BITS-1:0]            stamp_now,
  input  logic [BANKS-1:0]                 return_valid,
  input  logic [BANKS-1:0][LANE_BITS-1:0] return_lane,
  input  logic [BANKS-1:0][STAMP_BITS-1:0] return_stamp,
  input  logic [BANKS-1:0][NODE_BITS-1:0]  return_data,
  output logic                             start_event,
  output logic [SLOT_BITS-1:0]             start_slot,
  output logic [TAG_BITS-1:0]              start_event_tag,
  output logic                             result_valid,
  output logic [SLOT_BITS-1:0]             result_slot,
  output logic                             result_entry_valid,
  output logic [ENTRY_BITS-1:0]            result_entry,
  output logic                             result_end,
  input  logic                             writer_ready,
  output logic                             test_done,
  output logic                             walk_done,
  output logic                             latency_valid,
  output logic [1:0]                       latency_bank,
  output logic [3:0]                       latency_cycles,
  output logic                             loop_valid,
  output logic [3:0]                       loop_cycles
);

  // slot phases
  localparam logic [1:0] PHASE_FREE  = 2'd0;
  localparam logic [1:0] PHASE_WAIT  = 2'd1;   // current node requested or in flight
  localparam logic [1:0] PHASE_READY = 2'd2;   // current node in the node buffer
  localparam logic [1:0] PHASE_TEST  = 2'd3;   // current node in T1 to T3

  // prefetch of current + 1
  localparam logic [2:0] FETCH_NONE   = 3'd0;
  localparam logic [2:0] FETCH_POOL   = 3'd1;
  localparam logic [2:0] FETCH_HELD   = 3'd2;  // in a request register
  localparam logic [2:0] FETCH_FLIGHT = 3'd3;
  localparam logic [2:0] FETCH_BUFFER = 3'd4;

  function automatic logic [SLOTS-1:0] rotate_pick(input logic [SLOTS-1:0] request,
                                                   input logic [SLOT_BITS-1:0] first);
    logic [SLOTS-1:0] chosen;
    chosen = '0;
    for (int start = 0; start < SLOTS; start++) begin
      if (first == SLOT_BITS'(start)) begin
        for (int i = SLOTS - 1; i >= 0; i--) begin
          if (request[(start + i) % SLOTS]) begin
            chosen = '0;
            chosen[(start + i) % SLOTS] = 1'b1;
          end
        end
      end
    end
    return chosen;
  endfunction

  function automatic logic [SLOT_BITS-1:0] encode(input logic [SLOTS-1:0] one_hot);
    logic [SLOT_BITS-1:0] index;
    index = '0;
    for (int s = 0; s < SLOTS; s++) begin
      index |= one_hot[s] ? SLOT_BITS'(s) : '0;
    end
    return index;
  endfunction

  // SLOT STATE
  logic [SLOTS-1:0][1:0]           phase;
  logic [SLOTS-1:0]                generation;
  logic [SLOTS-1:0][ADDR_BITS-1:0] current;
  logic [SLOTS-1:0]                demand_pending;   // demand for current waits in the pool
  logic [SLOTS-1:0]                await_prefetch;   // current comes back as a prefetch
  logic [SLOTS-1:0][2:0]           fetch;
  logic [BOX_BITS-1:0]             box [SLOTS];
  logic [NODE_BITS-1:0]            buffer [SLOTS];


  logic [SLOT_BITS-1:0] turn;
  logic [SLOTS-1:0]     slot_free;
  logic [SLOTS-1:0]     start_take;
  logic [SLOTS-1:0]     buffer_write;

  // T3 decision from the opening test
  logic                  decide;
  logic [SLOT_BITS-1:0]  decide_slot;
  logic [ADDR_BITS-1:0]  decide_address;
  logic                  decide_measure;
  logic [STAMP_BITS-1:0] decide_stamp;
  logic                  entry_valid;
  logic                  entry_opened;
  logic                  walk_end;
  logic                  prefetch_ok;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_free[s] = phase[s] == PHASE_FREE;
    end
  end

  // START
  // The dispatcher registers its start, so free already counts the start on the way.
  logic [SLOTS-1:0] first_free;
  logic             several_free;

  always_comb begin
    first_free = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_free[s]) begin
        first_free = '0;
        first_free[s] = 1'b1;
      end
    end
  end

  assign several_free = |(slot_free & ~first_free);
  assign start_take = start_valid ? first_free : '0;
  assign free = several_free || (|slot_free && !start_valid);
  assign busy = ~&slot_free;

  // BOX AND NODE BUFFER PER SLOT
  logic [NODE_BITS-1:0] e4_data;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                 box_clock;
    logic                 buffer_clock;
    logic [BOX_BITS-1:0]  box_word;
    logic [NODE_BITS-1:0] buffer_word;

    twe_clock_gate u_box_gate (
      .clk         (clk),
      .enable      (start_take[s]),
      .test_enable (test_enable),
      .gclk        (box_clock)
    );

    always_ff @(posedge box_clock or negedge rst_n) begin
      if (!rst_n) begin
        box_word <= '0;
      end else begin
        box_word <= start_box;
      end
    end

    twe_clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (buffer_write[s]),
      .test_enable (test_enable),
      .gclk        (buffer_clock)
    );

    always_ff @(posedge buffer_clock or negedge rst_n) begin
      if (!rst_n) begin
        buffer_word <= '0;
      end else begin
        buffer_word <= e4_data;
      end
    end

    assign box[s] = box_word;
    assign buffer[s] = buffer_word;
  end

  // GRANT PIPELINE
  // A grant gives its data four edges later, so the lane follows its own grants and knows the
  // slot, generation and bank of a return a cycle before the data. The bank returns only its
  // valid bit, lane number, stamp and data.
  localparam int RETURN_COPIES = 8;    // each copy selects 16 data bits

  logic [BANKS-1:0][SLOT_BITS-1:0] request_slot;
  logic [BANKS-1:0]                request_generation;
  logic [BANKS-1:0]     taken;
  logic                 granted;
  logic [BANKS-1:0]     granted_bank;
  logic [SLOTS-1:0]     granted_slot;
  logic                 granted_generation;
  logic                 granted_demand;

  assign taken = grant & request_valid;

  always_comb begin
    granted = |taken;
    granted_bank = taken;
    granted_slot = '0;
    granted_generation = 1'b0;
    granted_demand = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        granted_slot[s] |= taken[b] && request_slot[b] == SLOT_BITS'(s);
      end
      granted_generation |= taken[b] && request_generation[b];
      granted_demand |= taken[b] && request_demand[b];
    end
  end

  logic [1:0]                    flight_valid;
  logic [1:0][BANKS-1:0]         flight_bank;
  logic [1:0][SLOTS-1:0]         flight_slot;
  logic [1:0]                    flight_generation;
  logic [1:0]                    flight_demand;
  logic                          arrival;          // data for this lane at the next edge
  logic [BANKS-1:0]              arrival_bank;
  logic [SLOTS-1:0]              arrival_slot;
  logic                          arrival_generation;
  logic                          arrival_demand;
  logic [RETURN_COPIES-1:0][BANKS-1:0] return_pick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= '0;
      flight_bank <= '0;
      flight_slot <= '0;
      flight_generation <= '0;
      flight_demand <= '0;
      arrival <= 1'b0;
      arrival_bank <= '0;
      arrival_slot <= '0;
      arrival_generation <= 1'b0;
      arrival_demand <= 1'b0;
    end else begin
      flight_valid <= {flight_valid[0], granted};
      flight_bank <= {flight_bank[0], granted_bank};
      flight_slot <= {flight_slot[0], granted_slot};
      flight_generation <= {flight_generation[0], granted_generation};
      flight_demand <= {flight_demand[0], granted_demand};
      arrival <= flight_valid[1];
      arrival_bank <= flight_bank[1];
      arrival_slot <= flight_slot[1];
      arrival_generation <= flight_generation[1];
      arrival_demand <= flight_demand[1];
    end
  end

  // The copies must stay apart, so each is kept from merging.
  for (genvar c = 0; c < RETURN_COPIES; c++) begin : g_return_pick
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        return_pick[c] <= '0;
      end else begin
        return_pick[c] <= flight_valid[1] ? flight_bank[1] : '0;
      end
    end
  end

  // E3 RETURN SELECT
  logic [NODE_BITS-1:0]  arrival_data;
  logic [STAMP_BITS-1:0] arrival_stamp;
  logic [1:0]            arrival_bank_index;

  always_comb begin
    arrival_data = '0;
    arrival_stamp = '0;
    arrival_bank_index = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < NODE_BITS; i++) begin
        arrival_data[i] |= return_pick[i / (NODE_BITS / RETURN_COPIES)][b] && return_data[b][i];
      end
      arrival_stamp |= return_pick[0][b] ? return_stamp[b] : '0;
      arrival_bank_index |= arrival_bank[b] ? 2'(b) : 2'd0;
    end
  end

  // A return is classified one cycle ahead, so the T1 operand select comes straight from a register.
  logic arrival_current;

  // E4 LANE DATA REGISTER
  logic                  e4_valid;
  logic [1:0]            e4_bank;
  logic [SLOTS-1:0]      e4_slot;
  logic                  e4_generation;
  logic                  e4_demand;
  logic                  e4_current;
  logic [STAMP_BITS-1:0] e4_stamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e4_valid <= 1'b0;
      e4_bank <= '0;
      e4_slot <= '0;
      e4_generation <= 1'b0;
      e4_demand <= 1'b0;
      e4_current <= 1'b0;
      e4_stamp <= '0;
      e4_data <= '0;
    end else begin
      e4_valid <= arrival;
      e4_bank <= arrival_bank_index;
      e4_slot <= arrival_slot;
      e4_generation <= arrival_generation;
      e4_demand <= arrival_demand;
      e4_current <= arrival_current;
      e4_stamp <= arrival_stamp;
      e4_data <= arrival_data;
    end
  end

  // returns for this lane, counted for idle
  logic [BANKS-1:0] returning;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      returning[b] = return_valid[b] && return_lane[b] == LANE_BITS'(LANE);
    end
  end

  // returns outstanding, dropped ones included, for idle
  logic [2:0] outstanding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 3'(granted) - 3'(|returning);
    end
  end

  assign idle = &slot_free && !(|request_valid) && outstanding == '0 && !e4_valid && !start_valid;

  // PREFETCH RETURNS
  // A prefetch that is not the current node goes to the node buffer, unless the buffer holds the current node.
  logic e4_prefetch;
  logic e4_conflict;

  always_comb begin
    e4_prefetch = 1'b0;
    e4_conflict = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (e4_valid && !e4_current && !e4_demand && e4_slot[s] && !slot_free[s]
          && generation[s] == e4_generation && fetch[s] == FETCH_FLIGHT) begin
        e4_conflict = phase[s] == PHASE_READY;
        e4_prefetch = phase[s] != PHASE_READY;
      end
    end
  end

  // T1 ENTRY
  // A return that its slot waits for goes first, then a buffered node, rotating. The selects are
  // registered one-hot copies, each driving 16 bits, so the operands reach T1 through one AND-OR.
  localparam int BOX_COPIES  = 12;
  localparam int NODE_COPIES = 8;

  logic [SLOTS-1:0]                    ready_pick;
  logic [SLOTS-1:0]                    ready_pick_next;
  logic [SLOTS-1:0]                    test_pick;      // slot in T1 next
  logic [SLOTS-1:0]                    test_pick_next;
  logic [BOX_COPIES-1:0][SLOTS-1:0]    box_pick;
  logic [NODE_COPIES-1:0][SLOTS:0]     node_pick;      // bit SLOTS takes the lane data register
  logic                                enter_return;
  logic                                enter_buffer;
  logic                                enter;
  logic [NODE_BITS-1:0]                test_node;
  logic [BOX_BITS-1:0]                 test_box;
  logic [SLOT_BITS-1:0]                test_slot;
  logic [ADDR_BITS-1:0]                test_address;

  assign enter_return = writer_ready && e4_current;
  assign enter_buffer = writer_ready && |ready_pick;
  assign enter = enter_return || enter_buffer;

  for (genvar c = 0; c < BOX_COPIES; c++) begin : g_box_pick
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        box_pick[c] <= '0;
      end else begin
        box_pick[c] <= test_pick_next;
      end
    end
  end

  for (genvar c = 0; c < NODE_COPIES; c++) begin : g_node_pick
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        node_pick[c] <= '0;
      end else begin
        node_pick[c] <= {arrival_current, ready_pick_next};
      end
    end
  end

  always_comb begin
    test_node = '0;
    test_box = '0;
    test_address = '0;
    for (int i = 0; i < NODE_BITS; i++) begin
      test_node[i] = node_pick[i / (NODE_BITS / NODE_COPIES)][SLOTS] && e4_data[i];
    end
    for (int s = 0; s < SLOTS; s++) begin
      for (int i = 0; i < NODE_BITS; i++) begin
        test_node[i] |= node_pick[i / (NODE_BITS / NODE_COPIES)][s] && buffer[s][i];
      end
      for (int i = 0; i < BOX_BITS; i++) begin
        test_box[i] |= box_pick[i / (BOX_BITS / BOX_COPIES)][s] && box[s][i];
      end
      test_address |= test_pick[s] ? current[s] : '0;
    end
  end

  assign test_slot = encode(test_pick);

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      buffer_write[s] = e4_slot[s] && ((e4_current && !enter_return) || e4_prefetch);
    end
  end

  // OPENING TEST
  logic                 take_skip;
  logic [ADDR_BITS-1:0] skip_address;
  logic [ADDR_BITS-1:0] successor_address;
  logic [BANKS-1:0]     skip_bank;
  logic [BANKS-1:0]     successor_bank;
  logic                 skip_end;
  logic                 skip_hit;
  logic                 descend_end;

  twe_open_test u_test (
    .clk               (clk),
    .rst_n             (rst_n),
    .node_count        (node_count),
    .enter             (enter),
    .node              (test_node),
    .box               (test_box),
    .address           (test_address),
    .slot              (test_slot),
    .measure           (enter_return && e4_demand),
    .stamp             (e4_stamp),
    .decide            (decide),
    .decide_slot       (decide_slot),
    .decide_address    (decide_address),
    .decide_measure    (decide_measure),
    .decide_stamp      (decide_stamp),
    .entry_valid       (entry_valid),
    .entry_opened      (entry_opened),
    .take_skip         (take_skip),
    .skip_address      (skip_address),
    .successor_address (successor_address),
    .skip_bank         (skip_bank),
    .successor_bank    (successor_bank),
    .skip_end          (skip_end),
    .skip_hit          (skip_hit),
    .descend_end       (descend_end),
    .prefetch_ok       (prefetch_ok)
  );

  // walk end for the outputs
  assign walk_end = take_skip ? skip_end : descend_end;

  // GRANTS
  logic [SLOTS-1:0] demand_granted;
  logic [SLOTS-1:0] prefetch_granted;
  logic [SLOTS-1:0] granted_next_ok;
  logic [BANKS-1:0] request_next_ok;

  always_comb begin
    demand_granted = '0;
    prefetch_granted = '0;
    granted_next_ok = '0;
    for (int b = 0; b < BANKS; b++) begin
      request_next_ok[b] = ({1'b0, request_row[b], 2'(b)} + 12'd1) < node_count;
      for (int s = 0; s < SLOTS; s++) begin
        if (taken[b] && request_slot[b] == SLOT_BITS'(s)) begin
          demand_granted[s] |= request_demand[b];
          prefetch_granted[s] |= !request_demand[b];
          granted_next_ok[s] |= request_next_ok[b];
        end
      end
    end
  end

  // T3 DECISION
  logic [2:0] decide_fetch;
  logic       decide_generation;
  logic       held_taken;
  logic [2:0] renewed_fetch;

  always_comb begin
    decide_fetch = FETCH_NONE;
    decide_generation = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (decide_slot == SLOT_BITS'(s)) begin
        decide_fetch = fetch[s];
        decide_generation = generation[s];
      end
    end
  end

  assign held_taken = |(taken & successor_bank);
  assign renewed_fetch = (prefetch_enable && prefetch_ok) ? FETCH_POOL : FETCH_NONE;

  // T3 OUTCOMES
  // The pool and the slot update are built once for a skip (k = 1) and once for a step to n + 1
  // (k = 0), so the accept bit of T3 only selects between two sets of next values at the registers.
  typedef struct packed {
    logic [SLOTS-1:0][1:0]           phase;
    logic [SLOTS-1:0]                generation;
    logic [SLOTS-1:0][ADDR_BITS-1:0] current;
    logic [SLOTS-1:0]                demand_pending;
    logic [SLOTS-1:0]                await_prefetch;
    logic [SLOTS-1:0][2:0]           fetch;
    logic [BANKS-1:0]                request_valid;
    logic [BANKS-1:0]                request_demand;
    logic [BANKS-1:0][ROW_BITS-1:0]  request_row;
    logic [BANKS-1:0][SLOT_BITS-1:0] request_slot;
    logic [BANKS-1:0]                request_generation;
  } outcome_t;

  outcome_t [1:0] outcome;
  outcome_t       chosen_outcome;

  for (genvar k = 0; k < 2; k++) begin : g_outcome
    logic [SLOTS-1:0][1:0]           phase_next;
    logic [SLOTS-1:0]                generation_next;
    logic [SLOTS-1:0][ADDR_BITS-1:0] current_next;
    logic [SLOTS-1:0]                demand_pending_next;
    logic [SLOTS-1:0]                await_prefetch_next;
    logic [SLOTS-1:0][2:0]           fetch_next;
    logic [BANKS-1:0]                request_valid_next;
    logic [BANKS-1:0]                request_demand_next;
    logic [BANKS-1:0][ROW_BITS-1:0]  request_row_next;
    logic [BANKS-1:0][SLOT_BITS-1:0] request_slot_next;
    logic [BANKS-1:0]                request_generation_next;
    logic [ADDR_BITS-1:0]            step_address;
    logic [BANKS-1:0]                step_bank;
    logic                            step_end;
    logic                            step_hit;
    logic                            upgrade;
    logic                            data_ready;
    logic                            covered;
    logic                            cancel;
    logic                            t3_request;
    logic                            t3_generation;

    assign step_address = (k == 1) ? skip_address : successor_address;
    assign step_bank = (k == 1) ? skip_bank : successor_bank;
    assign step_end = (k == 1) ? skip_end : descend_end;
    assign step_hit = (k == 1) ? skip_hit : 1'b1;

    assign data_ready = step_hit && (decide_fetch == FETCH_BUFFER || (e4_prefetch && e4_slot[decide_slot]));
    // A descent onto a prefetch that waits in its register turns that request into a demand in place,
    // so a grant in this cycle only selects between the two outcomes at the end.
    assign covered = step_hit && (decide_fetch == FETCH_BUFFER || decide_fetch == FETCH_FLIGHT);
    assign upgrade = decide && !step_end && step_hit && decide_fetch == FETCH_HELD;
    assign cancel = decide && (step_end || !step_hit);
    assign t3_request = decide && !step_end && !covered && !upgrade;
    assign t3_generation = decide_generation ^ !step_hit;

    // REQUEST POOL
    // A register takes a demand when it is empty, granted, or holds a prefetch. T3 goes first, then the pool.
    logic [BANKS-1:0]                room;
    logic [BANKS-1:0]                t3_wants;
    logic [BANKS-1:0]                t3_load;
    logic                            t3_pool;
    logic [BANKS-1:0]                pool_demand;
    logic [BANKS-1:0]                pool_load;
    logic [BANKS-1:0][SLOT_BITS-1:0] pool_slot;
    logic [BANKS-1:0][ROW_BITS-1:0]  pool_row;
    logic [BANKS-1:0]                pool_generation;
    logic [BANKS-1:0]                pool_void;
    logic [BANKS-1:0]                displaced;
    logic [BANKS-1:0]                kill;
    logic [SLOTS-1:0]                pool_taken_demand;
    logic [SLOTS-1:0]                pool_taken_prefetch;
    logic [SLOTS-1:0]                returned_prefetch;   // displaced from its register by a demand

    logic [SLOTS-1:0][1:0]          current_bank;
    logic [SLOTS-1:0][ROW_BITS-1:0] current_row;

    always_comb begin
      for (int s = 0; s < SLOTS; s++) begin
        {current_row[s], current_bank[s]} = current[s];
      end
    end

    always_comb begin
      pool_taken_demand = '0;
      pool_taken_prefetch = '0;
      returned_prefetch = '0;
      for (int b = 0; b < BANKS; b++) begin
        logic [SLOTS-1:0]     demand_candidate;
        logic [SLOTS-1:0]     prefetch_candidate;
        logic [SLOTS-1:0]     chosen;
        logic [ROW_BITS-1:0]  row;
        logic                 generation_bit;
        logic                 empty;

        for (int s = 0; s < SLOTS; s++) begin
          demand_candidate[s] = demand_pending[s] && current_bank[s] == 2'(b);
          prefetch_candidate[s] = fetch[s] == FETCH_POOL && 2'(current_bank[s] + 2'd1) == 2'(b);
        end

        empty = !request_valid[b] || taken[b];
        room[b] = empty || (!request_demand[b] && !(upgrade && successor_bank[b]));
        t3_wants[b] = t3_request && step_bank[b];
        t3_load[b] = t3_wants[b] && room[b];
        pool_demand[b] = |demand_candidate;
        pool_load[b] = !t3_wants[b] && ((pool_demand[b] && room[b]) || (|prefetch_candidate && empty));
        chosen = rotate_pick(pool_demand[b] ? demand_candidate : prefetch_candidate, turn);
        pool_slot[b] = encode(chosen);

        row = '0;
        generation_bit = 1'b0;
        for (int s = 0; s < SLOTS; s++) begin
          row |= chosen[s] ? current_row[s] : '0;
          generation_bit |= chosen[s] && generation[s];
        end

        // the prefetch of a node at address 3 mod 4 lies in the next row of bank 0
        if (b == 0 && !pool_demand[b]) begin
          row = row + ROW_BITS'(1);
        end
        pool_row[b] = row;
        pool_generation[b] = generation_bit;

        // a prefetch picked in the cycle that its walk moves elsewhere is not loaded
        pool_void[b] = !pool_demand[b] && cancel && pool_slot[b] == decide_slot;

        displaced[b] = request_valid[b] && !request_demand[b] && !taken[b]
                       && (t3_load[b] || (pool_load[b] && pool_demand[b]));
        kill[b] = request_valid[b] && !request_demand[b] && cancel && request_slot[b] == decide_slot;

        for (int s = 0; s < SLOTS; s++) begin
          pool_taken_demand[s] |= pool_load[b] && pool_demand[b] && chosen[s];
          pool_taken_prefetch[s] |= pool_load[b] && !pool_demand[b] && chosen[s];
          returned_prefetch[s] |= displaced[b] && request_slot[b] == SLOT_BITS'(s);
        end
      end
    end

    assign t3_pool = t3_request && !(|(room & step_bank));

    // LANE REQUEST REGISTERS
    always_comb begin
      request_valid_next = request_valid;
      request_demand_next = request_demand;
      request_row_next = request_row;
      request_slot_next = request_slot;
      request_generation_next = request_generation;
      for (int b = 0; b < BANKS; b++) begin
        if (t3_load[b]) begin
          request_valid_next[b] = 1'b1;
          request_demand_next[b] = 1'b1;
          request_row_next[b] = step_address[ADDR_BITS-1:2];
          request_slot_next[b] = decide_slot;
          request_generation_next[b] = t3_generation;
        end else if (pool_load[b]) begin
          request_valid_next[b] = !pool_void[b];
          request_demand_next[b] = pool_demand[b];
          request_row_next[b] = pool_row[b];
          request_slot_next[b] = pool_slot[b];
          request_generation_next[b] = pool_generation[b];
        end else if (taken[b] || kill[b]) begin
          request_valid_next[b] = 1'b0;
        end else if (upgrade && successor_bank[b]) begin
          request_demand_next[b] = 1'b1;
        end
      end
    end

    // SLOT UPDATE
    always_comb begin
      phase_next = phase;
      generation_next = generation;
      current_next = current;
      demand_pending_next = demand_pending;
      await_prefetch_next = await_prefetch;
      fetch_next = fetch;

      for (int s = 0; s < SLOTS; s++) begin
        if (start_take[s]) begin
          phase_next[s] = PHASE_WAIT;
          current_next[s] = '0;
          demand_pending_next[s] = 1'b1;
          await_prefetch_next[s] = 1'b0;
          fetch_next[s] = FETCH_NONE;
        end else if (decide && decide_slot == SLOT_BITS'(s)) begin
          if (step_end) begin
            phase_next[s] = PHASE_FREE;
            generation_next[s] = !generation[s];
            demand_pending_next[s] = 1'b0;
            await_prefetch_next[s] = 1'b0;
            fetch_next[s] = FETCH_NONE;
          end else begin
            current_next[s] = step_address;
            generation_next[s] = t3_generation;
            if (data_ready) begin
              phase_next[s] = PHASE_READY;
              await_prefetch_next[s] = 1'b0;
              fetch_next[s] = renewed_fetch;
            end else if (covered) begin
              phase_next[s] = PHASE_WAIT;
              await_prefetch_next[s] = 1'b1;
              fetch_next[s] = renewed_fetch;
            end else if (upgrade) begin
              phase_next[s] = PHASE_WAIT;
              await_prefetch_next[s] = held_taken;
              fetch_next[s] = held_taken ? renewed_fetch : FETCH_NONE;
            end else begin
              phase_next[s] = PHASE_WAIT;
              await_prefetch_next[s] = 1'b0;
              demand_pending_next[s] = t3_pool;
              fetch_next[s] = FETCH_NONE;
            end
          end
        end else begin
          if (e4_current && e4_slot[s]) begin
            phase_next[s] = enter_return ? PHASE_TEST : PHASE_READY;
            await_prefetch_next[s] = 1'b0;
          end
          if (enter_buffer && ready_pick[s]) begin
            phase_next[s] = PHASE_TEST;
          end
          if (e4_prefetch && e4_slot[s]) begin
            fetch_next[s] = FETCH_BUFFER;
          end
          if (e4_conflict && e4_slot[s]) begin
            fetch_next[s] = FETCH_NONE;
          end
          if (demand_granted[s]) begin
            fetch_next[s] = (prefetch_enable && granted_next_ok[s]) ? FETCH_POOL : FETCH_NONE;
          end
          if (prefetch_granted[s]) begin
            fetch_next[s] = FETCH_FLIGHT;
          end
          if (pool_taken_demand[s]) begin
            demand_pending_next[s] = 1'b0;
          end
          if (pool_taken_prefetch[s]) begin
            fetch_next[s] = FETCH_HELD;
          end
          if (returned_prefetch[s]) begin
            fetch_next[s] = FETCH_POOL;
          end
        end
      end
    end

    assign outcome[k].phase = phase_next;
    assign outcome[k].generation = generation_next;
    assign outcome[k].current = current_next;
    assign outcome[k].demand_pending = demand_pending_next;
    assign outcome[k].await_prefetch = await_prefetch_next;
    assign outcome[k].fetch = fetch_next;
    assign outcome[k].request_valid = request_valid_next;
    assign outcome[k].request_demand = request_demand_next;
    assign outcome[k].request_row = request_row_next;
    assign outcome[k].request_slot = request_slot_next;
    assign outcome[k].request_generation = request_generation_next;
  end

  assign chosen_outcome = take_skip ? outcome[1] : outcome[0];

  logic [SLOT_BITS-1:0] turn_next;

  assign turn_next = (turn == SLOT_BITS'(SLOTS - 1)) ? '0 : turn + SLOT_BITS'(1);

  // T1 PICK FOR THE NEXT CYCLE
  // The pick is formed for a skip and for a step to n + 1, and the accept bit of T3 chooses at the end.
  // A prefetch is the current node when its slot waits for it, or when T3 descends onto it in this cycle.
  logic [SLOTS-1:0] decided;
  logic [SLOTS-1:0] ready_other;
  logic             data_buffered;
  logic             ready_skip;
  logic             ready_successor;
  logic             arrival_waiting;
  logic             arrival_descent;
  logic             current_skip;
  logic             current_successor;
  logic [SLOTS-1:0] pick_skip;
  logic [SLOTS-1:0] pick_successor;

  always_comb begin
    arrival_waiting = 1'b0;
    arrival_descent = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      decided[s] = decide && decide_slot == SLOT_BITS'(s);
      if (enter_buffer && ready_pick[s]) begin
        ready_other[s] = 1'b0;
      end else if (e4_current && e4_slot[s]) begin
        ready_other[s] = !enter_return;
      end else begin
        ready_other[s] = phase[s] == PHASE_READY;
      end
      ready_other[s] = ready_other[s] && !decided[s];
      if (arrival && arrival_slot[s] && !slot_free[s] && generation[s] == arrival_generation) begin
        if (arrival_demand) begin
          arrival_waiting = phase[s] == PHASE_WAIT && !await_prefetch[s];
        end else begin
          arrival_waiting = phase[s] == PHASE_WAIT && await_prefetch[s];
          arrival_descent = decided[s] && fetch[s] == FETCH_FLIGHT;
        end
      end
    end
  end

  assign data_buffered = decide_fetch == FETCH_BUFFER || (e4_prefetch && e4_slot[decide_slot]);
  assign ready_skip = decide && !skip_end && skip_hit && data_buffered;
  assign ready_successor = decide && !descend_end && data_buffered;
  assign current_skip = arrival_waiting || (arrival_descent && !skip_end && skip_hit);
  assign current_successor = arrival_waiting || (arrival_descent && !descend_end);
  assign pick_skip = current_skip ? '0 : rotate_pick(ready_other | (ready_skip ? decided : '0), turn_next);
  assign pick_successor = current_successor ? '0 : rotate_pick(ready_other | (ready_successor ? decided : '0), turn_next);

  assign arrival_current = take_skip ? current_skip : current_successor;
  assign ready_pick_next = take_skip ? pick_skip : pick_successor;
  assign test_pick_next = take_skip ? (current_skip ? arrival_slot : pick_skip)
                                    : (current_successor ? arrival_slot : pick_successor);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      generation <= '0;
      current <= '0;
      demand_pending <= '0;
      await_prefetch <= '0;
      fetch <= '0;
      turn <= '0;
      ready_pick <= '0;
      test_pick <= '0;
      request_valid <= '0;
      request_demand <= '0;
      request_row <= '0;
      request_slot <= '0;
      request_generation <= '0;
    end else begin
      phase <= chosen_outcome.phase;
      generation <= chosen_outcome.generation;
      current <= chosen_outcome.current;
      demand_pending <= chosen_outcome.demand_pending;
      await_prefetch <= chosen_outcome.await_prefetch;
      fetch <= chosen_outcome.fetch;
      request_valid <= chosen_outcome.request_valid;
      request_demand <= chosen_outcome.request_demand;
      request_row <= chosen_outcome.request_row;
      request_slot <= chosen_outcome.request_slot;
      request_generation <= chosen_outcome.request_generation;
      turn <= turn_next;
      ready_pick <= ready_pick_next;
      test_pick <= test_pick_next;
    end
  end

  // WRITER AND MONITOR OUTPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_event <= 1'b0;
      start_slot <= '0;
      start_event_tag <= '0;
      result_valid <= 1'b0;
      result_slot <= '0;
      result_entry_valid <= 1'b0;
      result_entry <= '0;
      result_end <= 1'b0;
      test_done <= 1'b0;
      walk_done <= 1'b0;
      latency_valid <= 1'b0;
      latency_bank <= '0;
      latency_cycles <= '0;
      loop_valid <= 1'b0;
      loop_cycles <= '0;
    end else begin
      start_event <= start_valid && |slot_free;
      start_slot <= encode(first_free);
      start_event_tag <= start_tag;
      result_valid <= decide;
      result_slot <= decide_slot;
      result_entry_valid <= decide && entry_valid;
      result_entry <= {entry_opened, decide_address};
      result_end <= decide && walk_end;
      test_done <= decide;
      walk_done <= decide && walk_end;
      latency_valid <= e4_current || e4_prefetch;
      latency_bank <= e4_bank;
      latency_cycles <= stamp_now - e4_stamp;
      loop_valid <= decide && decide_measure;
      // counted to the edge that registers the result, one after the stamp of this cycle
      loop_cycles <= stamp_now - decide_stamp + 4'd1;
    end
  end

endmodule
