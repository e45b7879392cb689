// List buffer: frames from the core into two 2P macros, read out on the link clock.
module twe_list_buffer
  import twe_pkg::*;
#(
  parameter int SOURCES = 4
) (
  input  logic                       clk,
  input  logic                       rst_core_n,
  input  logic                       rst_walk_n,
  input  logic                       hold,         // no new frame while a core reset is acknowledged
  input  logic [SOURCES-1:0]         frame_valid,
  input  logic [SOURCES-1:0][127:0]  frame_data,
  output logic [SOURCES-1:0]         frame_ready,
  input  logic                       clk_link,
  input  logic                       rst_link_n,
  output logic                       read_valid,   // read_data holds an untaken word
  output logic [63:0]                read_data,
  output logic                       read_last,    // the word is word 1 of its frame
  input  logic                       read_take,    // the word is taken, fetch the next
  input  logic                       read_release, // oldest frame fully sent
  input  logic                       read_restart  // go back to word 0 of the oldest frame
);

  localparam int POINTER_BITS = 9;                 // 256 frames and a wrap bit

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] value);
    logic [POINTER_BITS-1:0] result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // WRITE SIDE POINTERS
  // Pointers and their synchronizers are reset by the domain resets only. A
  // core reset clears the arbitration below, so a frame with only word 0
  // written is never published.
  logic [POINTER_BITS-1:0] write_frame;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] release_gray;
  logic [POINTER_BITS-1:0] release_synced;
  logic [POINTER_BITS-1:0] release_seen;
  logic                    buffer_full;
  logic                    frame_written;

  twe_sync #(
    .WIDTH (POINTER_BITS)
  ) release_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (release_gray),
    .q     (release_synced)
  );

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_frame <= '0;
      write_gray <= '0;
      release_seen <= '0;
    end else begin
      if (frame_written) begin
        write_frame <= write_frame + 1'b1;
        write_gray <= to_gray(write_frame + 1'b1);
      end
      release_seen <= from_gray(release_synced);
    end
  end

  assign buffer_full = (write_frame[POINTER_BITS-1] != release_seen[POINTER_BITS-1])
                     && (write_frame[POINTER_BITS-2:0] == release_seen[POINTER_BITS-2:0]);

  // WRITE ARBITRATION
  logic               second_word;                 // word 1 of the granted frame is next
  logic [SOURCES-1:0] writing;                     // source of the frame in progress
  logic [SOURCES-1:0] last_granted;
  logic [SOURCES-1:0] grant;

  logic [SOURCES-1:0] after_last;                  // sources after the last grant go first

  always_comb begin
    logic passed;
    passed = 1'b0;
    for (int s = 0; s < SOURCES; s++) begin
      after_last[s] = passed;
      passed = passed | last_granted[s];
    end
  end

  always_comb begin
    logic found;
    grant = '0;
    found = 1'b0;
    if (!second_word && !buffer_full && !hold) begin
      for (int s = 0; s < SOURCES; s++) begin
        if (!found && frame_valid[s] && after_last[s]) begin
          grant[s] = 1'b1;
          found = 1'b1;
        end
      end
      for (int s = 0; s < SOURCES; s++) begin
        if (!found && frame_valid[s]) begin
          grant[s] = 1'b1;
          found = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_walk_n) begin
    if (!rst_walk_n) begin
      second_word <= 1'b0;
      writing <= '0;
      last_granted <= SOURCES'(1) << (SOURCES - 1);
    end else begin
      second_word <= (grant != '0);
      if (grant != '0) begin
        writing <= grant;
        last_granted <= grant;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      assert (grant == '0);
    end
  end

  assign frame_written = second_word;
  assign frame_ready = second_word ? writing : '0;

  // WRITE PORT
  logic [SOURCES-1:0] word_source;
  logic [63:0]        write_word;
  logic               write_enable;

  assign word_source = second_word ? writing : grant;
  assign write_enable = second_word | (grant != '0);

  always_comb begin
    write_word = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (word_source[s]) begin
        write_word = write_word | (second_word ? frame_data[s][127:64] : frame_data[s][63:0]);
      end
    end
  end

  // MACROS
  logic [POINTER_BITS:0] read_word;                // next word to fetch: frame and word bit
  logic                  read_enable;
  logic [8:0]            write_address;

  assign write_address = {write_frame[POINTER_BITS-2:0], second_word};

  twe_sram_2p low_half (
    .clk_a         (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_word[31:0]),
    .clk_b         (clk_link),
    .read_enable   (read_enable),
    .read_address  (read_word[8:0]),
    .read_data     (read_data[31:0])
  );

  twe_sram_2p high_half (
    .clk_a         (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_word[63:32]),
    .clk_b         (clk_link),
    .read_enable   (read_enable),
    .read_address  (read_word[8:0]),
    .read_data     (read_data[63:32])
  );

  // READ SIDE POINTERS
  logic [POINTER_BITS-1:0] release_frame;
  logic [POINTER_BITS-1:0] release_next;
  logic [POINTER_BITS-1:0] write_synced;
  logic [POINTER_BITS-1:0] write_seen;
  logic                    word_available;

  twe_sync #(
    .WIDTH (POINTER_BITS)
  ) write_sync (
    .clk   (clk_link),
    .rst_n (rst_link_n),
    .d     (write_gray),
    .q     (write_synced)
  );

  assign release_next = read_release ? release_frame + 1'b1 : release_frame;
  assign word_available = (read_word[POINTER_BITS:1] != write_seen);
  assign read_enable = !read_restart && word_available && (!read_valid || read_take);

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      release_frame <= '0;
      release_gray <= '0;
      write_seen <= '0;
      read_word <= '0;
      read_valid <= 1'b0;
      read_last <= 1'b0;
    end else begin
      release_frame <= release_next;
      release_gray <= to_gray(release_next);
      write_seen <= from_gray(write_synced);
      if (read_restart) begin
        read_word <= {release_next, 1'b0};
        read_valid <= 1'b0;
      end else if (read_enable) begin
        read_word <= read_word + 1'b1;
        read_valid <= 1'b1;
        read_last <= read_word[0];
      end else if (read_take) begin
        read_valid <= 1'b0;
      end
    end
  end

endmodule
