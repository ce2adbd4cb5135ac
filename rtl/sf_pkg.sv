// Cunene-SF shared sizes, encodings and register map
package sf_pkg;

  // Sizing parameter: ways per bank, even, 8 to 16
  localparam int WAYS = 16;
  localparam int MACROS = WAYS / 2;
  localparam int WAY_BITS = $clog2(WAYS);

  // Slice geometry
  localparam int BANKS = 8;
  localparam int BANK_BITS = 3;
  localparam int SETS = 256;
  localparam int SET_BITS = 8;
  localparam int CORES = 32;
  localparam int CORE_BITS = 5;
  localparam int SLICE_BITS = 5;

  // Address fields
  localparam int LINE_BITS = 42;
  localparam int TAG_BITS = 26;

  // Table, recall buffer and queues
  localparam int ENTRIES = 32;
  localparam int ENTRY_BITS = 5;
  localparam int RECALLS = 64;
  localparam int RECALL_BITS = 6;

  // Filter entry layout, 64 bits
  localparam int ENTRY_WIDTH = 64;
  localparam int TAG_LSB = 0;
  localparam int STATE_LSB = 26;
  localparam int SHARERS_LSB = 28;
  localparam int PARITY_LSB = 60;

  // Entry states
  localparam logic [1:0] STATE_INVALID = 2'd0;
  localparam logic [1:0] STATE_SHARED = 2'd1;
  localparam logic [1:0] STATE_UNIQUE = 2'd2;

  // Request opcodes on req_opcode
  localparam logic [7:0] OPCODE_READ_SHARED = 8'h01;
  localparam logic [7:0] OPCODE_READ_UNIQUE = 8'h02;
  localparam logic [7:0] OPCODE_EVICT = 8'h03;
  localparam logic [7:0] OPCODE_QUERY = 8'h04;

  // Lookup operations on the lookup bus
  localparam logic [1:0] LOOKUP_READ_SHARED = 2'd0;
  localparam logic [1:0] LOOKUP_READ_UNIQUE = 2'd1;
  localparam logic [1:0] LOOKUP_EVICT = 2'd2;
  localparam logic [1:0] LOOKUP_QUERY = 2'd3;

  // Result status, error field in rsp_status[7:4]
  localparam logic [3:0] ERROR_NONE = 4'd0;
  localparam logic [3:0] ERROR_MISROUTED = 4'd1;
  localparam logic [3:0] ERROR_OPCODE = 4'd2;
  localparam logic [3:0] ERROR_CORE = 4'd3;
  localparam logic [3:0] ERROR_TAG_PARITY = 4'd4;

  // Snoop opcodes on snp_opcode
  localparam logic [1:0] SNOOP_INVALIDATE = 2'd1;
  localparam logic [1:0] SNOOP_INVALIDATE_DIRTY = 2'd2;
  localparam logic [1:0] SNOOP_INVALIDATE_ERROR = 2'd3;

  // Acknowledge responses on ack_resp
  localparam logic [7:0] ACK_CLEAN = 8'd0;
  localparam logic [7:0] ACK_DIRTY = 8'd1;
  localparam logic [7:0] ACK_NOT_HELD = 8'd2;

  // Parity error injection
  localparam logic [1:0] INJECT_NONE = 2'd0;
  localparam logic [1:0] INJECT_TAG = 2'd1;
  localparam logic [1:0] INJECT_SHARERS = 2'd2;

  // Register map, byte addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_SLICE_ID = 12'h00C;
  localparam logic [11:0] REG_NODE_ID = 12'h010;
  localparam logic [11:0] REG_RECALL_RESERVE = 12'h014;
  localparam logic [11:0] REG_SNOOP_CREDITS = 12'h018;
  localparam logic [11:0] REG_PARITY_INJECT = 12'h01C;
  localparam logic [11:0] REG_COUNT_REQUESTS = 12'h020;
  localparam logic [11:0] REG_COUNT_HITS = 12'h024;
  localparam logic [11:0] REG_COUNT_RECALLS = 12'h028;
  localparam logic [11:0] REG_COUNT_REPLAYS = 12'h02C;
  localparam logic [11:0] REG_COUNT_REQUEST_ERRORS = 12'h030;
  localparam logic [11:0] REG_COUNT_ACK_ERRORS = 12'h034;
  localparam logic [11:0] REG_COUNT_PARITY_ERRORS = 12'h038;
  localparam logic [11:0] REG_ERROR_STATUS = 12'h040;
  localparam logic [11:0] REG_ERROR_INFO = 12'h044;

  // Register reset values and ranges
  localparam logic [31:0] ID_VALUE = {16'h5346, 8'h01, 8'(WAYS)};
  localparam int RESERVE_RESET = 4;
  localparam int RESERVE_MAX = 48;
  localparam int CREDITS_RESET = 8;
  localparam int CREDITS_MAX = 32;

  // Scan chains, top and bank
  localparam int SCAN_CHAINS = 8;
  localparam int BANK_SCAN_CHAINS = 2;

endpackage
