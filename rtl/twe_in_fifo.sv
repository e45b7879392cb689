// Dual-clock FIFO in flops with Gray-coded pointers, show-ahead on the read side.
module twe_in_fifo #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 17
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic [4:0]       write_free,
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // WRITE SIDE
  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_seen;
  logic [POINTER_BITS-1:0] write_used;
  logic [POINTER_BITS-1:0] write_pointer_next;

  assign write_pointer_next = write_pointer + POINTER_BITS'(1);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_pointer <= write_pointer_next;
      write_gray <= to_gray(write_pointer_next);
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      entries <= '0;
    end else if (write) begin
      entries[write_pointer[INDEX_BITS-1:0]] <= write_data;
    end
  end

  twe_sync #(.WIDTH(POINTER_BITS)) read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  assign write_used = write_pointer - to_binary(read_gray_seen);
  assign write_free = 5'(DEPTH) - 5'(write_used);

  // READ SIDE
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_gray_seen;
  logic [POINTER_BITS-1:0] read_pointer_next;

  assign read_pointer_next = read_pointer + POINTER_BITS'(1);

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read) begin
      read_pointer <= read_pointer_next;
      read_gray <= to_gray(read_pointer_next);
    end
  end

  twe_sync #(.WIDTH(POINTER_BITS)) write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  assign read_valid = read_gray != write_gray_seen;
  assign read_data = entries[read_pointer[INDEX_BITS-1:0]];

endmodule
