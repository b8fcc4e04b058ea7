package tma_pkg;

  localparam int unsigned LEVELS = 8;
  localparam int unsigned SETS = 256;
  localparam int unsigned QUEUE_WORDS = 64;
  localparam logic [15:0] UNRESOLVED_ID = 16'hFFFF;

  // packet kinds
  localparam logic [1:0] KIND_TRAFFIC = 2'b00;
  localparam logic [1:0] KIND_WRITE = 2'b01;
  localparam logic [1:0] KIND_READ = 2'b10;

  // configuration spaces
  localparam logic [1:0] SPACE_REGISTER = 2'd0;
  localparam logic [1:0] SPACE_TRIE = 2'd1;
  localparam logic [1:0] SPACE_TABLE = 2'd2;

  // trie word types
  localparam logic [1:0] WORD_NODE = 2'b01;
  localparam logic [1:0] WORD_LEAF = 2'b10;

  // export word types
  localparam logic [2:0] RECORD_DRAIN = 3'b001;
  localparam logic [2:0] RECORD_SPILL = 3'b010;
  localparam logic [2:0] RECORD_OVERFLOW = 3'b011;
  localparam logic [2:0] RECORD_RESPONSE = 3'b100;
  localparam logic [2:0] RECORD_MARKER = 3'b101;

  // register indices
  localparam logic [7:0] REG_IDENTITY = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_DRAIN_INTERVAL = 8'h02;
  localparam logic [7:0] REG_TIME_PRESCALE = 8'h03;
  localparam logic [7:0] REG_TIMESTAMP = 8'h04;
  localparam logic [7:0] REG_WRITE_HIGH = 8'h05;
  localparam logic [7:0] REG_STATUS = 8'h06;
  localparam logic [7:0] REG_DESCRIPTOR_COUNT = 8'h08;
  localparam logic [7:0] REG_UNRESOLVED_COUNT = 8'h09;
  localparam logic [7:0] REG_SPILL_COUNT = 8'h0A;
  localparam logic [7:0] REG_SPILL_DROP_COUNT = 8'h0B;
  localparam logic [7:0] REG_OVERFLOW_COUNT = 8'h0C;
  localparam logic [7:0] REG_SATURATE_COUNT = 8'h0D;
  localparam logic [7:0] REG_DRAIN_OVERRUN_COUNT = 8'h0E;
  localparam logic [7:0] REG_DRAIN_COUNT = 8'h0F;
  localparam logic [7:0] REG_DISCARD_DRAIN_COUNT = 8'h10;
  localparam logic [7:0] REG_DISCARD_SPILL_COUNT = 8'h11;
  localparam logic [7:0] REG_DISCARD_RESPONSE_COUNT = 8'h12;
  localparam logic [7:0] REG_DISCARD_MARKER_COUNT = 8'h13;
  localparam logic [7:0] REG_BAD_PACKET_COUNT = 8'h14;

  // operation carried by a token or a table request
  typedef enum logic [1:0] {
    OP_LOOKUP = 2'd0,
    OP_WRITE = 2'd1,
    OP_READ = 2'd2,
    OP_RESPONSE = 2'd3
  } operation_e;

  // One token a cycle moves down the trie. A traffic slot sends its source
  // lookup in phase A and its destination lookup in phase B. A configuration
  // slot sends one token in phase A and none in phase B.
  //
  // lookup payload: [47:0] address, shifted so that the next index is [47:42],
  // [63:48] aggregate id once resolved, [79:64] packet length.
  // write payload: the 128-bit word. read payload: zero, then the word read.
  typedef struct packed {
    logic valid;
    operation_e operation;
    logic destination;
    logic family;
    logic resolved;
    logic fault;
    logic status;
    logic [1:0] space;
    logic [15:0] address;
    logic [15:0] tag;
    logic [127:0] payload;
  } token_t;

  // One request a slot enters the table, in phase A.
  typedef struct packed {
    logic valid;
    operation_e operation;
    logic [7:0] set;
    logic [31:0] key;
    logic [15:0] length;
    logic status;
    logic [1:0] space;
    logic [15:0] address;
    logic [15:0] tag;
    logic [127:0] payload;
  } request_t;

  // A read response leaves the table's return point as two export words.
  typedef struct packed {
    logic valid;
    logic [127:0] header;
    logic [127:0] data;
  } response_t;

  // A spill (64-bit record in word[63:0]) or an overflow record (whole word).
  typedef struct packed {
    logic valid;
    logic overflow;
    logic [127:0] word;
  } record_t;

endpackage
