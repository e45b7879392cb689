// Packet decoder for node writes, groups, register accesses, status frames and core resets.
module twe_packet_decoder
  import twe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_core_n,
  input  logic                 rst_walk_n,
  input  logic                 fifo_valid,
  input  logic [FIFO_BITS-1:0] fifo_data,
  output logic                 fifo_read,
  input  logic                 core_reset_req,
  output logic                 core_reset_ack,
  output logic                 core_soft_reset,
  output logic                 node_write_valid,
  output logic [10:0]          node_write_address,
  output logic [127:0]         node_write_data,
  input  logic                 node_write_grant,
  input  logic                 lanes_idle,
  input  logic                 lanes_enabled,
  output logic                 tree_commit,
  output logic [11:0]          commit_count,
  output logic                 tree_clear,
  input  logic                 tree_valid,
  output logic                 group_valid,
  output logic [11:0]          group_tag,
  output logic [191:0]         group_box,
  input  logic                 group_ready,
  output logic                 group_refused,
  output logic                 reg_write,
  output logic                 reg_read,
  output logic [7:0]           reg_address,
  output logic [31:0]          reg_write_data,
  input  logic [31:0]          reg_read_data,
  output logic                 status_valid,
  output logic [127:0]         status_frame,
  input  logic                 status_ready
);

  // FIFO ENTRY
  logic       entry_header;
  logic [3:0] entry_opcode;
  logic       entry_mark;
  logic [3:0] entry_payload_beats;

  assign entry_header = fifo_data[16];
  assign entry_opcode = fifo_data[15:12];
  assign entry_mark = entry_header && entry_opcode == OP_CORE_RESET;

  always_comb begin
    case (entry_opcode)
      OP_NODE_WRITE: entry_payload_beats = 4'd8;
      OP_GROUP:      entry_payload_beats = 4'd12;
      OP_REG_WRITE:  entry_payload_beats = 4'd2;
      default:       entry_payload_beats = 4'd0;
    endcase
  end

  // RESYNCHRONIZATION
  // Kept through a core reset, so that the decoder resumes after the mark.
  typedef enum logic [2:0] {
    NORMAL,
    DISCARD,                               // drop entries up to the mark
    WAIT,                                  // mark taken, request not yet seen
    ACKNOWLEDGE,                           // core held in reset
    REPORT,                                // CORE_RESET status to load
    REPORT_SEND                            // status loaded, not yet in the list buffer
  } resync_state_t;

  typedef enum logic [2:0] {
    HOLD,
    COLLECT,
    EXECUTE,
    NODE_WAIT,
    NODE_SEND,
    GROUP_SEND
  } packet_state_t;

  resync_state_t resync_state;
  packet_state_t packet_state;
  logic          request;
  logic          acknowledge;
  logic          packet_read;
  logic          report_load;
  logic          status_free;

  twe_sync request_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (core_reset_req),
    .q     (request)
  );

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      resync_state <= NORMAL;
      acknowledge <= 1'b0;
    end else begin
      unique case (resync_state)
        NORMAL: begin
          if (request) begin
            resync_state <= DISCARD;
          end else if (packet_read && entry_mark) begin
            resync_state <= WAIT;
          end
        end
        DISCARD: begin
          if (fifo_valid && entry_mark) begin
            resync_state <= ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end
        WAIT: begin
          if (request) begin
            resync_state <= ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end
        ACKNOWLEDGE: begin
          if (!request) begin
            resync_state <= REPORT;
            acknowledge <= 1'b0;
          end
        end
        REPORT: begin
          if (report_load) begin
            resync_state <= REPORT_SEND;
          end
        end
        REPORT_SEND: begin
          if (status_ready) begin
            resync_state <= NORMAL;
          end
        end
      endcase
    end
  end

  assign core_reset_ack = acknowledge;
  assign core_soft_reset = acknowledge;

  assign packet_read = fifo_valid && resync_state == NORMAL && !request && packet_state == COLLECT;
  assign fifo_read = packet_read || (fifo_valid && resync_state == DISCARD);

  // The packet side leaves HOLD one cycle after its reset, so the status
  // register is out of reset before the CORE_RESET frame is loaded.
  assign report_load = resync_state == REPORT && packet_state == COLLECT && status_free;

  // PACKET ASSEMBLY
  logic [3:0]   opcode;
  logic [11:0]  field;                     // header bits 11:0
  logic [3:0]   remaining;
  logic [191:0] payload;

  always_ff @(posedge clk or negedge rst_walk_n) begin
    if (!rst_walk_n) begin
      opcode <= OP_NOP;
      field <= '0;
      remaining <= '0;
      payload <= '0;
    end else if (packet_read) begin
      if (entry_header) begin
        opcode <= entry_opcode;
        field <= fifo_data[11:0];
        remaining <= entry_payload_beats;
      end else begin
        payload <= {fifo_data[15:0], payload[191:16]};
        remaining <= remaining - 4'd1;
      end
    end
  end

  // EXECUTION
  // Nothing that a core reset keeps may change while it is acknowledged,
  // because the walk reset that follows clears this logic late in a cycle.
  logic execute;
  logic commit_op;
  logic commit_ok;
  logic group_op;
  logic group_walks;
  logic reserved_op;
  logic bad_commit;
  logic execute_done;

  assign execute = packet_state == EXECUTE && !acknowledge;
  assign commit_op = opcode == OP_TREE_COMMIT;
  assign commit_ok = field != 12'd0 && (!field[11] || field[10:0] == 11'd0);
  assign group_op = opcode == OP_GROUP;
  assign group_walks = tree_valid && lanes_enabled;
  assign reserved_op = opcode[3];
  assign status_free = !status_valid || status_ready;

  assign bad_commit = execute && commit_op && !commit_ok && status_free;
  assign tree_clear = (node_write_valid && node_write_grant) || bad_commit;
  assign tree_commit = execute && commit_op && commit_ok && lanes_idle;
  assign group_refused = execute && group_op && !group_walks && status_free;
  assign reg_write = execute && opcode == OP_REG_WRITE;
  assign reg_read = execute && opcode == OP_REG_READ && status_free;

  always_comb begin
    case (opcode)
      OP_TREE_COMMIT: execute_done = commit_ok ? lanes_idle : status_free;
      OP_GROUP:       execute_done = !group_walks && status_free;
      OP_REG_READ:    execute_done = status_free;
      default:        execute_done = !reserved_op || status_free;
    endcase
  end

  always_ff @(posedge clk or negedge rst_walk_n) begin
    if (!rst_walk_n) begin
      packet_state <= HOLD;
    end else begin
      unique case (packet_state)
        HOLD: begin
          packet_state <= COLLECT;
        end
        COLLECT: begin
          if (packet_read) begin
            if (entry_header ? entry_payload_beats == 4'd0 && !entry_mark : remaining == 4'd1) begin
              packet_state <= EXECUTE;
            end
          end
        end
        EXECUTE: begin
          if (execute) begin
            if (opcode == OP_NODE_WRITE) begin
              packet_state <= NODE_WAIT;
            end else if (group_op && group_walks) begin
              packet_state <= GROUP_SEND;
            end else if (execute_done) begin
              packet_state <= COLLECT;
            end
          end
        end
        NODE_WAIT: begin
          if (lanes_idle) begin
            packet_state <= NODE_SEND;
          end
        end
        NODE_SEND: begin
          if (node_write_grant) begin
            packet_state <= COLLECT;
          end
        end
        GROUP_SEND: begin
          if (group_ready) begin
            packet_state <= COLLECT;
          end
        end
      endcase
    end
  end

  assign node_write_valid = packet_state == NODE_SEND && !acknowledge;
  assign node_write_address = field[10:0];
  assign node_write_data = payload[191:64];
  assign group_valid = packet_state == GROUP_SEND;
  assign group_tag = field;
  assign group_box = payload;
  assign commit_count = field;
  assign reg_address = field[7:0];
  assign reg_write_data = payload[191:160];

  // STATUS FRAME
  logic       status_load;
  logic [7:0] status_code;
  logic [7:0] status_address;
  logic [31:0] status_data;
  logic [11:0] status_tag;
  logic [7:0] code_next;
  logic [31:0] data_next;

  assign status_load = report_load || reg_read || group_refused || bad_commit || (execute && reserved_op && status_free);

  always_comb begin
    if (report_load) begin
      code_next = STATUS_CORE_RESET;
      data_next = '0;
    end else if (reg_read) begin
      code_next = STATUS_REG_READ;
      data_next = reg_read_data;
    end else if (group_refused) begin
      code_next = tree_valid ? STATUS_NO_LANE : STATUS_NO_TREE;
      data_next = '0;
    end else if (bad_commit) begin
      code_next = STATUS_BAD_COMMIT;
      data_next = {20'd0, field};
    end else begin
      code_next = STATUS_BAD_OPCODE;
      data_next = {16'd0, opcode, field};
    end
  end

  always_ff @(posedge clk or negedge rst_walk_n) begin
    if (!rst_walk_n) begin
      status_valid <= 1'b0;
      status_code <= '0;
      status_address <= '0;
      status_data <= '0;
      status_tag <= '0;
    end else if (status_load) begin
      status_valid <= 1'b1;
      status_code <= code_next;
      status_address <= reg_read ? field[7:0] : 8'd0;
      status_data <= data_next;
      status_tag <= group_refused ? field : 12'd0;
    end else if (status_ready) begin
      status_valid <= 1'b0;
    end
  end

  assign status_frame = twe_pkg::status_frame(status_code, status_address, status_data, status_tag);

endmodule
