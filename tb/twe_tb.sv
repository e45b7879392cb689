module twe_tb;

  // CODES OF THE INTERFACE NOTE
  localparam logic [3:0] OP_NOP         = 4'h0;
  localparam logic [3:0] OP_NODE_WRITE  = 4'h1;
  localparam logic [3:0] OP_TREE_COMMIT = 4'h2;
  localparam logic [3:0] OP_GROUP       = 4'h3;
  localparam logic [3:0] OP_REG_WRITE   = 4'h4;
  localparam logic [3:0] OP_REG_READ    = 4'h5;
  localparam logic [3:0] OP_CORE_RESET  = 4'h6;
  localparam logic [3:0] OP_LINK_RESET  = 4'h7;

  localparam logic [2:0] KIND_BODY      = 3'd0;
  localparam logic [2:0] KIND_START     = 3'd1;
  localparam logic [2:0] KIND_END       = 3'd2;
  localparam logic [2:0] KIND_START_END = 3'd3;
  localparam logic [2:0] KIND_STATUS    = 3'd4;

  localparam logic [7:0] STATUS_REG_READ   = 8'h01;
  localparam logic [7:0] STATUS_NO_TREE    = 8'h02;
  localparam logic [7:0] STATUS_BAD_OPCODE = 8'h03;
  localparam logic [7:0] STATUS_BAD_COMMIT = 8'h04;
  localparam logic [7:0] STATUS_CORE_RESET = 8'h05;
  localparam logic [7:0] STATUS_NO_LANE    = 8'h06;

  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_CTRL        = 8'h01;
  localparam logic [7:0] REG_STATUS      = 8'h02;
  localparam logic [7:0] REG_SCRATCH     = 8'h03;
  localparam logic [7:0] REG_CLEAR       = 8'h04;
  localparam logic [7:0] REG_GROUPS_DONE = 8'h08;
  localparam logic [7:0] REG_TESTS       = 8'h09;
  localparam logic [7:0] REG_REFUSED     = 8'h0A;
  localparam logic [7:0] REG_BUSY_CYCLES = 8'h0B;
  localparam logic [7:0] REG_BANK_LAT    = 8'h10;
  localparam logic [7:0] REG_LOOP        = 8'h14;

  localparam logic [31:0] MONITOR_RESET = 32'h0000_00FF;
  localparam int READ_LATENCY = 4;          // core cycles from the grant to the data at the lane
  localparam int SKIP_LOOP    = 7;          // core cycles from a demand grant to the registered result
  localparam logic [127:0] UNREAD = {4{32'hDEAD_BEEF}};

  // BENCH LIMITS
  localparam int MAX_NODES  = 2048;
  localparam int MAX_GROUPS = 8192;
  localparam int MAX_FRAMES = 65536;
  localparam int MAX_WALKS  = 32768;
  localparam int FILL_CYCLES = 3000;        // link cycles for the chain walks to fill the list buffer

  localparam int MARK_NONE       = 0;
  localparam int MARK_GROUP      = 1;
  localparam int MARK_CORE_RESET = 2;
  localparam int MARK_LINK_RESET = 3;
  localparam int MARK_FIRST      = 4;

  localparam int WALK_PENDING = 0;
  localparam int WALK_BOUND   = 1;
  localparam int WALK_DONE    = 2;
  localparam int WALK_DEAD    = 3;

  localparam int READY_HIGH    = 0;
  localparam int READY_LOW     = 1;
  localparam int READY_TOGGLE  = 2;
  localparam int READY_STRETCH = 3;

  // RUN SETTINGS
  string test_name;
  real period_ns;
  int phase_ps;
  int seed;
  int rounds;                               // rounds of the reset and link-phase sweeps
  real watchdog_us;

  // CLOCKS AND RESET
  logic clk = 1'b0;
  logic link_clk = 1'b0;
  logic in_clk;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  real  out_half = 10.0;
  bit   clk_stopped = 0;                    // clk held low

  // In test mode the chip clocks its link domain from clk, so the bench's link side follows clk too.
  assign in_clk = test_mode ? clk : link_clk;
  longint core_cycles = 0;
  longint link_cycles = 0;

  always @(posedge clk) core_cycles = core_cycles + 1;
  always @(posedge in_clk) link_cycles = link_cycles + 1;

  // DESIGN
  logic [3:0]  scan_out;
  logic [15:0] in_data;
  logic        in_valid;
  logic        in_ready;
  logic        out_clk;
  logic [31:0] out_data;
  logic        out_valid;
  logic        out_ready;

  twe_chip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (1'b0),
    .scan_in   (4'b0000),
    .scan_out  (scan_out),
    .in_clk    (in_clk),
    .in_data   (in_data),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .out_clk   (out_clk),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_ready (out_ready));

  // HOST AND RECEIVER
  logic [15:0] next_beat = '0;
  logic        next_present = 1'b0;
  int          skid_limit = 0;
  int          gap_percent = 0;
  int          host_sent;
  int          host_streak;
  int          host_skid_most;
  int          host_errors;

  twe_tb_host host (
    .in_clk       (in_clk),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_valid     (in_valid),
    .next_beat    (next_beat),
    .next_present (next_present),
    .skid_limit   (skid_limit),
    .gap_percent  (gap_percent),
    .seed         (seed),
    .sent         (host_sent),
    .ready_streak (host_streak),
    .skid_most    (host_skid_most),
    .errors       (host_errors));

  logic         ready_want = 1'b1;
  logic         stop_allowed;
  int           rx_frames;
  logic [127:0] rx_frame;
  int           rx_words;
  int           rx_stops;
  int           rx_stops_begun;
  int           rx_resent;
  int           rx_starts_low_most;
  int           rx_errors;

  twe_tb_receiver receiver (
    .in_clk          (in_clk),
    .rst_n           (rst_n),
    .out_clk         (out_clk),
    .out_data        (out_data),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .ready_want      (ready_want),
    .stop_allowed    (stop_allowed),
    .half            (out_half),
    .frames          (rx_frames),
    .frame           (rx_frame),
    .words           (rx_words),
    .stops           (rx_stops),
    .stops_begun     (rx_stops_begun),
    .resent          (rx_resent),
    .starts_low_most (rx_starts_low_most),
    .errors          (rx_errors));

  // ERRORS AND RANDOM NUMBERS
  int errors = 0;
  logic [31:0] random_state = 32'h9E37_79B9;

  function automatic void fail(input string text);
    $display("ERROR at %0.3f ns: %s", $realtime, text);
    errors = errors + 1;
    if (errors + host_errors + rx_errors > 30)
      finish_run();
  endfunction

  function automatic logic [31:0] random32();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  // TEST DATA
  logic [127:0] case_tree   [0:MAX_NODES-1];
  logic [191:0] case_groups [0:MAX_GROUPS-1];
  logic [127:0] case_frames [0:MAX_FRAMES-1];
  logic [31:0]  case_index  [0:MAX_GROUPS-1];
  logic [31:0]  case_tests  [0:MAX_GROUPS-1];
  logic [31:0]  case_meta   [0:4];
  string        case_name = "";
  int           case_nodes = 0;
  int           case_group_count = 0;

  // MIRROR OF THE CHIP
  logic [127:0] mirror [0:MAX_NODES-1];
  bit           mirror_known [0:MAX_NODES-1];
  int           node_count = 0;           // committed node count, 0 with no tree
  bit           mirror_is_case = 0;       // the chip holds the loaded case, committed at its size
  int           lanes = 3;
  logic [3:0]   ctrl_value = 4'hF;
  logic [31:0]  scratch_value = '0;
  longint       expect_tests = 0;         // counters since the last clear
  int           expect_walks = 0;
  int           expect_refused = 0;

  // EXPECTED WALKS
  logic [127:0] expected_frames [$];
  int           walk_first    [0:MAX_WALKS-1];
  int           walk_count    [0:MAX_WALKS-1];
  int           walk_tests    [0:MAX_WALKS-1];
  int           walk_epoch    [0:MAX_WALKS-1];
  int           walk_state    [0:MAX_WALKS-1];
  int           walk_position [0:MAX_WALKS-1];
  logic [11:0]  walk_tag      [0:MAX_WALKS-1];
  logic [3:0]   walk_lanes    [0:MAX_WALKS-1];
  logic [4:0]   walk_slot     [0:MAX_WALKS-1];  // from the first frame
  bit           walk_wrong    [0:MAX_WALKS-1];  // first frame wrong, the rest is not compared
  int           walks = 0;
  int           first_open = 0;
  int           open_walks = 0;
  int           slot_walk [0:31];
  int           tx_epoch = 0;             // core reset commands sent
  int           rx_epoch = 0;             // core reset status frames seen
  int           walks_done = 0;
  int           walks_cut = 0;
  longint       first_group_cycle = -1;
  longint       last_walk_cycle = 0;

  // EXPECTED STATUS FRAMES
  typedef struct packed {
    logic [31:0] epoch;
    logic [31:0] id;
    logic [7:0]  code;
    logic [7:0]  address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [11:0] tag;
  } status_t;

  status_t      expected_status [$];
  int           read_ids = 0;
  logic [31:0]  read_result [int];
  int           statuses_seen = 0;

  // BOXES OF THE BENCH'S OWN GROUPS
  localparam logic [191:0] BOX_ALL = {96'hFFFF_FFFF_FFFF_FFFF_FFFF_FFFF, 96'h0};
  localparam logic [191:0] BOX_FAR = {96'h0000_0010_0000_0010_0000_0010, 96'h0};
  localparam logic [191:0] BOX_ORIGIN = '0;
  int synthetic_tags = 0;
  int box_scale = 32;                       // scale of the last random tree

  // BEAT QUEUE
  logic [15:0]  beat_queue [$];
  int           beat_mark [$];
  int           host_taken = 0;
  int           stops_expected = 0;
  int           command_watches = 0;
  int           core_resets_taken = 0;
  bit           hold_host = 0;

  assign stop_allowed = stops_expected > rx_stops;

  initial begin
    for (int i = 0; i < 32; i++)
      slot_walk[i] = -1;
    for (int i = 0; i < MAX_NODES; i++) begin
      mirror[i] = '0;
      mirror_known[i] = 0;
    end
  end

  function automatic void refresh_front();
    next_present = beat_queue.size() > 0 && !hold_host;
    next_beat = beat_queue.size() > 0 ? beat_queue[0] : 16'h0000;
  endfunction

  always @(host_sent) begin
    while (host_taken < host_sent) begin
      host_taken = host_taken + 1;
      if (beat_queue.size() > 0 && rst_n) begin
        int mark;
        mark = beat_mark.pop_front();
        void'(beat_queue.pop_front());
        beat_taken(mark);
      end
    end
    refresh_front();
  end

  // COMMAND WATCHES
  realtime reset_fall = 0;

  always @(negedge rst_n) reset_fall = $realtime;

  task automatic beat_taken(input int mark);
    case (mark)
      MARK_GROUP:
        if (first_group_cycle < 0)
          first_group_cycle = core_cycles;
      MARK_CORE_RESET: begin
        core_resets_taken = core_resets_taken + 1;
        fork
          watch_core_reset();
        join_none
      end
      MARK_LINK_RESET: begin
        stops_expected = stops_expected + 1;
        fork
          watch_link_reset();
        join_none
      end
      MARK_FIRST:
        if (host_streak != 1)
          fail($sformatf("first beat after a reset taken %0d edges after in_ready rose", host_streak));
      default: ;
    endcase
  endtask

  // The core is held in reset for 4 core cycles between two synchronizers, so in_ready stays low
  // for at least 4 link cycles from the second edge after the header.
  task automatic watch_core_reset();
    realtime start;
    start = $realtime;
    command_watches = command_watches + 1;
    repeat (2) @(posedge in_clk);
    for (int i = 0; i < 4 && rst_n && reset_fall < start; i++) begin
      #1;
      if (in_ready && rst_n && reset_fall < start)
        fail($sformatf("in_ready high %0d link cycles after a CORE_RESET header", i + 2));
      @(posedge in_clk);
    end
    command_watches = command_watches - 1;
  endtask

  task automatic watch_link_reset();
    int held_before;
    int cycles;
    realtime start;
    start = $realtime;
    command_watches = command_watches + 1;
    held_before = rx_stops_begun;
    repeat (2) @(posedge in_clk);
    cycles = 2;
    while (rst_n && reset_fall < start && rx_stops_begun == held_before && cycles < 64) begin
      #1;
      if (in_ready && rst_n && reset_fall < start)
        fail($sformatf("in_ready high %0d link cycles after a LINK_RESET header, before out_clk stopped", cycles));
      @(posedge in_clk);
      cycles = cycles + 1;
    end
    if (rst_n && reset_fall < start && rx_stops_begun == held_before)
      fail("no out_clk stop within 64 link cycles of a LINK_RESET header");
    command_watches = command_watches - 1;
  endtask

  // RESET STATE OF THE PORTS
  always @(posedge in_clk) begin
    #0.5;
    if (!rst_n && $realtime - reset_fall > 20.0) begin
      if (in_ready)
        fail("in_ready high while rst_n is low");
      if (out_valid || out_data != '0 || out_clk)
        fail("output link active while rst_n is low");
    end
  end

  // OUT_READY PATTERNS
  int ready_mode = READY_HIGH;
  int ready_stretch = 0;

  always @(posedge in_clk) begin
    case (ready_mode)
      READY_HIGH:
        ready_want = 1'b1;
      READY_LOW:
        ready_want = 1'b0;
      READY_TOGGLE: begin
        logic [31:0] draw;
        draw = random32();
        ready_want = draw[0];
      end
      default: begin
        if (ready_stretch == 0) begin
          ready_want = !ready_want;
          ready_stretch = ready_want ? 1 + random_below(400) : 1 + random_below(1500);
        end
        ready_stretch = ready_stretch - 1;
      end
    endcase
  end

  // MODEL OUTPUT
  logic [11:0]  walk_entries [$];
  int           walk_nodes [$];
  logic [127:0] walk_frames [$];

  function automatic void close_walk(input int walk, input int state);
    if (walk_state[walk] == WALK_PENDING || walk_state[walk] == WALK_BOUND) begin
      walk_state[walk] = state;
      open_walks = open_walks - 1;
      if (state == WALK_DONE) begin
        walks_done = walks_done + 1;
        last_walk_cycle = core_cycles;
      end else begin
        walks_cut = walks_cut + 1;
      end
    end
    while (first_open < walks && walk_state[first_open] >= WALK_DONE)
      first_open = first_open + 1;
  endfunction

  // FRAME CHECK
  int frames_checked = 0;
  int reset_frame = -1;                     // number of the first CORE_RESET status frame since it was cleared

  always @(rx_frames)
    while (frames_checked < rx_frames) begin
      frames_checked = frames_checked + 1;
      check_frame(rx_frame);
    end

  function automatic void check_frame(input logic [127:0] frame);
    logic [2:0] kind;
    logic [4:0] slot;
    int walk;
    kind = frame[7:5];
    slot = frame[4:0];
    if (kind == KIND_STATUS) begin
      check_status(frame);
      return;
    end
    if (kind > KIND_STATUS) begin
      fail($sformatf("frame of kind %0d: %032h", kind, frame));
      return;
    end
    if (int'(slot[4:3]) >= lanes || slot[2:0] > 3'd5) begin
      fail($sformatf("frame names walk slot %0d, which does not exist: %032h", slot, frame));
      return;
    end
    if (kind == KIND_START || kind == KIND_START_END) begin
      logic [11:0] tag;
      int candidate;
      bit wrong;
      bit early;
      tag = frame[19:8];
      walk = -1;
      candidate = -1;
      wrong = 0;
      early = 0;
      for (int w = first_open; w < walks && walk < 0; w++)
        if (walk_state[w] == WALK_PENDING && walk_tag[w] == tag && walk_epoch[w] == rx_epoch) begin
          if (candidate < 0)
            candidate = w;
          if (expected_frames[walk_first[w]] == {frame[127:5], 5'b0})
            walk = w;
        end

      // A walk that overtakes the status frame of an earlier core reset is still bound, so that its
      // later frames are checked.
      for (int w = first_open; w < walks && walk < 0 && candidate < 0; w++)
        if (walk_state[w] == WALK_PENDING && walk_tag[w] == tag && walk_epoch[w] > rx_epoch &&
            expected_frames[walk_first[w]] == {frame[127:5], 5'b0}) begin
          fail($sformatf("slot %0d starts tag %0d ahead of the CORE_RESET status frame of the command sent before its group: %032h",
                         slot, tag, frame));
          walk = w;
          early = 1;
        end

      if (slot_walk[slot] >= 0) begin
        if (!early)
          fail($sformatf("slot %0d starts tag %0d while the walk of tag %0d has not ended", slot, tag,
                         walk_tag[slot_walk[slot]]));
        close_walk(slot_walk[slot], WALK_DEAD);
        slot_walk[slot] = -1;
      end

      if (walk < 0) begin
        if (candidate < 0) begin
          fail($sformatf("slot %0d starts tag %0d, which has no walk waiting: %032h", slot, tag, frame));
          return;
        end
        fail($sformatf("slot %0d tag %0d first frame %032h, expected %032h", slot, tag, {frame[127:5], 5'b0},
                       expected_frames[walk_first[candidate]]));
        walk = candidate;
        wrong = 1;
      end
      if (!walk_lanes[walk][slot[4:3]])
        fail($sformatf("tag %0d walked on lane %0d, which was disabled", tag, slot[4:3]));
      walk_slot[walk] = slot;
      walk_position[walk] = 1;
      walk_wrong[walk] = wrong;
      if (kind == KIND_START_END) begin
        if (walk_count[walk] != 1)
          fail($sformatf("tag %0d ended after 1 frame, expected %0d", tag, walk_count[walk]));
        close_walk(walk, wrong ? WALK_DEAD : WALK_DONE);
      end else begin
        walk_state[walk] = WALK_BOUND;
        slot_walk[slot] = walk;
      end
      return;
    end
    walk = slot_walk[slot];
    if (walk < 0) begin
      fail($sformatf("slot %0d sends a frame with no walk bound: %032h", slot, frame));
      return;
    end
    if (walk_wrong[walk]) begin
      if (kind == KIND_END) begin
        close_walk(walk, WALK_DEAD);
        slot_walk[slot] = -1;
      end
      return;
    end
    if (walk_position[walk] >= walk_count[walk] ||
        expected_frames[walk_first[walk] + walk_position[walk]] != {frame[127:5], 5'b0}) begin
      if (walk_position[walk] >= walk_count[walk])
        fail($sformatf("slot %0d tag %0d sends frame %0d of %0d: %032h", slot, walk_tag[walk], walk_position[walk] + 1,
                       walk_count[walk], frame));
      else
        fail($sformatf("slot %0d tag %0d frame %0d is %032h, expected %032h", slot, walk_tag[walk], walk_position[walk],
                       {frame[127:5], 5'b0}, expected_frames[walk_first[walk] + walk_position[walk]]));
      close_walk(walk, WALK_DEAD);
      slot_walk[slot] = -1;
      return;
    end
    walk_position[walk] = walk_position[walk] + 1;
    if (kind == KIND_END) begin
      if (walk_position[walk] != walk_count[walk])
        fail($sformatf("tag %0d ended after %0d frames, expected %0d", walk_tag[walk], walk_position[walk], walk_count[walk]));
      close_walk(walk, WALK_DONE);
      slot_walk[slot] = -1;
    end
  endfunction

  // Every walk sent before the command and still open is cut, with its slot.
  function automatic void end_epoch();
    rx_epoch = rx_epoch + 1;
    for (int w = first_open; w < walks; w++)
      if (walk_epoch[w] < rx_epoch && walk_state[w] < WALK_DONE)
        close_walk(w, WALK_DEAD);
    for (int i = 0; i < 32; i++)
      if (slot_walk[i] >= 0 && walk_epoch[slot_walk[i]] < rx_epoch)
        slot_walk[i] = -1;
  endfunction

  function automatic void check_status(input logic [127:0] frame);
    logic [7:0] code;
    logic [7:0] address;
    logic [31:0] data;
    logic [11:0] tag;
    status_t entry;
    statuses_seen = statuses_seen + 1;
    code = frame[15:8];
    address = frame[23:16];
    data = frame[55:24];
    tag = frame[67:56];
    if (frame[4:0] != 5'd0 || frame[127:68] != '0)
      fail($sformatf("status frame with bits outside its fields: %032h", frame));

    if (code == STATUS_CORE_RESET) begin
      // Statuses of packets ahead of the command may have been dropped with it.
      while (expected_status.size() > 0 && expected_status[0].code != STATUS_CORE_RESET &&
             int'(expected_status[0].epoch) == rx_epoch)
        void'(expected_status.pop_front());
      if (expected_status.size() == 0 || expected_status[0].code != STATUS_CORE_RESET) begin
        fail($sformatf("CORE_RESET status with no core reset command: %032h", frame));
        return;
      end
      void'(expected_status.pop_front());
      if (address != 8'h00 || data != '0 || tag != '0)
        fail($sformatf("CORE_RESET status with other fields set: %032h", frame));
      if (reset_frame < 0)
        reset_frame = frames_checked;
      end_epoch();
      return;
    end

    // a CORE_RESET status that never came still ends its epoch
    if (expected_status.size() > 0 && expected_status[0].code == STATUS_CORE_RESET) begin
      fail($sformatf("status frame %032h (code %0h) while the CORE_RESET status of a core reset command is due", frame,
                     code));
      void'(expected_status.pop_front());
      end_epoch();
    end

    if (expected_status.size() == 0) begin
      fail($sformatf("status frame with none expected: %032h", frame));
      return;
    end
    entry = expected_status[0];
    if (entry.code != code || entry.address != address || entry.tag != tag || ((data ^ entry.data) & entry.mask) != '0) begin
      fail($sformatf("status frame %032h (code %0h address %0h data %08h tag %0d), expected code %0h address %0h data %08h mask %08h tag %0d",
                     frame, code, address, data, tag, entry.code, entry.address, entry.data, entry.mask, entry.tag));
    end
    void'(expected_status.pop_front());
    if (code == STATUS_REG_READ)
      read_result[int'(entry.id)] = data;
  endfunction

  // HOST BOARD
  // Packets, the model and the scoreboard are methods of one object rather than module functions,
  // so the simulator compiles each once instead of copying it into every call of the test procedures.
  class host_board;

    // MODEL OF THE OPENING TEST AND WALK
    function bit accepts(input logic [127:0] node, input logic [191:0] box);
      longint distance [3];
      longint largest;
      int length;
      int shift;
      logic [127:0] sum;
      logic [127:0] radius2;
      largest = 0;
      for (int axis = 0; axis < 3; axis++) begin
        longint center;
        longint low;
        longint high;
        center = {32'b0, node[32*axis +: 32]};
        low = {32'b0, box[32*axis +: 32]};
        high = {32'b0, box[96 + 32*axis +: 32]};
        distance[axis] = 0;
        if (low - center > distance[axis])
          distance[axis] = low - center;
        if (center - high > distance[axis])
          distance[axis] = center - high;
        if (distance[axis] > largest)
          largest = distance[axis];
      end
      length = 0;
      while (length < 40 && (largest >> length) != 0)
        length = length + 1;
      shift = length > 12 ? length - 12 : 0;
      sum = '0;
      for (int axis = 0; axis < 3; axis++) begin
        logic [127:0] truncated;
        truncated = 128'(distance[axis] >> shift);
        sum = sum + truncated * truncated;
      end
      sum = sum << (2 * shift);
      radius2 = (128'd1024 + 128'(node[105:96])) << node[111:106];
      return sum > radius2;
    endfunction

    function int model_walk(input logic [191:0] box, input int count);
      int node;
      int next;
      int tests;
      bit ended;
      walk_entries.delete();
      walk_nodes.delete();
      node = 0;
      tests = 0;
      ended = 0;
      while (!ended) begin
        logic [127:0] word;
        bit accepted;
        if (!mirror_known[node]) begin
          $display("ERROR bench: the walk reads node %0d, which the bench never wrote", node);
          errors = errors + 1;
          return tests;
        end
        word = mirror[node];
        walk_nodes.push_back(node);
        tests = tests + 1;
        accepted = accepts(word, box);
        if (word[123]) begin
          walk_entries.push_back({!accepted, 11'(node)});
          next = int'(word[122:112]);
        end else if (accepted) begin
          walk_entries.push_back({1'b0, 11'(node)});
          next = int'(word[122:112]);
        end else begin
          next = node + 1;
        end
        ended = next <= node || next >= count;
        node = next;
      end
      return tests;
    endfunction

    function void model_frames(input logic [11:0] tag);
      logic [127:0] frame;
      int total;
      int used;
      total = walk_entries.size();
      walk_frames.delete();
      if (total <= 8) begin
        frame = '0;
        frame[7:5] = KIND_START_END;
        frame[19:8] = tag;
        frame[31:20] = 12'(total);
        for (int i = 0; i < total; i++)
          frame[8 + 12*(i+2) +: 12] = walk_entries[i];
        walk_frames.push_back(frame);
        return;
      end
      frame = '0;
      frame[7:5] = KIND_START;
      frame[19:8] = tag;
      for (int i = 0; i < 9; i++)
        frame[8 + 12*(i+1) +: 12] = walk_entries[i];
      walk_frames.push_back(frame);
      used = 9;
      while (total - used >= 10) begin
        frame = '0;
        frame[7:5] = KIND_BODY;
        for (int i = 0; i < 10; i++)
          frame[8 + 12*i +: 12] = walk_entries[used + i];
        walk_frames.push_back(frame);
        used = used + 10;
      end
      frame = '0;
      frame[7:5] = KIND_END;
      frame[19:8] = 12'(total - used);
      for (int i = 0; i < total - used; i++)
        frame[8 + 12*(i+1) +: 12] = walk_entries[used + i];
      walk_frames.push_back(frame);
    endfunction

    // TEST CASES FROM FILES
    function void load_case(input string name);
      string folder;
      int frames_total;
      int tests_total;
      longint entries_total;
      folder = {"tests/cases/", name, "/"};
      for (int i = 0; i < MAX_NODES; i++)
        case_tree[i] = UNREAD;
      for (int i = 0; i < 5; i++)
        case_meta[i] = '0;
      $readmemh({folder, "meta.hex"}, case_meta);
      $readmemh({folder, "tree.hex"}, case_tree);
      $readmemh({folder, "groups.hex"}, case_groups);
      $readmemh({folder, "frames.hex"}, case_frames);
      $readmemh({folder, "index.hex"}, case_index);
      $readmemh({folder, "tests.hex"}, case_tests);
      case_name = name;
      case_nodes = int'(case_meta[0]);
      case_group_count = int'(case_meta[1]);
      $display("case %s: %0d nodes, %0d groups, %0d tests, %0d frames, %0d entries", name, case_meta[0], case_meta[1],
               case_meta[2], case_meta[3], case_meta[4]);
      if (case_nodes < 1 || case_nodes > MAX_NODES || case_group_count < 1 || case_group_count > MAX_GROUPS ||
          case_meta[3] > MAX_FRAMES) begin
        fail($sformatf("case %s: meta.hex is missing or out of range", name));
        finish_run();
      end
      for (int i = 0; i < case_nodes; i++)
        if (case_tree[i] == UNREAD) begin
          fail($sformatf("case %s: tree.hex holds fewer than %0d nodes", name, case_nodes));
          finish_run();
        end

      frames_total = 0;
      tests_total = 0;
      entries_total = 0;
      for (int g = 0; g < case_group_count; g++) begin
        if (int'(case_index[g][31:16]) != frames_total)
          fail($sformatf("case %s: index.hex group %0d starts at frame %0d, not %0d", name, g, case_index[g][31:16], frames_total));
        frames_total = frames_total + int'(case_index[g][15:0]);
        tests_total = tests_total + int'(case_tests[g]);
      end
      for (int f = 0; f < frames_total && f < MAX_FRAMES; f++) begin
        logic [2:0] kind;
        kind = case_frames[f][7:5];
        if (kind == KIND_BODY)
          entries_total = entries_total + 10;
        else if (kind == KIND_START)
          entries_total = entries_total + 9;
        else if (kind == KIND_END)
          entries_total = entries_total + longint'(case_frames[f][19:8]);
        else if (kind == KIND_START_END)
          entries_total = entries_total + longint'(case_frames[f][31:20]);
      end
      if (frames_total != int'(case_meta[3]) || tests_total != int'(case_meta[2]) || entries_total != longint'(case_meta[4]))
        fail($sformatf("case %s: files give %0d frames, %0d tests, %0d entries against meta.hex", name, frames_total,
                       tests_total, entries_total));
    endfunction

    // SCOREBOARD
    function void add_walk(input logic [191:0] box, input logic [11:0] tag, input int file_group);
      int tests;
      int first;
      tests = model_walk(box, node_count);
      model_frames(tag);
      if (file_group >= 0 && mirror_is_case) begin
        int from;
        int count;
        from = int'(case_index[file_group][31:16]);
        count = int'(case_index[file_group][15:0]);
        if (count != walk_frames.size() || tests != int'(case_tests[file_group]))
          fail($sformatf("case %s group %0d: frames.hex has %0d frames and %0d tests, the bench's model %0d and %0d",
                         case_name, file_group, count, case_tests[file_group], walk_frames.size(), tests));
        else
          for (int i = 0; i < count; i++)
            if (case_frames[from + i] != {walk_frames[i][127:5], 5'b0})
              fail($sformatf("case %s group %0d frame %0d: frames.hex %032h, the bench's model %032h", case_name,
                             file_group, i, case_frames[from + i], walk_frames[i]));
      end
      if (walks >= MAX_WALKS) begin
        fail("bench walk table full");
        return;
      end
      first = expected_frames.size();
      foreach (walk_frames[i])
        expected_frames.push_back(walk_frames[i]);
      walk_first[walks] = first;
      walk_count[walks] = walk_frames.size();
      walk_tests[walks] = tests;
      walk_epoch[walks] = tx_epoch;
      walk_state[walks] = WALK_PENDING;
      walk_position[walks] = 0;
      walk_tag[walks] = tag;
      walk_lanes[walks] = ctrl_value;
      walk_slot[walks] = 5'h1F;
      walk_wrong[walks] = 0;
      walks = walks + 1;
      open_walks = open_walks + 1;
      expect_tests = expect_tests + tests;
      expect_walks = expect_walks + 1;
    endfunction

    function void expect_status(input logic [7:0] code, input logic [7:0] address, input logic [31:0] data,
                                input logic [31:0] mask, input logic [11:0] tag, input int id);
      status_t entry;
      entry.epoch = 32'(tx_epoch);
      entry.id = 32'(id);
      entry.code = code;
      entry.address = address;
      entry.data = data;
      entry.mask = mask;
      entry.tag = tag;
      expected_status.push_back(entry);
    endfunction

    // Everything in flight is lost at a chip reset, and the mirror returns to the reset values.
    function void forget_all();
      for (int w = first_open; w < walks; w++)
        if (walk_state[w] < WALK_DONE) begin
          walk_state[w] = WALK_DEAD;
          walks_cut = walks_cut + 1;
        end
      first_open = walks;
      open_walks = 0;
      for (int i = 0; i < 32; i++)
        slot_walk[i] = -1;
      expected_status.delete();
      tx_epoch = tx_epoch + 1;
      rx_epoch = tx_epoch;
      node_count = 0;
      mirror_is_case = 0;
      ctrl_value = 4'(8 | ((1 << lanes) - 1));
      scratch_value = '0;
      expect_tests = 0;
      expect_walks = 0;
      expect_refused = 0;
      stops_expected = rx_stops;
      for (int i = 0; i < MAX_NODES; i++)
        mirror_known[i] = 0;
    endfunction

    function void check_quiet(input real limit_us);
      if (beat_queue.size() > 0 || open_walks > 0 || expected_status.size() > 0 || stops_expected != rx_stops) begin
        fail($sformatf("not quiet after %0.0f us: %0d beats unsent, %0d walks open, %0d statuses due, %0d of %0d out_clk stops",
                       limit_us, beat_queue.size(), open_walks, expected_status.size(), rx_stops, stops_expected));
        for (int w = first_open; w < walks && w < first_open + 8; w++)
          if (walk_state[w] < WALK_DONE)
            $display("  open walk %0d: tag %0d, %0d of %0d frames", w, walk_tag[w], walk_position[w], walk_count[w]);
        if (expected_status.size() > 0)
          $display("  next status due: code %0h address %0h", expected_status[0].code, expected_status[0].address);
      end
    endfunction

    // PACKETS
    function void push_beat(input logic [15:0] beat, input int mark = MARK_NONE);
      beat_queue.push_back(beat);
      beat_mark.push_back(mark);
      refresh_front();
    endfunction

    function void flush_beats();
      beat_queue.delete();
      beat_mark.delete();
      refresh_front();
    endfunction

    // The mirror is left alone, for a write whose outcome the chip reports later.
    function void send_node_beats(input int address, input logic [127:0] node);
      push_beat({OP_NODE_WRITE, 1'b0, 11'(address)});
      for (int i = 0; i < 8; i++)
        push_beat(node[16*i +: 16]);
    endfunction

    function void send_node(input int address, input logic [127:0] node);
      send_node_beats(address, node);
      mirror[address] = node;
      mirror_known[address] = 1;
      node_count = 0;
      mirror_is_case = 0;
    endfunction

    function void send_commit(input int count);
      push_beat({OP_TREE_COMMIT, 12'(count)});
      mirror_is_case = 0;
      if (count >= 1 && count <= MAX_NODES) begin
        node_count = count;
      end else begin
        node_count = 0;
        expect_status(STATUS_BAD_COMMIT, 8'h00, 32'(count & 12'hFFF), 32'hFFFF_FFFF, 12'h000, -1);
      end
    endfunction

    function void send_group(input logic [191:0] box, input logic [11:0] tag, input int file_group = -1);
      push_beat({OP_GROUP, tag}, MARK_GROUP);
      for (int i = 0; i < 12; i++)
        push_beat(box[16*i +: 16]);
      if (node_count == 0) begin
        expect_status(STATUS_NO_TREE, 8'h00, 32'h0, 32'hFFFF_FFFF, tag, -1);
        expect_refused = expect_refused + 1;
      end else if (ctrl_value[2:0] == 3'b000) begin
        expect_status(STATUS_NO_LANE, 8'h00, 32'h0, 32'hFFFF_FFFF, tag, -1);
        expect_refused = expect_refused + 1;
      end else begin
        add_walk(box, tag, file_group);
      end
    endfunction

    function void send_reg_write(input logic [7:0] address, input logic [31:0] data);
      push_beat({OP_REG_WRITE, 4'h0, address});
      push_beat(data[15:0]);
      push_beat(data[31:16]);
      if (address == REG_CTRL)
        ctrl_value = data[3:0] & 4'(8 | ((1 << lanes) - 1));
      else if (address == REG_SCRATCH)
        scratch_value = data;
      else if (address == REG_CLEAR) begin
        if (data[0]) begin
          expect_tests = 0;
          expect_walks = 0;
          expect_refused = 0;
        end
      end
    endfunction

    // Returns the id under which the answer is filed in read_result.
    function void send_reg_read(input logic [7:0] address, input logic [31:0] data, input logic [31:0] mask, output int id,
                                input int mark = MARK_NONE);
      push_beat({OP_REG_READ, 4'h0, address}, mark);
      read_ids = read_ids + 1;
      id = read_ids;
      expect_status(STATUS_REG_READ, address, data, mask, 12'h000, id);
    endfunction

    function void check_reg(input logic [7:0] address, input logic [31:0] data, input logic [31:0] mask = 32'hFFFF_FFFF,
                            input int mark = MARK_NONE);
      int id;
      send_reg_read(address, data, mask, id, mark);
    endfunction

    function void send_nop();
      push_beat({OP_NOP, 12'(random32())});
    endfunction

    function void send_reserved(input logic [3:0] opcode);
      logic [15:0] header;
      header = {opcode, 12'(random32())};
      push_beat(header);
      expect_status(STATUS_BAD_OPCODE, 8'h00, {16'h0, header}, 32'hFFFF_FFFF, 12'h000, -1);
    endfunction

    function void send_core_reset(input int mark = MARK_CORE_RESET);
      push_beat({OP_CORE_RESET, 12'h000}, mark);
      expect_status(STATUS_CORE_RESET, 8'h00, 32'h0, 32'hFFFF_FFFF, 12'h000, -1);
      tx_epoch = tx_epoch + 1;
      expect_tests = 0;
      expect_walks = 0;
      expect_refused = 0;
    endfunction

    function void send_link_reset();
      push_beat({OP_LINK_RESET, 12'h000}, MARK_LINK_RESET);
    endfunction

    function void hold_begin();
      held_skid = skid_limit;
      held_gap = gap_percent;
      skid_limit = 0;
      gap_percent = 0;
      hold_host = 1;
      refresh_front();
    endfunction

    // TREES AND GROUPS
    // With visited_only set, only the nodes that the case's own walks test are written. That is
    // enough for exact lists of those groups and saves most of the load time of a large tree.
    function void send_case_tree(input bit visited_only = 0);
      bit used [0:MAX_NODES-1];
      for (int i = 0; i < MAX_NODES; i++)
        used[i] = !visited_only && i < case_nodes;
      if (visited_only) begin
        logic [127:0] saved [0:MAX_NODES-1];
        bit saved_known [0:MAX_NODES-1];
        for (int i = 0; i < case_nodes; i++) begin
          saved[i] = mirror[i];
          saved_known[i] = mirror_known[i];
          mirror[i] = case_tree[i];
          mirror_known[i] = 1;
        end
        for (int g = 0; g < case_group_count; g++) begin
          void'(model_walk(case_groups[g], case_nodes));
          foreach (walk_nodes[i])
            used[walk_nodes[i]] = 1;
        end
        for (int i = 0; i < case_nodes; i++) begin
          mirror[i] = saved[i];
          mirror_known[i] = saved_known[i];
        end
      end
      for (int i = 0; i < case_nodes; i++)
        if (used[i])
          send_node(i, case_tree[i]);
      send_commit(case_nodes);
      mirror_is_case = 1;
    endfunction

    function void send_case_groups(input int from = 0, input int count = -1);
      if (count < 0)
        count = case_group_count - from;
      for (int g = from; g < from + count; g++)
        send_group(case_groups[g], 12'(g), g);
    endfunction

    // A random tree in depth-first order, with the skip of each node past its subtree.
    // With a scale below 32, centers and boxes lie within 2**scale of one point, so distances come
    // in every magnitude and their low bits decide the tests.
    function void send_random_tree(input int count, input logic [15:0] root_radius, input int scale = 32,
                                   input int max_depth = 6);
      int depth [0:MAX_NODES];
      box_scale = scale;
      for (int i = 0; i < count; i++)
        depth[i] = i == 0 ? 0 : 1 + random_below(depth[i-1] < max_depth ? depth[i-1] + 1 : max_depth);
      depth[count] = 0;
      for (int i = 0; i < count; i++) begin
        logic [127:0] node;
        int skip;
        skip = 0;
        for (int j = i + 1; j < count && skip == 0; j++)
          if (depth[j] <= depth[i])
            skip = j;
        node = '0;
        for (int axis = 0; axis < 3; axis++)
          node[32*axis +: 32] = i == 0 ? 32'h8000_0000 : scale < 32 ? near_middle(scale) : random32();
        if (i == 0)
          node[111:96] = root_radius;
        else if (scale < 32)
          node[111:96] = {6'(random_below(2 * scale - 6)), 10'(random32())};
        else
          node[111:96] = {6'(40 + random_below(20)), 10'(random32())};
        node[122:112] = 11'(skip);
        node[123] = depth[i+1] <= depth[i] || i == count - 1;
        node[127:124] = node[123] ? 4'(random32()) : 4'h0;
        send_node(i, node);
      end
      send_commit(count);
    endfunction

    // Subtrees of four nodes in a row, ending on a leaf at count - 1, with count = 4 * subtrees + 3.
    // BOX_FAR opens the first node of each subtree and accepts the second, so its walk descends
    // onto 4j+1 and skips to 4j+4, until it descends onto the last leaf. Nodes 4j+3 are never
    // tested, and the node after each tested node is 4j+1, 4j+2 or the count.
    function void send_chain_tree(input int subtrees);
      int count;
      count = 4 * subtrees + 3;
      for (int i = 0; i < count; i++) begin
        logic [127:0] node;
        node = '0;
        for (int axis = 0; axis < 3; axis++)
          node[32*axis +: 32] = 32'h8000_0000;
        node[111:96] = (i % 4 == 1 && i != count - 2) ? 16'h0000 : 16'hFC00;
        node[122:112] = 11'(i % 4 == 0 ? i + 4 : i % 4 == 1 ? i + 3 : i + 1);
        node[123] = i % 4 >= 2;
        send_node(i, node);
      end
      send_commit(count);
    endfunction

    // Nodes at the origin with the least radius, which a box at the origin opens. A chain is all
    // leaves, each skipping to the next; otherwise only the last node is a leaf.
    function void send_origin_tree(input int count, input bit chain);
      for (int i = 0; i < count; i++) begin
        logic [127:0] node;
        node = '0;
        node[123] = chain || i == count - 1;
        node[122:112] = chain && i < count - 1 ? 11'(i + 1) : 11'd0;
        send_node(i, node);
      end
      send_commit(count);
    endfunction

    function logic [31:0] near_middle(input int scale);
      logic [31:0] offset;
      offset = random32() & ((32'h1 << random_below(scale + 1)) - 32'h1);
      return random32() % 2 == 0 ? 32'h8000_0000 + offset : 32'h8000_0000 - offset;
    endfunction

    function logic [191:0] random_box();
      logic [191:0] box;
      if (box_scale < 32) begin
        for (int axis = 0; axis < 3; axis++) begin
          logic [31:0] low;
          logic [31:0] high;
          low = near_middle(box_scale);
          high = near_middle(box_scale);
          box[32*axis +: 32] = low < high ? low : high;
          box[96 + 32*axis +: 32] = low < high ? high : low;
          if (random32() % 2 == 0)
            box[96 + 32*axis +: 32] = box[32*axis +: 32];
        end
        return box;
      end
      for (int axis = 0; axis < 3; axis++) begin
        logic [31:0] center;
        logic [31:0] half;
        center = random32();
        half = random32() >> (1 + random_below(8));
        box[32*axis +: 32] = center > half ? center - half : 32'h0;
        box[96 + 32*axis +: 32] = 32'hFFFF_FFFF - center > half ? center + half : 32'hFFFF_FFFF;
      end
      return box;
    endfunction

    function logic [11:0] next_tag();
      synthetic_tags = synthetic_tags + 1;
      return 12'(12'h800 | (synthetic_tags & 12'h7FF));
    endfunction

    function void random_traffic(input int packets);
      for (int p = 0; p < packets; p++) begin
        int pick;
        pick = random_below(100);
        if (pick < 55)
          send_group(random_box(), next_tag());
        else if (pick < 62)
          send_group(BOX_ALL, next_tag());
        else if (pick < 70)
          check_reg(REG_SCRATCH, scratch_value);
        else if (pick < 75)
          check_reg(REG_ID, {16'h7E05, 8'(lanes), 8'h01});
        else if (pick < 80)
          check_reg(REG_STATUS, {4'h0, 12'(node_count), 14'h0, 1'b0, node_count > 0}, 32'hFFFF_FFFD);
        else if (pick < 85)
          check_reg(REG_TESTS, 32'h0, 32'h0);
        else if (pick < 90)
          send_nop();
        else if (pick < 94)
          send_reserved(4'(8 + random_below(8)));
        else if (pick < 97)
          send_reg_write(8'(8'h20 + random_below(16)), random32());
        else
          check_reg(8'(8'h30 + random_below(64)), 32'h0);
      end
    endfunction

    // Sends groups of the small case until the walks queued hold more frames than the list buffer.
    function void send_frames_beyond(input int frames);
      int start;
      start = expected_frames.size();
      while (expected_frames.size() - start < frames) begin
        send_case_groups();
        for (int i = 0; i < 4; i++)
          send_group(BOX_ALL, next_tag());
      end
    endfunction

    // REGISTERS AND RESETS
    function void check_reset_values();
      check_reg(REG_CTRL, {28'h0, 4'(8 | ((1 << lanes) - 1))});
      check_reg(REG_STATUS, 32'h0);
      check_reg(REG_SCRATCH, 32'h0);
      check_reg(REG_GROUPS_DONE, 32'h0);
      check_reg(REG_TESTS, 32'h0);
      check_reg(REG_REFUSED, 32'h0);
      check_reg(REG_BUSY_CYCLES, 32'h0);
      for (int b = 0; b < 4; b++)
        check_reg(8'(REG_BANK_LAT + b), MONITOR_RESET);
      check_reg(REG_LOOP, MONITOR_RESET);
    endfunction

    function void first_access_after_core_reset(input int mark);
      check_reg(REG_TESTS, 32'h0, 32'hFFFF_FFFF, mark);
      check_reg(REG_SCRATCH, scratch_value);
      check_reg(REG_STATUS, {4'h0, 12'(node_count), 16'h0001});
      check_reg(REG_LOOP, MONITOR_RESET);
      check_reg(REG_BANK_LAT + 8'(random_below(4)), MONITOR_RESET);
      send_group(random_box(), next_tag());
      send_group(BOX_ALL, next_tag());
    endfunction

    function void after_chip_reset();
      check_reg(REG_ID, {16'h7E05, 8'(lanes), 8'h01}, 32'hFFFF_FFFF, MARK_FIRST);
      check_reset_values();
      send_group(random_box(), next_tag());
      send_random_tree(24, 16'hA000, random_below(2) == 0 ? 32 : 8 + random_below(16));
      for (int i = 0; i < 4; i++)
        send_group(random_box(), next_tag());
      send_group(BOX_ALL, next_tag());
    endfunction

  endclass

  host_board board = new;

  // REGISTER READS
  task automatic read_reg(input logic [7:0] address, output logic [31:0] data);
    int id;
    realtime start;
    board.send_reg_read(address, 32'h0, 32'h0, id);
    start = $realtime;
    while (!read_result.exists(id) && $realtime - start < 200000.0)
      #100;
    if (!read_result.exists(id)) begin
      fail($sformatf("no answer to a REG_READ of register %02h", address));
      data = '0;
    end else begin
      data = read_result[id];
    end
  endtask

  // WAITING
  task automatic wait_sent();
    while (beat_queue.size() > 0)
      @(posedge in_clk);
  endtask

  task automatic wait_link(input int cycles);
    repeat (cycles) @(posedge in_clk);
  endtask

  // Waits until every packet is taken, every walk has ended or been cut and every status has come.
  task automatic wait_quiet(input real limit_us = 400.0);
    realtime start;
    start = $realtime;
    while ((beat_queue.size() > 0 || open_walks > 0 || expected_status.size() > 0 || stops_expected != rx_stops ||
            command_watches > 0) && $realtime - start < limit_us * 1000.0)
      #100;
    board.check_quiet(limit_us);
  endtask

  // Waits until in_ready has been low for some link cycles, which only back-pressure does for long.
  task automatic wait_ready_low(input int cycles, input int limit);
    int low;
    int waited;
    low = 0;
    waited = 0;
    while (low < cycles && waited < limit) begin
      @(posedge in_clk);
      low = in_ready ? 0 : low + 1;
      waited = waited + 1;
    end
    if (low < cycles)
      fail($sformatf("in_ready never stayed low for %0d link cycles: back-pressure did not reach the input link", cycles));
  endtask

  // LOCKED INPUT
  int ready_low_cycles = 0;
  int ready_low_limit = 0;                  // 0 leaves in_ready unwatched

  always @(posedge in_clk) begin
    ready_low_cycles = in_ready || !rst_n ? 0 : ready_low_cycles + 1;
    if (ready_low_limit > 0 && ready_low_cycles == ready_low_limit) begin
      fail($sformatf("in_ready low for %0d link cycles with %0d beats unsent", ready_low_limit, beat_queue.size()));
      finish_run();
    end
  end

  // Packets queued between these two are sent from the first edge at which in_ready is high again.
  int held_skid = 0;
  int held_gap = 0;

  task automatic hold_release_when_low();
    int cycles;
    cycles = 0;
    while (in_ready && cycles < 20) begin
      @(posedge in_clk);
      #1;
      cycles = cycles + 1;
    end
    if (in_ready)
      fail("in_ready did not fall after a reset command");
    hold_host = 0;
    refresh_front();
    wait_sent();
    skid_limit = held_skid;
    gap_percent = held_gap;
  endtask

  // RST_N PULSES
  task automatic chip_reset(input real length_ns, input bit test = 1'b0);
    rst_n = 1'b0;
    hold_host = 1;
    board.flush_beats();
    board.forget_all();
    #(length_ns / 2.0);
    test_mode = test;
    out_half = test ? period_ns : 10.0;
    #(length_ns / 2.0);
    rst_n = 1'b1;
    hold_host = 0;
    refresh_front();
    fork
      watch_release();
    join_none
  endtask

  // rst_n pulse with clk held low throughout, then clk started again. Only for test mode, where the
  // reset synchronizers are bypassed, so no register may need a clock edge to reach its reset value.
  task automatic chip_reset_stopped(input real length_ns);
    clk_stopped = 1;
    wait (!clk);
    #(period_ns);
    rst_n = 1'b0;
    hold_host = 1;
    board.flush_beats();
    board.forget_all();
    #(length_ns);
    rst_n = 1'b1;
    #(period_ns);
    hold_host = 0;
    refresh_front();
    clk_stopped = 0;
    fork
      watch_release();
    join_none
  endtask

  task automatic watch_release();
    int cycles;
    bit toggled;
    logic last_out_clk;
    cycles = 0;
    toggled = 0;
    last_out_clk = out_clk;
    while (rst_n && cycles < 8 && !in_ready) begin
      @(posedge in_clk);
      #1;
      cycles = cycles + 1;
    end
    if (rst_n && !in_ready)
      fail("in_ready still low 8 link cycles after rst_n rose");
    for (int i = 0; i < 8 && rst_n && !toggled; i++) begin
      @(posedge in_clk);
      #1;
      toggled = out_clk != last_out_clk;
    end
    if (rst_n && !toggled)
      fail("out_clk not toggling after rst_n rose");
  endtask

  task automatic read_id();
    logic [31:0] value;
    read_reg(REG_ID, value);
    if (value[31:16] != 16'h7E05 || value[7:0] != 8'h01 || !(value[15:8] == 8'd2 || value[15:8] == 8'd3))
      fail($sformatf("ID reads %08h", value));
    else
      lanes = int'(value[15:8]);
    $display("ID %08h: %0d lanes", value, lanes);
    ctrl_value = 4'(8 | ((1 << lanes) - 1));
  endtask

  task automatic start_chip();
    ready_mode = READY_HIGH;
    chip_reset(150.0 + real'(random_below(20000)) / 1000.0);
    read_id();
    board.check_reg(REG_CTRL, {28'h0, ctrl_value});
  endtask

  // REGISTER CHECKS
  task automatic check_counters();
    wait_quiet();
    board.check_reg(REG_TESTS, 32'(expect_tests));
    board.check_reg(REG_GROUPS_DONE, 32'(expect_walks));
    board.check_reg(REG_REFUSED, 32'(expect_refused));
  endtask

  // Every bank measured, least equal to most, and the same fixed latency for all banks.
  task automatic check_bank_latency(output int latency);
    logic [31:0] value [0:3];
    latency = 0;
    wait_quiet();
    for (int b = 0; b < 4; b++)
      read_reg(8'(REG_BANK_LAT + b), value[b]);
    for (int b = 0; b < 4; b++) begin
      $display("BANK_LAT%0d = %08h: least %0d, most %0d, %0d reads", b, value[b], value[b][7:0], value[b][15:8], value[b][31:16]);
      if (value[b][31:16] == 16'h0)
        fail($sformatf("bank %0d measured no read", b));
      else if (value[b][7:0] != value[b][15:8])
        fail($sformatf("bank %0d read latency varies from %0d to %0d cycles", b, value[b][7:0], value[b][15:8]));
      else if (value[b][15:0] != value[0][15:0])
        fail($sformatf("bank %0d read latency %0d differs from bank 0's %0d", b, value[b][15:8], value[0][15:8]));
      else if (value[b][15:8] != 8'(READ_LATENCY))
        fail($sformatf("bank %0d read latency %0d cycles, not %0d", b, value[b][15:8], READ_LATENCY));
      if (int'(value[b][15:8]) > latency)
        latency = int'(value[b][15:8]);
    end
  endtask

  task automatic check_loop(output int most);
    logic [31:0] value;
    read_reg(REG_LOOP, value);
    $display("LOOP = %08h: least %0d, most %0d, %0d loops", value, value[7:0], value[15:8], value[31:16]);
    most = int'(value[15:8]);
    if (value[31:16] == 16'h0)
      fail("no skip loop measured");
    else if (value[7:0] != value[15:8])
      fail($sformatf("skip loop varies from %0d to %0d cycles, though a result comes a fixed time after its grant",
                     value[7:0], value[15:8]));
    else if (value[15:8] != 8'(SKIP_LOOP))
      fail($sformatf("skip loop %0d cycles, not %0d", value[15:8], SKIP_LOOP));
  endtask

  // RUN END
  function automatic void finish_run();
    int total;
    total = errors + host_errors + rx_errors;
    $display("summary: %0d walks ended, %0d cut, %0d statuses, %0d frames, %0d words, %0d out_clk stops, %0d frames resent",
             walks_done, walks_cut, statuses_seen, rx_frames, rx_words, rx_stops, rx_resent);
    $display("summary: host skid at most %0d beats, at most %0d word starts after out_ready low", host_skid_most,
             rx_starts_low_most);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total);
    $finish;
  endfunction

  // WORKLOAD
  task automatic run_workload();
    int latency;
    int loop;
    logic [31:0] value;
    longint walk_cycles;
    board.load_case("workload");
    start_chip();
    skid_limit = 4;
    board.send_case_tree();
    board.check_reg(REG_STATUS, {4'h0, 12'(case_nodes), 16'h0001});
    wait_quiet();
    board.send_reg_write(REG_CLEAR, 32'h3);
    wait_quiet();
    first_group_cycle = -1;
    board.send_case_groups();
    wait_quiet(2000.0);
    walk_cycles = last_walk_cycle - first_group_cycle;
    if (walks_done != case_group_count)
      fail($sformatf("%0d of %0d groups came back", walks_done, case_group_count));

    read_reg(REG_TESTS, value);
    if (value != case_meta[2])
      fail($sformatf("TESTS reads %0d, the data gives %0d", value, case_meta[2]));
    read_reg(REG_GROUPS_DONE, value);
    if (value != case_meta[1])
      fail($sformatf("GROUPS_DONE reads %0d, the data gives %0d", value, case_meta[1]));
    read_reg(REG_BUSY_CYCLES, value);
    $display("BUSY_CYCLES = %0d", value);
    if (longint'(value) > walk_cycles || longint'(value) * lanes < longint'(case_meta[2]))
      fail($sformatf("BUSY_CYCLES %0d outside %0d to %0d", value, longint'(case_meta[2]) / lanes, walk_cycles));
    read_reg(REG_STATUS, value);
    if (value != {4'h0, 12'(case_nodes), 16'h0001})
      fail($sformatf("STATUS reads %08h after the workload", value));
    check_bank_latency(latency);
    check_loop(loop);

    $display("FIGURE tests_per_lane_cycle %0.4f", real'(case_meta[2]) / (real'(walk_cycles) * lanes));
    $display("FIGURE walk_cycles %0d", walk_cycles);
    $display("FIGURE tree_nodes %0d", value[27:16]);
    $display("FIGURE bank_latency_cycles %0d", latency);
    $display("FIGURE skip_loop_cycles %0d", loop);
  endtask

  // BANKS
  // The list buffer is filled with out_ready low until the lanes stall with walks at the root,
  // then out_ready rises and every lane resumes in the same cycle on the same nodes.
  task automatic release_burst(input logic [3:0] ctrl, input int fillers, input int walkers);
    board.send_reg_write(REG_CTRL, {28'h0, ctrl});
    wait_quiet();
    ready_mode = READY_LOW;
    for (int i = 0; i < fillers; i++)
      board.send_group(BOX_FAR, board.next_tag());
    for (int i = 0; i < walkers; i++)
      board.send_group(BOX_ALL, board.next_tag());
    wait_ready_low(200, 20000);
    ready_mode = READY_HIGH;
    wait_quiet();
  endtask

  task automatic run_banks();
    int latency;
    int loop;
    board.load_case("small");
    start_chip();
    skid_limit = 4;
    board.send_case_tree();
    board.send_reg_write(REG_CLEAR, 32'h3);
    board.send_case_groups();
    wait_quiet();
    check_bank_latency(latency);
    check_loop(loop);
    $display("FIGURE bank_latency_cycles %0d", latency);
    $display("FIGURE skip_loop_cycles %0d", loop);

    board.send_random_tree(64, 16'h0000);
    release_burst(4'(8 | ((1 << lanes) - 1)), 300, 6 * lanes);
    release_burst(4'b0011, 300, 12);
    board.send_reg_write(REG_CTRL, {28'h0, 4'(8 | ((1 << lanes) - 1))});
    check_bank_latency(latency);
    check_counters();
  endtask

  // CORE RESET

  task automatic run_resets_core();
    bit done;
    start_chip();
    board.send_random_tree(48, 16'hA000, 12);
    board.send_reg_write(REG_SCRATCH, random32());
    board.check_reg(REG_SCRATCH, scratch_value);
    wait_quiet();
    for (int round = 0; round < (rounds > 0 ? rounds : 20); round++) begin
      int variant;
      variant = round % 4;
      skid_limit = round % 3 == 0 ? 0 : 4;
      gap_percent = random_below(3) == 0 ? 20 : 0;
      ready_mode = random_below(3) == 0 ? READY_STRETCH : READY_HIGH;
      board.random_traffic(4 + random_below(10));
      wait_link(random_below(300));
      // sweep the command over the cycles of the transfer of the last packet
      board.send_group(board.random_box(), board.next_tag());
      if (round % 2 == 0)
        board.check_reg(REG_SCRATCH, scratch_value);
      wait_sent();
      wait_link(round % 16);
      case (variant)
        0: board.send_core_reset();
        1: begin
          board.send_core_reset();
          board.send_link_reset();
        end
        2: begin
          board.send_link_reset();
          board.send_core_reset();
        end
        default: begin
          board.send_core_reset();
          board.first_access_after_core_reset(MARK_NONE);
        end
      endcase
      if (variant != 3) begin
        wait_sent();
        board.hold_begin();
        board.first_access_after_core_reset(MARK_FIRST);
        hold_release_when_low();
      end
      wait_quiet();
      ready_mode = READY_HIGH;
    end
    gap_percent = 0;

    // two commands back to back act one after the other, each with its own status
    for (int i = 0; i < 4; i++)
      board.send_group(BOX_ALL, board.next_tag());
    board.send_core_reset();
    board.send_core_reset();
    board.first_access_after_core_reset(MARK_NONE);
    wait_quiet();

    // held write of the root, behind every slot
    held_write_reset(0, {mirror[0][127:124], 1'b1, 11'd0, mirror[0][111:0]}, 6 * lanes, BOX_ALL, 20,
                     board.next_tag(), done);
    for (int i = 0; i < 4; i++)
      board.send_group(board.random_box(), board.next_tag());
    check_counters();

    held_write_sweep();
    board.send_reg_write(REG_CTRL, {28'h0, 4'(8 | ((1 << lanes) - 1))});
    check_counters();
  endtask

  // HELD NODE WRITE
  // A core reset comes delay link cycles behind a node write that walks hold. It either drops the
  // write or finds it done and the tree uncommitted. STATUS bit 0 tells which, and the mirror
  // follows it before the group of tag checks the node.
  task automatic held_write_reset(input int address, input logic [127:0] node, input int walkers, input logic [191:0] box,
                                  input int delay, input logic [11:0] tag, output bit done);
    logic [31:0] value;
    int kept;
    string outcome;
    kept = node_count;
    for (int i = 0; i < walkers; i++)
      board.send_group(box, board.next_tag());
    board.send_node_beats(address, node);
    wait_sent();
    wait_link(delay);
    board.send_core_reset();
    read_reg(REG_STATUS, value);
    done = !value[0];
    outcome = done ? "done" : "dropped";
    $display("held write of node %0d, core reset %0d link cycles behind it: STATUS %08h, write %s", address, delay, value,
             outcome);
    if (value != {4'h0, 12'(kept), 15'h0, !done})
      fail($sformatf("STATUS reads %08h after a core reset, expected %08h", value, {4'h0, 12'(kept), 15'h0, !done}));
    if (done) begin
      mirror[address] = node;
      mirror_known[address] = 1;
      node_count = 0;
      mirror_is_case = 0;
    end
    // The check walk reads ahead, which keeps it short.
    board.send_reg_write(REG_CTRL, {28'h0, ctrl_value | 4'h8});
    board.send_commit(kept);
    board.send_group(box, tag);
    wait_quiet();
  endtask

  // Five resets come inside walks of 3,600 cycles. Then the walks are cut short by a commit of 64
  // nodes, and the delay is halved down to the link cycle at which the write gets through.
  task automatic held_write_sweep();
    logic [127:0] inner;
    logic [127:0] leaf;
    int walk_end;
    int early;
    int late;
    int waited;
    longint start;
    bit done;
    bit seen [2];
    string outcome;
    inner = '0;
    leaf = '0;
    leaf[123] = 1'b1;
    board.send_origin_tree(512, 0);
    board.send_reg_write(REG_CTRL, {28'h0, 4'((1 << lanes) - 1)});
    wait_quiet();
    for (int i = 0; i < 5; i++) begin
      board.send_reg_write(REG_CTRL, {28'h0, 4'((1 << lanes) - 1)});
      held_write_reset(5, leaf, lanes, BOX_ORIGIN, 100 + random_below(401), 12'h055, done);
      if (done) begin
        board.send_node(5, inner);
        board.send_commit(512);
      end
    end

    board.send_reg_write(REG_CTRL, {28'h0, 4'((1 << lanes) - 1)});
    board.send_commit(64);
    for (int i = 0; i < lanes; i++)
      board.send_group(BOX_ORIGIN, board.next_tag());
    board.send_node_beats(5, inner);
    wait_sent();
    start = link_cycles;
    waited = 0;
    while (open_walks > 0 && waited < 20000) begin
      @(posedge in_clk);
      waited = waited + 1;
    end
    walk_end = int'(link_cycles - start);
    $display("held write: short walks end %0d link cycles after the write", walk_end);
    node_count = 0;
    board.send_commit(64);
    wait_quiet();

    early = walk_end - 40;
    late = walk_end + 8;
    seen[0] = 0;
    seen[1] = 0;
    while (late - early > 1) begin
      int delay;
      delay = (early + late) / 2;
      board.send_reg_write(REG_CTRL, {28'h0, 4'((1 << lanes) - 1)});
      held_write_reset(5, leaf, lanes, BOX_ORIGIN, delay, 12'h055, done);
      seen[done] = 1;
      if (done) begin
        late = delay;
        board.send_node(5, inner);
        board.send_commit(64);
      end else begin
        early = delay;
      end
    end
    outcome = seen[1] ? "done" : "dropped";
    if (seen[0] && seen[1])
      $display("held write: dropped by a core reset %0d link cycles behind it, done by one %0d cycles behind", early, late);
    else
      fail($sformatf("every core reset from %0d to %0d link cycles behind a held node write found it %s", walk_end - 40,
                     walk_end + 8, outcome));
  endtask

  // LINK RESET
  task automatic run_resets_link();
    start_chip();
    board.send_random_tree(64, 16'hA000, 16);
    board.send_reg_write(REG_SCRATCH, random32());
    wait_quiet();
    for (int round = 0; round < (rounds > 0 ? rounds : 20); round++) begin
      skid_limit = round % 3 == 0 ? 0 : 4;
      ready_mode = random_below(4) == 0 ? READY_STRETCH : READY_HIGH;
      board.random_traffic(6 + random_below(10));
      for (int i = 0; i < 4; i++)
        board.send_group(BOX_ALL, board.next_tag());
      wait_link(20 + random_below(200));
      wait_sent();
      wait_link(round % 16);
      board.send_link_reset();
      if (round % 4 == 1) begin
        board.send_core_reset();
        board.first_access_after_core_reset(MARK_NONE);
      end else if (round % 4 == 2) begin
        board.send_group(board.random_box(), board.next_tag());
      end else begin
        wait_sent();
        board.hold_begin();
        board.check_reg(REG_SCRATCH, scratch_value, 32'hFFFF_FFFF, MARK_FIRST);
        board.send_group(board.random_box(), board.next_tag());
        hold_release_when_low();
      end
      wait_quiet();
    end
    ready_mode = READY_HIGH;
    check_counters();
  endtask

  // CHIP RESET

  task automatic run_resets_chip();
    start_chip();
    board.send_random_tree(32, 16'hA000, 10);
    wait_quiet();
    for (int round = 0; round < (rounds > 0 ? rounds : 14); round++) begin
      int variant;
      variant = round % 4;
      skid_limit = round % 2 == 0 ? 0 : 4;
      ready_mode = random_below(3) == 0 ? READY_STRETCH : READY_HIGH;
      board.send_reg_write(REG_SCRATCH, random32());
      board.send_reg_write(REG_CTRL, {28'h0, 4'(random_below(2) << 3 | ((1 << lanes) - 1))});
      board.random_traffic(6 + random_below(10));
      for (int i = 0; i < 4; i++)
        board.send_group(BOX_ALL, board.next_tag());
      wait_link(random_below(200));
      case (variant)
        0: #(real'(random_below(10000)) / 1000.0);
        1: begin
          wait_sent();
          board.send_core_reset();
          wait_sent();
          wait_link(round % 12);
        end
        2: begin
          wait_sent();
          board.send_link_reset();
          wait_sent();
          wait_link(round % 16);
        end
        default: begin
          wait_sent();
          board.send_core_reset();
          board.send_link_reset();
          wait_sent();
          wait_link(round % 8);
        end
      endcase
      #(real'(random_below(10000)) / 1000.0);
      chip_reset(100.0);
      board.after_chip_reset();
      wait_quiet();
    end
    ready_mode = READY_HIGH;
    check_counters();

    // In test mode rst_n comes with the clock stopped, once in each cycle of a core reset
    // handshake. The levels between the domains are high then, and every synchronizer stage must
    // take its reset value from rst_n alone.
    chip_reset(100.0, 1'b1);
    board.after_chip_reset();
    wait_quiet();
    for (int cycle = 0; cycle < 16; cycle++) begin
      int taken;
      board.random_traffic(2 + random_below(4));
      board.send_group(BOX_ALL, board.next_tag());
      wait_sent();
      taken = core_resets_taken;
      board.send_core_reset();
      while (core_resets_taken == taken && rst_n)
        @(posedge clk);
      repeat (cycle)
        @(posedge clk);
      #(period_ns / 4.0);
      chip_reset_stopped(100.0);
      board.after_chip_reset();
      wait_quiet(100.0);
    end

    // The clock is also stopped for rst_n while the list buffer takes frames, in 12 consecutive
    // core cycles of the same traffic, because the bench cannot see which cycle writes the second
    // word of a frame. A frame cut in half by the reset must be dropped, and no word may leave the
    // chip before the next packet.
    skid_limit = 4;
    for (int cycle = 0; cycle < 12; cycle++) begin
      int words_before;
      board.send_origin_tree(16, 1);
      for (int lane = 0; lane < lanes; lane++)
        board.send_group(BOX_ORIGIN, board.next_tag());
      for (int i = 0; i < 24; i++)
        board.check_reg(REG_SCRATCH, scratch_value);
      wait_sent();
      repeat (cycle)
        @(posedge clk);
      #(period_ns / 4.0);
      chip_reset_stopped(100.0);

      // nothing out before a packet
      words_before = rx_words;
      wait_link(32);
      if (rx_words != words_before)
        fail($sformatf("%0d words left the chip after a stopped rst_n, with no packet since", rx_words - words_before));
      board.check_reg(REG_ID, {16'h7E05, 8'(lanes), 8'h01});
      wait_quiet(100.0);
    end

    chip_reset(100.0);
    read_id();
    board.check_reset_values();
  endtask

  // EDGE CASES
  task automatic run_edges();
    logic [31:0] value;
    int stale_count;
    start_chip();
    skid_limit = 2;

    // groups with no tree, and reserved opcodes
    for (int i = 0; i < 3; i++) begin
      board.send_group(board.random_box(), board.next_tag());
      board.send_nop();
    end
    for (int op = 8; op < 16; op++)
      board.send_reserved(4'(op));
    board.check_reg(REG_REFUSED, 32'd3);
    board.check_reg(REG_STATUS, 32'h0);

    // bad commit counts leave the tree uncommitted
    board.load_case("one_node");
    board.send_node(0, case_tree[0]);
    board.send_commit(0);
    board.send_commit(2049);
    board.send_commit(4095);
    board.check_reg(REG_STATUS, 32'h0);
    board.send_group(board.random_box(), board.next_tag());
    board.check_reg(REG_REFUSED, 32'd4);
    wait_quiet();

    // one-node tree
    board.send_case_tree();
    board.send_case_groups();
    for (int i = 0; i < 8; i++)
      board.send_group(board.random_box(), board.next_tag());
    wait_quiet();

    // full tree ending on leaf 2047
    board.load_case("last_leaf");
    board.send_case_tree(1);
    board.send_case_groups();
    wait_quiet();

    // a smaller tree over a larger one, committed at the larger size, walks over stale nodes
    board.load_case("small");
    board.send_case_tree();
    board.send_case_groups();
    stale_count = case_nodes;
    board.load_case("backward_skip");
    board.send_case_tree();
    board.send_case_groups();
    wait_quiet();
    board.send_commit(stale_count);
    for (int i = 0; i < 16; i++)
      board.send_group(board.random_box(), board.next_tag());
    board.send_group(BOX_ALL, board.next_tag());
    wait_quiet();

    // tree reloads queued right behind the last groups of a tree
    board.load_case("small");
    for (int round = 0; round < 2; round++) begin
      board.send_case_tree();
      board.send_case_groups();
      if (round % 2 == 1)
        wait_link(10 * round);
      board.send_random_tree(40 + 8 * round, 16'hA000, round == 0 ? 11 : 14);
      for (int i = 0; i < 12; i++)
        board.send_group(board.random_box(), board.next_tag());
      board.send_group(BOX_ALL, board.next_tag());
    end
    wait_quiet();

    // short walks that end while their prefetch is still in flight, and new groups into their slots
    board.send_random_tree(120, 16'h0000);
    for (int i = 0; i < 120; i++) begin
      board.send_group(BOX_FAR, board.next_tag());
      if (i % 12 == 0)
        board.send_group(BOX_ALL, board.next_tag());
      if (i % 3 == 0)
        board.send_group(board.random_box(), board.next_tag());
    end
    wait_quiet();
    read_reg(REG_STATUS, value);
    if (value != {4'h0, 12'd120, 16'h0001})
      fail($sformatf("STATUS reads %08h", value));
    check_counters();
  endtask

  // BACK-PRESSURE

  task automatic run_backpressure();
    int first;
    int waited;
    board.load_case("small");
    start_chip();
    skid_limit = 4;

    // status frames alone fill the list buffer, and the decoder holds every answer until there is room
    ready_mode = READY_LOW;
    for (int i = 0; i < 300; i++) begin
      board.send_group(board.random_box(), board.next_tag());
      if (i % 16 == 0)
        board.check_reg(REG_SCRATCH, scratch_value);
      if (i % 23 == 0)
        board.send_reserved(4'(8 + i % 8));
      if (i % 37 == 0)
        board.send_commit(0);
    end
    board.check_reg(REG_REFUSED, 32'd300);
    wait_ready_low(200, 40000);
    ready_mode = READY_HIGH;
    wait_quiet();

    // refused groups alone fill the list buffer, and each one is still answered and counted
    ready_mode = READY_LOW;
    for (int i = 0; i < 300; i++)
      board.send_group(board.random_box(), board.next_tag());
    wait_ready_low(200, 40000);
    ready_mode = READY_HIGH;
    check_counters();

    board.send_case_tree();
    ready_mode = READY_LOW;
    board.send_frames_beyond(350);
    wait_ready_low(400, 40000);
    wait_link(1000);
    ready_mode = READY_HIGH;
    wait_quiet();

    ready_mode = READY_TOGGLE;
    board.send_frames_beyond(100);
    wait_quiet();

    ready_mode = READY_STRETCH;
    board.send_frames_beyond(200);
    wait_quiet(1000.0);

    ready_mode = READY_LOW;
    board.send_frames_beyond(400);
    wait_ready_low(100, 40000);
    ready_mode = READY_HIGH;
    wait_quiet();
    check_counters();

    // With the list buffer full and walks stalled in every slot, an answer waits for room. Packets
    // that give no answer are still taken behind it, so in_ready stays high through them.
    board.send_random_tree(800, 16'hA000);
    wait_quiet();
    ready_mode = READY_LOW;
    first = expected_frames.size();
    for (int i = 0; i < 6 * lanes; i++)
      board.send_group(BOX_ALL, board.next_tag());
    if (expected_frames.size() - first < 256 + 12 * lanes + 64)
      fail($sformatf("bench: %0d frames do not fill the list buffer", expected_frames.size() - first));
    wait_sent();
    wait_link(8000);
    board.check_reg(REG_SCRATCH, scratch_value);
    for (int i = 0; i < 48; i++) begin
      board.send_nop();
      if (i % 8 == 3)
        board.send_reg_write(REG_SCRATCH, random32());
    end
    waited = 0;
    while (beat_queue.size() > 0 && waited < 2000) begin
      @(posedge in_clk);
      waited = waited + 1;
    end
    if (beat_queue.size() > 0)
      fail($sformatf("%0d beats of NOP and REG_WRITE packets not taken behind an answer that waits for room",
                     beat_queue.size()));
    ready_mode = READY_HIGH;
    board.check_reg(REG_SCRATCH, scratch_value);
    wait_quiet();
    check_counters();
    if (host_skid_most != 4)
      fail($sformatf("the host never used its full skid (at most %0d beats)", host_skid_most));

    // core resets behind a full list buffer
    board.send_origin_tree(1600 / lanes, 1);
    reset_behind_full_buffer(1);
    reset_behind_full_buffer(2);
    check_counters();
  endtask

  // Two walks per lane on the chain fill the list buffer while out_ready is low. One command is
  // followed by a group, two by a register read, and out_ready rises once the packet behind them
  // has had time to reach the list buffer.
  task automatic reset_behind_full_buffer(input int commands);
    int first;
    int frames_before;
    wait_quiet();
    ready_mode = READY_LOW;
    first = expected_frames.size();
    for (int i = 0; i < 2 * lanes; i++)
      board.send_group(BOX_ORIGIN, board.next_tag());
    if (expected_frames.size() - first < 300)
      fail($sformatf("bench: %0d frames do not fill the list buffer", expected_frames.size() - first));
    wait_sent();
    wait_link(FILL_CYCLES);
    frames_before = frames_checked;
    reset_frame = -1;
    skid_limit = 4;
    gap_percent = 0;
    repeat (commands)
      board.send_core_reset();
    if (commands == 1)
      board.send_group(BOX_ORIGIN, 12'h777);
    else
      board.check_reg(REG_TESTS, 32'h0);
    wait_sent();
    wait_link(300);
    ready_mode = READY_HIGH;
    wait_quiet();
    if (reset_frame < 0)
      return;
    $display("core reset behind a full list buffer: %0d frames ahead of its status frame", reset_frame - 1 - frames_before);
    if (reset_frame - 1 - frames_before < 256)
      fail($sformatf("bench: %0d frames came ahead of the CORE_RESET status, so the list buffer was not full",
                     reset_frame - 1 - frames_before));
  endtask

  // REGISTERS
  task automatic run_registers();
    logic [31:0] value;
    int latency;
    int loop;
    logic [31:0] pattern;
    logic [31:0] busy;
    longint started;
    start_chip();
    board.check_reset_values();
    for (int address = 0; address < 256; address = address + 1 + random_below(12))
      if (!(address <= 4 || (address >= 8 && address <= 8'h0B) || (address >= 8'h10 && address <= 8'h14)))
        board.check_reg(8'(address), 32'h0);

    // scratch patterns
    for (int i = 0; i < 34; i++) begin
      pattern = i < 32 ? 32'h1 << i : (i == 32 ? 32'hFFFF_FFFF : 32'h0);
      board.send_reg_write(REG_SCRATCH, pattern);
      board.check_reg(REG_SCRATCH, pattern);
    end
    board.send_reg_write(REG_SCRATCH, 32'hA5C3_5A3C);
    board.check_reg(REG_SCRATCH, 32'hA5C3_5A3C);

    // writes to read-only and unlisted registers are ignored
    board.send_reg_write(REG_ID, 32'h0);
    board.send_reg_write(REG_STATUS, 32'hFFFF_FFFF);
    board.send_reg_write(REG_TESTS, 32'h1234);
    board.send_reg_write(REG_BANK_LAT, 32'h0);
    board.send_reg_write(8'h07, 32'hFFFF_FFFF);
    board.send_reg_write(8'hFF, 32'hFFFF_FFFF);
    board.check_reg(REG_ID, {16'h7E05, 8'(lanes), 8'h01});
    board.check_reg(REG_STATUS, 32'h0);
    board.check_reg(REG_TESTS, 32'h0);
    board.check_reg(REG_BANK_LAT, MONITOR_RESET);
    board.check_reg(8'h07, 32'h0);
    board.check_reg(8'hFF, 32'h0);
    board.check_reg(REG_SCRATCH, 32'hA5C3_5A3C);
    board.send_reg_write(REG_CTRL, 32'hFFFF_FFF8);
    board.check_reg(REG_CTRL, 32'h0000_0008);
    board.send_reg_write(REG_CTRL, 32'hFFFF_FFFF);
    board.check_reg(REG_CTRL, {28'h0, 4'(8 | ((1 << lanes) - 1))});
    wait_quiet();

    // tree and walk in flight
    board.load_case("small");
    board.send_case_tree();
    board.check_reg(REG_STATUS, {4'h0, 12'(case_nodes), 16'h0001});
    started = core_cycles;
    board.send_group(BOX_ALL, board.next_tag());
    board.check_reg(REG_SCRATCH, 32'hA5C3_5A3C);
    board.check_reg(REG_STATUS, {4'h0, 12'(case_nodes), 16'h0003});
    wait_quiet();
    read_reg(REG_BUSY_CYCLES, busy);
    if (longint'(busy) < longint'(walk_tests[walks - 1]) || longint'(busy) > core_cycles - started)
      fail($sformatf("BUSY_CYCLES %0d for one walk of %0d tests in %0d cycles", busy, walk_tests[walks - 1],
                     core_cycles - started));
    board.check_reg(REG_STATUS, {4'h0, 12'(case_nodes), 16'h0001});
    board.check_reg(REG_GROUPS_DONE, 32'd1);
    board.check_reg(REG_TESTS, 32'(walk_tests[walks - 1]));

    // lane enables, with and without prefetch
    for (int mask = 1; mask <= (1 << lanes); mask++) begin
      int prefetch;
      int enable;
      prefetch = mask % 2;
      enable = mask < (1 << lanes) ? mask : (1 << lanes) - 1;
      board.send_reg_write(REG_CTRL, 32'(prefetch << 3 | enable));
      board.check_reg(REG_CTRL, 32'(prefetch << 3 | enable));
      // each lane alone must feed the monitors
      if (enable == 1 || enable == 2 || enable == 4)
        board.send_reg_write(REG_CLEAR, 32'h2);
      board.send_case_groups(0, case_group_count < 12 ? case_group_count : 12);
      for (int i = 0; i < 2; i++)
        board.send_group(BOX_ALL, board.next_tag());
      wait_quiet();
      if (enable == 1 || enable == 2 || enable == 4) begin
        check_bank_latency(latency);
        check_loop(loop);
      end
      end
    board.send_reg_write(REG_CTRL, 32'h0);
    board.check_reg(REG_CTRL, 32'h0);
    board.send_reg_write(REG_CTRL, {28'h0, 4'(8 | ((1 << lanes) - 1))});
    check_counters();

    // counters against the data
    board.send_reg_write(REG_CLEAR, 32'h1);
    board.check_reg(REG_TESTS, 32'h0);
    board.check_reg(REG_GROUPS_DONE, 32'h0);
    board.check_reg(REG_BUSY_CYCLES, 32'h0);
    board.send_case_groups();
    board.send_group(BOX_ALL, board.next_tag());
    check_counters();
    read_reg(REG_LOOP, value);
    if (value == MONITOR_RESET)
      fail("CLEAR of the counters cleared the monitors");
    board.send_reg_write(REG_CLEAR, 32'h2);
    for (int b = 0; b < 4; b++)
      board.check_reg(8'(REG_BANK_LAT + b), MONITOR_RESET);
    board.check_reg(REG_LOOP, MONITOR_RESET);
    board.check_reg(REG_TESTS, 32'(expect_tests));
    wait_quiet();
    board.send_case_groups();
    wait_quiet();
    read_reg(REG_LOOP, value);
    if (value[31:16] == 16'h0)
      fail("no skip loop measured after CLEAR");
    board.send_reg_write(REG_CLEAR, 32'h3);
    board.check_reg(REG_TESTS, 32'h0);
    board.check_reg(REG_LOOP, MONITOR_RESET);
    wait_quiet();

    // with test_mode high the link domain runs from clk, and the chip still works
    chip_reset(200.0, 1'b1);
    board.check_reg(REG_ID, {16'h7E05, 8'(lanes), 8'h01}, 32'hFFFF_FFFF, MARK_FIRST);
    board.check_reset_values();
    board.send_random_tree(24, 16'hA000, 12);
    for (int i = 0; i < 8; i++)
      board.send_group(board.random_box(), board.next_tag());
    board.send_group(BOX_ALL, board.next_tag());
    check_counters();
    chip_reset(200.0);
    read_id();

    // groups with no lane enabled
    board.send_reg_write(REG_CTRL, 32'h0000_0008);
    board.send_group(board.random_box(), board.next_tag());
    board.send_case_tree();
    ready_low_limit = 300;
    board.send_group(BOX_ALL, board.next_tag());
    for (int i = 0; i < 200; i++)
      board.send_nop();
    board.check_reg(REG_REFUSED, 32'd2);
    board.send_core_reset();
    board.send_reg_write(REG_CTRL, {28'h0, 4'(8 | ((1 << lanes) - 1))});
    board.check_reg(REG_CTRL, {28'h0, 4'(8 | ((1 << lanes) - 1))});
    board.send_group(BOX_ALL, board.next_tag());
    wait_quiet(50.0);
    ready_low_limit = 0;
    check_counters();
  endtask

  // LINK RESET IN EACH PHASE
  task automatic run_link_phase();
    int resent_before;
    start_chip();
    skid_limit = 4;
    board.send_random_tree(128, 16'hA000);
    wait_quiet();
    for (int round = 0; round < (rounds > 0 ? rounds : 16); round++) begin
      ready_mode = round >= 12 ? READY_TOGGLE : READY_HIGH;
      for (int i = 0; i < 8; i++)
        board.send_group(BOX_ALL, board.next_tag());
      board.random_traffic(4);
      wait_link(100);
      @(rx_frames);
      wait_link(round % 8);
      board.send_link_reset();
      wait_sent();
      board.hold_begin();
      board.check_reg(REG_SCRATCH, scratch_value, 32'hFFFF_FFFF, MARK_FIRST);
      hold_release_when_low();
      wait_quiet();
    end
    ready_mode = READY_HIGH;
    check_counters();
    if (rx_resent == 0)
      fail("no link reset came while a frame was half sent");
  endtask

  // LANES ALIKE
  // A walk alone on the chip meets no other request, so its time from start to end follows from the
  // fixed pipeline and must not depend on the lane that runs it. BUSY_CYCLES and the monitors are
  // compared over the lanes for each group, with prefetch on and off.
  task automatic run_lanes();
    logic [31:0] busy [0:2];
    logic [31:0] loop [0:2];
    logic [31:0] latency [0:2];
    logic [191:0] box;
    start_chip();
    skid_limit = 4;
    for (int round = 0; round < (rounds > 0 ? rounds : 3); round++) begin
      if (round == 0) begin
        board.load_case("small");
        board.send_case_tree();
      end else begin
        board.send_random_tree(64 + random_below(200), 16'h9000 + 16'(random_below(16'h2000)),
                               round == 1 ? 32 : 10 + 4 * round);
      end
      for (int group = 0; group < 8; group++) begin
        logic [3:0] prefetch;
        box = group == 0 ? BOX_ALL : round == 0 ? case_groups[random_below(case_group_count)] : board.random_box();
        prefetch = group % 4 == 3 ? 4'h0 : 4'h8;
        for (int lane = 0; lane < lanes; lane++) begin
          board.send_reg_write(REG_CTRL, {28'h0, prefetch | 4'(1 << lane)});
          board.send_reg_write(REG_CLEAR, 32'h3);
          board.send_group(box, board.next_tag());
          wait_quiet();
          read_reg(REG_BUSY_CYCLES, busy[lane]);
          read_reg(REG_LOOP, loop[lane]);
          read_reg(8'(REG_BANK_LAT + group % 4), latency[lane]);
        end
        for (int lane = 1; lane < lanes; lane++)
          if (busy[lane] != busy[0] || loop[lane] != loop[0] || latency[lane] != latency[0])
            fail($sformatf("walk %0d of round %0d, prefetch %0d: lane %0d gives BUSY_CYCLES %0d, LOOP %08h, BANK_LAT %08h, lane 0 gives %0d, %08h, %08h",
                           group, round, prefetch[3], lane, busy[lane], loop[lane], latency[lane], busy[0], loop[0],
                           latency[0]));
      end
    end
    board.send_reg_write(REG_CTRL, {28'h0, 4'(8 | ((1 << lanes) - 1))});
    check_counters();

    board.send_chain_tree(5);
    board.check_reg(REG_STATUS, {4'h0, 12'(node_count), 16'h0001});
    wait_quiet();
    check_rotation();
    check_reads_ahead();
  endtask

  // ROTATION
  // A core reset restarts the rotation. No lane gets more than five of these walks, so every enabled
  // lane always has a free slot and the rotation alone picks the lane.
  task automatic check_rotation();
    int first;
    int last;
    logic [3:0] every_lane;
    every_lane = 4'(8 | ((1 << lanes) - 1));
    board.send_core_reset();
    wait_quiet();
    first = walks;
    for (int i = 0; i < 2 * lanes; i++)
      board.send_group(BOX_FAR, board.next_tag());
    for (int lane = lanes - 1; lane >= 0; lane--) begin
      board.send_reg_write(REG_CTRL, {28'h0, 4'(8 | (1 << lane))});
      board.send_group(BOX_FAR, board.next_tag());
    end
    board.send_reg_write(REG_CTRL, {28'h0, every_lane});
    for (int i = 0; i < lanes + 1; i++)
      board.send_group(BOX_FAR, board.next_tag());
    wait_quiet();

    last = lanes - 1;
    for (int w = first; w < walks; w++) begin
      int lane;
      lane = -1;
      for (int k = 1; k <= lanes && lane < 0; k++)
        if (walk_lanes[w][(last + k) % lanes])
          lane = (last + k) % lanes;
      if (int'(walk_slot[w][4:3]) != lane) begin
        fail($sformatf("group %0d after the core reset (tag %0d, lanes %b) went to lane %0d (walk slot %0d), the rotation gives lane %0d",
                       w - first, walk_tag[w], walk_lanes[w][2:0], walk_slot[w][4:3], walk_slot[w], lane));
        if (walk_slot[w][4:3] == 2'd3)
          return;
      end
      last = int'(walk_slot[w][4:3]);
    end
  endtask

  // READS AHEAD
  // Each lane alone takes a long stream of walks, so that all its slots run walks while requests
  // contend for its one grant a cycle, and many descents find their prefetch still waiting. Gaps of
  // random length between the groups vary the timing. A bank that holds no node that a walk may
  // read must show no read.
  task automatic check_reads_ahead();
    logic [3:0] readable;
    logic [31:0] value;
    readable = '0;
    void'(board.model_walk(BOX_FAR, node_count));
    foreach (walk_nodes[i]) begin
      readable[walk_nodes[i] % 4] = 1'b1;
      if (walk_nodes[i] + 1 < node_count)
        readable[(walk_nodes[i] + 1) % 4] = 1'b1;
    end
    if (readable == 4'hF)
      fail("bench: the walks of the chain tree may read every bank");

    for (int lane = 0; lane < lanes; lane++) begin
      board.send_reg_write(REG_CTRL, {28'h0, 4'(8 | (1 << lane))});
      board.send_reg_write(REG_CLEAR, 32'h2);
      for (int i = 0; i < 240; i++) begin
        board.send_group(BOX_FAR, board.next_tag());
        repeat (random_below(3))
          board.send_nop();
      end
      wait_quiet();
      for (int b = 0; b < 4; b++)
        if (!readable[b]) begin
          read_reg(8'(REG_BANK_LAT + b), value);
          if (value != MONITOR_RESET)
            fail($sformatf("lane %0d alone: BANK_LAT%0d reads %08h, though no walk may read a node of bank %0d", lane, b,
                           value, b));
        end
    end
    board.send_reg_write(REG_CTRL, {28'h0, 4'(8 | ((1 << lanes) - 1))});
    check_counters();
  endtask

  // MAIN
  initial begin
    test_name = "workload";
    period_ns = 8.474;
    phase_ps = 3137;
    seed = 1;
    rounds = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("phase_ps=%d", phase_ps));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    random_state = random_state ^ 32'(seed * 32'h2545_F491);
    watchdog_us = test_name == "workload" ? 3000.0 : 2500.0;
    $display("test %s, clk %0.3f ns, in_clk 10.000 ns at %0d ps, seed %0d", test_name, period_ns, phase_ps, seed);

    fork
      forever begin
        #(period_ns / 2.0);
        clk = !clk && !clk_stopped;
      end
      begin
        #(real'(phase_ps % 10000) / 1000.0);
        forever begin
          link_clk = 1'b1;
          #5.0;
          link_clk = 1'b0;
          #5.0;
        end
      end
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
        finish_run();
      end
    join_none

    case (test_name)
      "workload":      run_workload();
      "banks":         run_banks();
      "resets_core":   run_resets_core();
      "resets_link":   run_resets_link();
      "resets_chip":   run_resets_chip();
      "edges":         run_edges();
      "backpressure":  run_backpressure();
      "registers":     run_registers();
      "link_phase":    run_link_phase();
      "lanes":         run_lanes();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet();
    #2000;
    if (open_walks != 0 || expected_status.size() != 0)
      fail("walks or statuses left over at the end");
    finish_run();
  end

endmodule
