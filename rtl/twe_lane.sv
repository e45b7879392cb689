// Walk lane with six walk slots, a request pool, node buffers and the opening test.
module twe_lane
  import twe_pkg::*;
#(
  parameter int LANE = 0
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
  output logic [BANKS-1:0][SLOT_BITS-1:0]  request_slot,
  output logic [BANKS-1:0]                 request_generation,
  input  logic [BANKS-1:0]                 grant,
  input  logic [STAMP_BITS-1:0]            stamp_now,
  input  logic [BANKS-1:0]                 return_valid,
  input  logic [BANKS-1:0][1:0]            return_lane,
  input  logic [BANKS-1:0][SLOT_BITS-1:0]  return_slot,
  input  logic [BANKS-1:0]                 return_generation,
  input  logic [BANKS-1:0]                 return_demand,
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

  logic [SLOTS-1:0][1:0]           phase_next;
  logic [SLOTS-1:0]                generation_next;
  logic [SLOTS-1:0][ADDR_BITS-1:0] current_next;
  logic [SLOTS-1:0]                demand_pending_next;
  logic [SLOTS-1:0]                await_prefetch_next;
  logic [SLOTS-1:0][2:0]           fetch_next;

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
  logic [ADDR_BITS-1:0]  next_address;
  logic                  walk_end;
  logic                  next_hit;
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

  // E3 RETURN SELECT
  logic [BANKS-1:0]      arriving;
  logic                  arrival;
  logic [1:0]            arrival_bank;
  logic [SLOT_BITS-1:0]  arrival_slot;
  logic                  arrival_generation;
  logic                  arrival_demand;
  logic [STAMP_BITS-1:0] arrival_stamp;
  logic [NODE_BITS-1:0]  arrival_data;
  logic [BOX_BITS-1:0]   arrival_box;

  always_comb begin
    arrival = 1'b0;
    arrival_bank = '0;
    arrival_slot = '0;
    arrival_generation = 1'b0;
    arrival_demand = 1'b0;
    arrival_stamp = '0;
    arrival_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      arriving[b] = return_valid[b] && return_lane[b] == 2'(LANE);
      arrival |= arriving[b];
      arrival_bank |= arriving[b] ? 2'(b) : 2'd0;
      arrival_slot |= arriving[b] ? return_slot[b] : '0;
      arrival_generation |= arriving[b] && return_generation[b];
      arrival_demand |= arriving[b] && return_demand[b];
      arrival_stamp |= arriving[b] ? return_stamp[b] : '0;
      arrival_data |= arriving[b] ? return_data[b] : '0;
    end
  end

  always_comb begin
    arrival_box = '0;
    for (int s = 0; s < SLOTS; s++) begin
      arrival_box |= (arrival_slot == SLOT_BITS'(s)) ? box[s] : '0;
    end
  end

  // A return is classified one cycle ahead, so the T1 operand select comes straight from a register.
  // A prefetch is the current node when its slot waits for it, or when T3 descends onto it in this cycle.
  logic arrival_current;

  always_comb begin
    arrival_current = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (arrival && arrival_slot == SLOT_BITS'(s) && !slot_free[s] && generation[s] == arrival_generation) begin
        if (arrival_demand) begin
          arrival_current = phase[s] == PHASE_WAIT && !await_prefetch[s];
        end else begin
          arrival_current = (phase[s] == PHASE_WAIT && await_prefetch[s])
                            || (decide && decide_slot == SLOT_BITS'(s) && !walk_end && next_hit
                                && fetch[s] == FETCH_FLIGHT);
        end
      end
    end
  end

  // E4 LANE DATA REGISTER
  logic                  e4_valid;
  logic [1:0]            e4_bank;
  logic [SLOT_BITS-1:0]  e4_slot;
  logic                  e4_generation;
  logic                  e4_demand;
  logic                  e4_current;
  logic [STAMP_BITS-1:0] e4_stamp;
  logic [BOX_BITS-1:0]   e4_box;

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
      e4_box <= '0;
    end else begin
      e4_valid <= arrival;
      e4_bank <= arrival_bank;
      e4_slot <= arrival_slot;
      e4_generation <= arrival_generation;
      e4_demand <= arrival_demand;
      e4_current <= arrival_current;
      e4_stamp <= arrival_stamp;
      e4_data <= arrival_data;
      e4_box <= arrival_box;
    end
  end

  // returns outstanding, dropped ones included, for idle
  logic [BANKS-1:0] taken;
  logic [2:0]       outstanding;

  assign taken = grant & request_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 3'(|taken) - 3'(arrival);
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
      if (e4_valid && !e4_current && !e4_demand && e4_slot == SLOT_BITS'(s) && !slot_free[s]
          && generation[s] == e4_generation && fetch[s] == FETCH_FLIGHT) begin
        e4_conflict = phase[s] == PHASE_READY;
        e4_prefetch = phase[s] != PHASE_READY;
      end
    end
  end

  // T1 ENTRY
  // A return that its slot waits for goes first, then a buffered node, rotating. Both selects are
  // registered and one-hot, so the operands reach T1 through a single AND-OR level.
  logic [SLOTS-1:0]      ready_pick;
  logic [SLOTS-1:0]      ready_pick_next;
  logic [SLOT_BITS-1:0]  ready_slot;
  logic                  enter_return;
  logic                  enter_buffer;
  logic                  enter;
  logic [NODE_BITS-1:0]  buffer_node;
  logic [BOX_BITS-1:0]   buffer_box;
  logic [NODE_BITS-1:0]  test_node;
  logic [BOX_BITS-1:0]   test_box;
  logic [SLOT_BITS-1:0]  test_slot;
  logic [ADDR_BITS-1:0]  test_address;

  assign ready_slot = encode(ready_pick);
  assign enter_return = writer_ready && e4_current;
  assign enter_buffer = writer_ready && |ready_pick;
  assign enter = enter_return || enter_buffer;

  always_comb begin
    buffer_node = '0;
    buffer_box = '0;
    for (int s = 0; s < SLOTS; s++) begin
      buffer_node |= ready_pick[s] ? buffer[s] : '0;
      buffer_box |= ready_pick[s] ? box[s] : '0;
    end
  end

  assign test_node = (e4_current ? e4_data : '0) | buffer_node;
  assign test_box = (e4_current ? e4_box : '0) | buffer_box;
  assign test_slot = e4_current ? e4_slot : ready_slot;

  always_comb begin
    test_address = '0;
    for (int s = 0; s < SLOTS; s++) begin
      test_address |= (test_slot == SLOT_BITS'(s)) ? current[s] : '0;
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      buffer_write[s] = e4_slot == SLOT_BITS'(s) && ((e4_current && !enter_return) || e4_prefetch);
    end
  end

  // OPENING TEST
  twe_open_test u_test (
    .clk            (clk),
    .rst_n          (rst_n),
    .node_count     (node_count),
    .enter          (enter),
    .node           (test_node),
    .box            (test_box),
    .address        (test_address),
    .slot           (test_slot),
    .measure        (enter_return && e4_demand),
    .stamp          (e4_stamp),
    .decide         (decide),
    .decide_slot    (decide_slot),
    .decide_address (decide_address),
    .decide_measure (decide_measure),
    .decide_stamp   (decide_stamp),
    .entry_valid    (entry_valid),
    .entry_opened   (entry_opened),
    .next_address   (next_address),
    .walk_end       (walk_end),
    .next_hit       (next_hit),
    .prefetch_ok    (prefetch_ok)
  );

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
  logic       upgrade;
  logic [1:0] held_bank;
  logic       held_taken;
  logic       data_ready;
  logic       covered;
  logic       cancel;
  logic       t3_request;
  logic [1:0] t3_bank;
  logic       t3_generation;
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

  assign data_ready = next_hit && (decide_fetch == FETCH_BUFFER || (e4_prefetch && e4_slot == decide_slot));
  // A descent onto a prefetch that waits in its register turns that request into a demand in place,
  // so a grant in this cycle only selects between the two outcomes at the end.
  assign covered = next_hit && (decide_fetch == FETCH_BUFFER || decide_fetch == FETCH_FLIGHT);
  assign upgrade = decide && !walk_end && next_hit && decide_fetch == FETCH_HELD;
  assign held_bank = 2'(decide_address[1:0] + 2'd1);
  assign held_taken = taken[held_bank];
  assign cancel = decide && (walk_end || !next_hit);
  assign t3_request = decide && !walk_end && !covered && !upgrade;
  assign t3_bank = next_address[1:0];
  assign t3_generation = decide_generation ^ !next_hit;
  assign renewed_fetch = (prefetch_enable && prefetch_ok) ? FETCH_POOL : FETCH_NONE;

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
      room[b] = empty || (!request_demand[b] && !(upgrade && held_bank == 2'(b)));
      t3_wants[b] = t3_request && t3_bank == 2'(b);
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

  assign t3_pool = t3_request && !room[t3_bank];

  // LANE REQUEST REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= '0;
      request_demand <= '0;
      request_row <= '0;
      request_slot <= '0;
      request_generation <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (t3_load[b]) begin
          request_valid[b] <= 1'b1;
          request_demand[b] <= 1'b1;
          request_row[b] <= next_address[ADDR_BITS-1:2];
          request_slot[b] <= decide_slot;
          request_generation[b] <= t3_generation;
        end else if (pool_load[b]) begin
          request_valid[b] <= !pool_void[b];
          request_demand[b] <= pool_demand[b];
          request_row[b] <= pool_row[b];
          request_slot[b] <= pool_slot[b];
          request_generation[b] <= pool_generation[b];
        end else if (taken[b] || kill[b]) begin
          request_valid[b] <= 1'b0;
        end else if (upgrade && held_bank == 2'(b)) begin
          request_demand[b] <= 1'b1;
        end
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
        if (walk_end) begin
          phase_next[s] = PHASE_FREE;
          generation_next[s] = !generation[s];
          demand_pending_next[s] = 1'b0;
          await_prefetch_next[s] = 1'b0;
          fetch_next[s] = FETCH_NONE;
        end else begin
          current_next[s] = next_address;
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
        if (e4_current && e4_slot == SLOT_BITS'(s)) begin
          phase_next[s] = enter_return ? PHASE_TEST : PHASE_READY;
          await_prefetch_next[s] = 1'b0;
        end
        if (enter_buffer && ready_pick[s]) begin
          phase_next[s] = PHASE_TEST;
        end
        if (e4_prefetch && e4_slot == SLOT_BITS'(s)) begin
          fetch_next[s] = FETCH_BUFFER;
        end
        if (e4_conflict && e4_slot == SLOT_BITS'(s)) begin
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

  logic [SLOT_BITS-1:0] turn_next;
  logic [SLOTS-1:0]     ready_next;

  assign turn_next = (turn == SLOT_BITS'(SLOTS - 1)) ? '0 : turn + SLOT_BITS'(1);

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      ready_next[s] = phase_next[s] == PHASE_READY;
    end
  end

  assign ready_pick_next = arrival_current ? '0 : rotate_pick(ready_next, turn_next);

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
    end else begin
      phase <= phase_next;
      generation <= generation_next;
      current <= current_next;
      demand_pending <= demand_pending_next;
      await_prefetch <= await_prefetch_next;
      fetch <= fetch_next;
      turn <= turn_next;
      ready_pick <= ready_pick_next;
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
