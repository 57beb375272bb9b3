package llr_pkg;

  // sizing
  localparam int VC_COUNT = 6;
  localparam int VC_BITS = 4;
  localparam int SEQ_BITS = 12;
  localparam int WORD_BITS = 512;
  localparam int SIDE_BITS = 48;
  localparam int EGRESS_BITS = 576;
  localparam int PORT_COUNT = 8;
  localparam int SCAN_CHAINS = 8;

  // sideband bits
  localparam int SIDE_START = 0;
  localparam int SIDE_UNCORRECTABLE = 1;

  // header fields in word 0
  localparam int HDR_CONTROL = 0;
  localparam int HDR_VC_LSB = 4;
  localparam int HDR_SEQ_LSB = 8;
  localparam int HDR_ACK_LSB = 20;
  localparam int HDR_REPLAY = 32;
  localparam int HDR_REPLAY_SEQ_LSB = 33;
  localparam int HDR_CREDIT = 45;
  localparam int HDR_CREDIT_VC_LSB = 46;
  localparam int HDR_CREDIT_TOTAL_LSB = 50;
  localparam int CREDIT_TOTAL_BITS = 8;

  // crc-32, reflected, as ieee 802.3
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

  // credits, in flits
  localparam int CREDIT_BITS = 8;
  localparam int EXPORT_COUNT_BITS = 4;
  localparam int PRIVATE_CREDITS = 16;
  localparam int POOL_CREDITS = 32;

  // register defaults
  localparam logic [15:0] REPLAY_TIMEOUT_RESET = 16'd512;
  localparam logic [7:0] LOAN_THRESHOLD_RESET = 8'd4;
  localparam logic [7:0] LOAN_LIMIT_RESET = 8'd16;

  // register ring
  localparam int RING_NODE_BITS = 8;
  localparam int RING_ADDR_BITS = 8;
  localparam int RING_DATA_BITS = 32;
  localparam logic [1:0] RING_OK = 2'd0;
  localparam logic [1:0] RING_RESET = 2'd1;
  localparam logic [1:0] RING_NO_REGISTER = 2'd2;
  localparam logic [1:0] RING_BUSY = 2'd3;
  localparam int RING_TOP_UNIT = 8;

  // tile registers
  localparam logic [7:0] REG_TILE_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_REPLAY_TIMEOUT = 8'h02;
  localparam logic [7:0] REG_LOAN_THRESHOLD = 8'h03;
  localparam logic [7:0] REG_SEQ_STATUS = 8'h04;
  localparam logic [7:0] REG_CRC_ERRORS = 8'h05;
  localparam logic [7:0] REG_SEQ_ERRORS = 8'h06;
  localparam logic [7:0] REG_DUPLICATES = 8'h07;
  localparam logic [7:0] REG_FRAMING_ERRORS = 8'h08;
  localparam logic [7:0] REG_PORT_ERRORS = 8'h09;
  localparam logic [7:0] REG_REPLAY_REQUESTS = 8'h0A;
  localparam logic [7:0] REG_CONTROL_FLITS = 8'h0B;
  localparam logic [7:0] REG_COMMITTED_BASE = 8'h40;
  localparam logic [7:0] REG_DROPPED_BASE = 8'h60;
  localparam logic [7:0] REG_CREDITS_BASE = 8'h80;

  // top registers
  localparam logic [7:0] REG_POOL_ID = 8'h00;
  localparam logic [7:0] REG_POOL_CONTROL = 8'h01;
  localparam logic [7:0] REG_POOL_FREE_BASE = 8'h80;

  localparam logic [7:0] DESIGN_VERSION = 8'h01;

endpackage
