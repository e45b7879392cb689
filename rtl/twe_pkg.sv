// Shared widths, codes and frame helpers of the octree-walk engine.
package twe_pkg;

  // NODE FORMAT
  localparam int NODE_BITS  = 128;
  localparam int ADDR_BITS  = 11;                  // node address, 0 to 2047
  localparam int ROW_BITS   = 9;                   // row inside a bank
  localparam int BANKS      = 4;
  localparam int SLOTS      = 6;                   // walk slots in a lane
  localparam int SLOT_BITS  = 3;
  localparam int TAG_BITS   = 12;                  // group tag
  localparam int BOX_BITS   = 192;
  localparam int ENTRY_BITS = 12;
  localparam int STAMP_BITS = 4;

  // field offsets inside a node word
  localparam int NODE_X_LSB      = 0;
  localparam int NODE_Y_LSB      = 32;
  localparam int NODE_Z_LSB      = 64;
  localparam int NODE_RADIUS_LSB = 96;
  localparam int NODE_SKIP_LSB   = 112;
  localparam int NODE_LEAF_BIT   = 123;
  localparam int NODE_COUNT_LSB  = 124;

  // field offsets inside a group box
  localparam int BOX_MIN_X_LSB = 0;
  localparam int BOX_MIN_Y_LSB = 32;
  localparam int BOX_MIN_Z_LSB = 64;
  localparam int BOX_MAX_X_LSB = 96;
  localparam int BOX_MAX_Y_LSB = 128;
  localparam int BOX_MAX_Z_LSB = 160;

  // INPUT LINK OPCODES
  localparam logic [3:0] OP_NOP         = 4'h0;
  localparam logic [3:0] OP_NODE_WRITE  = 4'h1;
  localparam logic [3:0] OP_TREE_COMMIT = 4'h2;
  localparam logic [3:0] OP_GROUP       = 4'h3;
  localparam logic [3:0] OP_REG_WRITE   = 4'h4;
  localparam logic [3:0] OP_REG_READ    = 4'h5;
  localparam logic [3:0] OP_CORE_RESET  = 4'h6;
  localparam logic [3:0] OP_LINK_RESET  = 4'h7;

  // input FIFO entry: {header flag, beat}
  localparam int FIFO_BITS = 17;

  // LIST FRAME KINDS
  localparam logic [2:0] KIND_BODY      = 3'd0;
  localparam logic [2:0] KIND_START     = 3'd1;
  localparam logic [2:0] KIND_END       = 3'd2;
  localparam logic [2:0] KIND_START_END = 3'd3;
  localparam logic [2:0] KIND_STATUS    = 3'd4;

  // STATUS CODES
  localparam logic [7:0] STATUS_REG_READ   = 8'h01;
  localparam logic [7:0] STATUS_NO_TREE    = 8'h02;
  localparam logic [7:0] STATUS_BAD_OPCODE = 8'h03;
  localparam logic [7:0] STATUS_BAD_COMMIT = 8'h04;
  localparam logic [7:0] STATUS_CORE_RESET = 8'h05;
  localparam logic [7:0] STATUS_NO_LANE    = 8'h06;

  // REGISTER MAP
  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_CTRL        = 8'h01;
  localparam logic [7:0] REG_STATUS      = 8'h02;
  localparam logic [7:0] REG_SCRATCH     = 8'h03;
  localparam logic [7:0] REG_CLEAR       = 8'h04;
  localparam logic [7:0] REG_GROUPS_DONE = 8'h08;
  localparam logic [7:0] REG_TESTS       = 8'h09;
  localparam logic [7:0] REG_REFUSED     = 8'h0A;
  localparam logic [7:0] REG_BUSY_CYCLES = 8'h0B;
  localparam logic [7:0] REG_BANK_LAT0   = 8'h10;  // 0x10 to 0x13, one per bank
  localparam logic [7:0] REG_LOOP        = 8'h14;

  localparam logic [15:0] CHIP_ID = 16'h7E05;
  localparam logic [7:0]  CHIP_VERSION = 8'h01;

  // status frame: kind STATUS, slot 0
  function automatic logic [127:0] status_frame(input logic [7:0] code,
                                                input logic [7:0] address,
                                                input logic [31:0] data,
                                                input logic [11:0] tag);
    logic [127:0] frame;
    frame = '0;
    frame[7:5] = KIND_STATUS;
    frame[15:8] = code;
    frame[23:16] = address;
    frame[55:24] = data;
    frame[67:56] = tag;
    return frame;
  endfunction

endpackage
