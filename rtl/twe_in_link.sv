// Input link capture, packet framing, in_ready and the two reset commands.
module twe_in_link
  import twe_pkg::*;
(
  input  logic                 clk_link,
  input  logic                 clk_capture,
  input  logic                 rst_n,
  input  logic [15:0]          in_data,
  input  logic                 in_valid,
  output logic                 in_ready,
  output logic                 fifo_write,
  output logic [FIFO_BITS-1:0] fifo_write_data,
  input  logic [4:0]           fifo_free,
  output logic                 core_reset_req,
  input  logic                 core_reset_ack,
  output logic                 link_reset_req,
  input  logic                 link_reset_done
);

  // Four skid beats after in_ready falls at the pin, plus the beats in the
  // pin, capture and framing stages that the free count has not seen yet.
  localparam logic [4:0] READY_FREE = 5'd8;

  // CAPTURE
  logic        capture_valid;
  logic [15:0] capture_data;

  always_ff @(posedge clk_capture or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_data <= '0;
    end else begin
      capture_valid <= in_valid;
      capture_data <= in_data;
    end
  end

  // FRAMING
  logic [3:0] remaining;                   // payload beats still to come
  logic [3:0] payload_beats;
  logic       header;
  logic [3:0] opcode;
  logic       core_header;
  logic       link_header;

  assign opcode = capture_data[15:12];
  assign header = capture_valid && remaining == 4'd0;
  assign core_header = header && opcode == OP_CORE_RESET;
  assign link_header = header && opcode == OP_LINK_RESET;

  always_comb begin
    case (opcode)
      OP_NODE_WRITE: payload_beats = 4'd8;
      OP_GROUP:      payload_beats = 4'd12;
      OP_REG_WRITE:  payload_beats = 4'd2;
      default:       payload_beats = 4'd0;
    endcase
  end

  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (header) begin
      remaining <= payload_beats;
    end else if (capture_valid) begin
      remaining <= remaining - 4'd1;
    end
  end

  // FIFO WRITE
  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= 1'b0;
      fifo_write_data <= '0;
    end else begin
      fifo_write <= capture_valid && !link_header;
      fifo_write_data <= {header, capture_data};
    end
  end

  // CORE RESET COMMAND
  // The mark goes into the FIFO with every CORE_RESET header. Headers taken
  // while a handshake is running wait here, one request level per mark.
  logic       ack_seen;
  logic [2:0] core_pending;
  logic       core_raise;

  twe_sync ack_sync (
    .clk   (clk_link),
    .rst_n (rst_n),
    .d     (core_reset_ack),
    .q     (ack_seen)
  );

  assign core_raise = !core_reset_req && !ack_seen && (core_pending != 3'd0 || core_header);

  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_req <= 1'b0;
      core_pending <= '0;
    end else begin
      core_pending <= core_pending + 3'(core_header) - 3'(core_raise);
      if (core_raise) begin
        core_reset_req <= 1'b1;
      end else if (ack_seen) begin
        core_reset_req <= 1'b0;
      end
    end
  end

  // LINK RESET COMMAND
  // A LINK_RESET taken before the previous one has ended joins it.
  logic       link_pending;
  logic [2:0] link_wait;

  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      link_pending <= 1'b0;
      link_wait <= '0;
      link_reset_req <= 1'b0;
    end else if (link_reset_done) begin
      link_pending <= 1'b0;
      link_reset_req <= 1'b0;
    end else begin
      if (link_header) begin
        link_pending <= 1'b1;
      end
      // wraps to 0 as the request rises
      if (link_pending && !in_ready && !link_reset_req) begin
        link_wait <= link_wait + 3'd1;
      end
      if (link_pending && !in_ready && link_wait == 3'd7) begin
        link_reset_req <= 1'b1;
      end
    end
  end

  // READY
  logic ready_next;

  assign ready_next = !core_reset_req && !ack_seen && core_pending == 3'd0 && !link_pending && fifo_free >= READY_FREE;

  always_ff @(posedge clk_capture or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ready_next;
    end
  end

endmodule
