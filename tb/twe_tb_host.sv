module twe_tb_host (
  input  logic        in_clk,
  input  logic        in_ready,            // at the pin
  output logic [15:0] in_data,
  output logic        in_valid,
  input  logic [15:0] next_beat,           // front of the bench's beat queue
  input  logic        next_present,
  input  int          skid_limit,          // beats sent after in_ready is seen low, 0 to 4
  input  int          gap_percent,         // idle link cycles between beats
  input  int          seed,
  output int          sent,                // beats taken by the chip
  output int          ready_streak,        // edges with in_ready high up to the last beat taken
  output int          skid_most,           // longest run of beats taken while in_ready was low
  output int          errors);

  logic ready_board;
  int low_edges;
  int skid_run;
  logic [31:0] random_state;

  initial begin
    in_data = '0;
    in_valid = 1'b0;
    sent = 0;
    ready_streak = 0;
    skid_most = 0;
    errors = 0;
    low_edges = 0;
    skid_run = 0;
    random_state = 32'h1234_5678;
  end

  function automatic logic [31:0] next_random();
    logic [31:0] x;
    x = random_state ^ seed;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x ^ seed;
    return x;
  endfunction

  // BOARD DELAY
  assign #4 ready_board = in_ready;

  // TRANSFER AND NEXT BEAT
  // The beat for the next edge is chosen 4.5 ns after this one, from in_ready as the host sees it
  // through the board, and driven at 5 ns, well inside the 3.0 ns setup and 1.5 ns hold window.
  always @(posedge in_clk) begin
    logic send;
    logic [31:0] draw;
    logic [31:0] filler;
    ready_streak = in_ready ? ready_streak + 1 : 0;
    if (in_valid) begin
      sent = sent + 1;
      if (!in_ready) begin
        skid_run = skid_run + 1;
        if (skid_run > skid_most)
          skid_most = skid_run;
        if (skid_run > 4) begin
          $display("ERROR host: beat %0d sent %0d edges after in_ready fell", sent, skid_run);
          errors = errors + 1;
        end
      end
    end
    if (in_ready)
      skid_run = 0;

    #4.5;
    if (ready_board)
      low_edges = 0;
    else
      low_edges = low_edges + 1;
    draw = next_random();
    send = next_present && (ready_board || low_edges <= skid_limit) && (int'(draw % 100) >= gap_percent);

    filler = next_random();
    #0.5;
    in_valid = send;
    in_data = send ? next_beat : filler[15:0];
  end

endmodule
