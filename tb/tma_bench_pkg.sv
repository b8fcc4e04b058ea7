package tma_bench_pkg;

  // packet kinds
  localparam logic [1:0] KIND_TRAFFIC = 2'b00;
  localparam logic [1:0] KIND_WRITE = 2'b01;
  localparam logic [1:0] KIND_READ = 2'b10;
  localparam logic [1:0] KIND_RESERVED = 2'b11;

  // configuration spaces
  localparam logic [1:0] SPACE_REGISTER = 2'd0;
  localparam logic [1:0] SPACE_TRIE = 2'd1;
  localparam logic [1:0] SPACE_TABLE = 2'd2;
  localparam logic [1:0] SPACE_RESERVED = 2'd3;

  // trie word types
  localparam logic [1:0] TRIE_NODE = 2'b01;
  localparam logic [1:0] TRIE_LEAF = 2'b10;

  // export word types
  localparam logic [2:0] WORD_DRAIN = 3'b001;
  localparam logic [2:0] WORD_SPILL = 3'b010;
  localparam logic [2:0] WORD_OVERFLOW = 3'b011;
  localparam logic [2:0] WORD_HEADER = 3'b100;
  localparam logic [2:0] WORD_MARKER = 3'b101;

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

  // identity, with metal revision 1 in bits 7:4 and WAYS to be added in bits 3:0
  localparam logic [63:0] IDENTITY_VALUE = 64'h524D_5441_0000_0010;

  // limits and reset values
  localparam logic [15:0] UNRESOLVED_ID = 16'hFFFF;
  localparam longint PACKET_COUNT_MAX = 64'h0FFF_FFFF;
  localparam longint BYTE_COUNT_MAX = 64'hFF_FFFF_FFFF;
  localparam int PRESCALE_RESET = 1099;
  localparam int CLEAR_TO_READY_CYCLES = 280;

  // lost spill flag
  localparam int STATUS_SPILL_LOST = 18;
  localparam int CONTROL_CLEAR_LOST = 2;

  // A descriptor that starts in a phase-B cycle enters trie level 0 in the next cycle,
  // spends two cycles in each of the eight levels, is paired and hashed in two more, and
  // meets the table at T1 19 cycles after its start. A spill that finds no room is lost
  // at T4, 22 cycles after the start, which is when a register write eleven slots behind
  // it starts, so that both land in csr on the same edge.
  localparam int SPILL_LOSS_SLOTS = 11;
  localparam real RESET_MIN_NS = 10.0;

  // The reset synchronizer releases on the second edge after rst_n rises, the
  // clear walk then writes one set a cycle with clear_busy high, and ingress
  // registers its ready, so desc_ready is low after each of the first 258 edges.
  localparam int CLEAR_MIN_EDGES = 2 + 256 + 1;

  function automatic logic [7:0] crc8(input logic [31:0] key);
    logic [7:0] remainder;
    logic feedback;
    remainder = 8'h00;
    for (int i = 31; i >= 0; i--) begin
      feedback = remainder[7] ^ key[i];
      remainder = {remainder[6:0], 1'b0};
      if (feedback) begin
        remainder = remainder ^ 8'h07;
      end
    end
    return remainder;
  endfunction

  function automatic int popcount64(input logic [63:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 64; i++) begin
      count += int'(value[i]);
    end
    return count;
  endfunction

  function automatic logic [127:0] traffic_packet(input logic family, input logic [15:0] length,
                                                  input logic [47:0] source,
                                                  input logic [47:0] destination,
                                                  input logic [12:0] reserved);
    return {KIND_TRAFFIC, family, reserved, length, source, destination};
  endfunction

  function automatic logic [127:0] config_packet(input logic [1:0] kind, input logic [1:0] space,
                                                 input logic [15:0] address, input logic [15:0] tag,
                                                 input logic [63:0] data,
                                                 input logic [27:0] reserved);
    return {kind, space, reserved[27:16], address, tag, reserved[15:0], data};
  endfunction

  function automatic logic [127:0] node_word(input logic [7:0] base, input logic [63:0] bitmap);
    return {TRIE_NODE, 54'd0, base, bitmap};
  endfunction

  function automatic logic [127:0] leaf_word(input logic [15:0] id);
    return {TRIE_LEAF, 110'd0, id};
  endfunction

  function automatic logic [127:0] entry_word(input logic valid, input logic epoch,
                                              input logic saturated, input logic [31:0] key,
                                              input logic [39:0] bytes, input logic [27:0] packets,
                                              input logic [23:0] last_seen);
    return {valid, epoch, saturated, 1'b0, key, bytes, packets, last_seen};
  endfunction

  function automatic logic [15:0] trie_address(input int level, input int index);
    return {5'd0, level[2:0], index[7:0]};
  endfunction

  function automatic logic [15:0] table_address(input int set, input int way);
    return {6'd0, way[1:0], set[7:0]};
  endfunction

endpackage
