module trie_level
  import tma_pkg::*;
#(
  parameter int unsigned LEVEL = 0
) (
  input  logic         clk,
  input  logic         cluster_clk,
  input  logic         cluster_enable,
  input  logic         reset,
  input  logic         scan_en,

  input  token_t       token_in,
  input  logic [7:0]   sram_address,
  input  logic         sram_enable,
  input  logic         sram_clock_enable,
  input  logic         sram_write,
  input  logic [127:0] sram_write_data,

  output token_t       token_out,
  output logic [7:0]   next_sram_address,
  output logic         next_sram_enable,
  output logic         next_sram_clock_enable,
  output logic         next_sram_write,
  output logic [127:0] next_sram_write_data,
  output logic         busy
);

  // A node at level 7 always fails, so the last level has no count and
  // drives no further SRAM. IPv4 ends at level 3.
  localparam bit LAST = LEVEL == LEVELS - 1;

  logic [127:0] read_data;

  // The macro clock is gated from the ungated clock, not the cluster's.
  // sram_clock_enable covers every cycle in which sram_enable is high.
  logic sram_clk;

  clock_gate u_macro_gate (
    .clk        (clk),
    .enable     (sram_clock_enable),
    .test_enable(scan_en),
    .gated_clk  (sram_clk)
  );

  // every access finds its gate open
  always_ff @(posedge clk) begin
    if (sram_enable) begin
      assert (sram_clock_enable);
    end
  end

  sram_256x128 u_sram (
    .clk       (sram_clk),
    .enable    (sram_enable),
    .write     (sram_write),
    .address   (sram_address),
    .write_data(sram_write_data),
    .read_data (read_data)
  );

  // The valid bits run on the cluster clock and are reset. Each stage's data
  // has a leaf gate enabled by the valid flop one stage upstream, so an empty
  // stage is not clocked, and nothing reads the data of an empty stage. The
  // leaf gates take clk with the cluster's enable ANDed in, which passes the
  // same edges as gating cluster_clk with one gate stage fewer.
  logic count_clk;
  logic read_clk;

  clock_gate u_count_gate (
    .clk        (clk),
    .enable     (cluster_enable & (token_in.valid | reset)),
    .test_enable(scan_en),
    .gated_clk  (count_clk)
  );

  token_t count_token;
  token_t count_data;
  logic   count_valid;

  always_ff @(posedge cluster_clk) begin
    if (reset) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= token_in.valid;
    end
  end

  always_ff @(posedge count_clk) begin
    count_data <= token_in;
  end

  always_comb begin
    count_token = count_data;
    count_token.valid = count_valid;
  end

  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (cluster_enable & (count_valid | reset)),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  // word decode
  logic looking;
  logic configuring;
  logic is_leaf;
  logic read_here;

  assign looking = count_token.valid & (count_token.operation == OP_LOOKUP) & ~count_token.resolved;
  assign configuring = count_token.valid & (count_token.space == SPACE_TRIE)
                     & ((count_token.operation == OP_WRITE) | (count_token.operation == OP_READ));
  assign is_leaf = read_data[127:126] == WORD_LEAF;
  assign read_here = configuring & (count_token.operation == OP_READ)
                   & (count_token.address[10:8] == 3'(LEVEL));

  // Leaves and early failures resolve in the count stage. A base overflow is
  // known only after the read stage's add, so that token leaves with its fault
  // set and gets the unresolved ID in the next level's count stage, which keeps
  // the 16-bit ID update off the add.
  logic hit_leaf;
  logic fail_early;
  logic descend;
  logic descend_q;
  logic overflow;
  logic fail_late;

  assign hit_leaf = looking & is_leaf;
  assign fail_early = looking & ~is_leaf & ~descend;

  // lookup payload
  token_t stage_token;

  always_comb begin
    stage_token = count_token;
    stage_token.resolved = count_token.resolved | hit_leaf | fail_early;
    stage_token.fault = count_token.fault | fail_early;
    if (!LAST && count_token.operation == OP_LOOKUP) begin
      stage_token.payload[47:0] = {count_token.payload[41:0], 6'b0};
    end
    if (hit_leaf) begin
      stage_token.payload[63:48] = read_data[15:0];
    end else if (count_token.fault | fail_early) begin
      stage_token.payload[63:48] = UNRESOLVED_ID;
    end
    if (read_here) begin
      stage_token.payload = read_data;
    end
  end

  // read stage
  token_t read_token;
  token_t read_data_token;
  logic   read_valid;

  always_ff @(posedge cluster_clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= count_valid;
    end
  end

  always_ff @(posedge read_clk) begin
    read_data_token <= stage_token;
  end

  always_comb begin
    read_token = read_data_token;
    read_token.valid = read_valid;
  end

  assign fail_late = descend_q & overflow;

  always_comb begin
    token_out = read_token;
    token_out.resolved = read_token.resolved | fail_late;
    token_out.fault = read_token.fault | fail_late;
  end

  if (LAST) begin : g_last
    assign descend = 1'b0;
    assign descend_q = 1'b0;
    assign overflow = 1'b0;
    assign next_sram_address = '0;
    assign next_sram_enable = 1'b0;
    assign next_sram_clock_enable = 1'b0;
    assign next_sram_write = 1'b0;
    assign next_sram_write_data = '0;
  end else begin : g_next
    // The run bitmap is counted up to and including bit index in four 16-bit
    // groups, so that only small partial counts follow the SRAM in this cycle.
    logic [3:0][5:0] index;
    logic [63:0]     mask;
    logic [63:0]     masked;
    logic [3:0][4:0] partial;
    logic            is_node;
    logic            last_level;

    // Each 16-bit group takes its own copy of the index, loaded beside
    // count_data, since one copy fanned out to all 64 mask bits ahead of the
    // count.
    for (genvar g = 0; g < 4; g++) begin : u_index
      (* keep *) always_ff @(posedge count_clk) begin
        index[g] <= token_in.payload[47:42];
      end
    end

    assign is_node = read_data[127:126] == WORD_NODE;
    assign last_level = (LEVEL == 3) & ~count_token.family;

    always_comb begin
      for (int k = 0; k < 64; k++) begin
        mask[k] = 6'(k) <= index[k / 16];
      end
    end

    assign masked = read_data[63:0] & mask;
    assign descend = looking & is_node & ~last_level & (|masked);

    // Each group is counted as a balanced tree: four nibble counts from a
    // table, two 4-bit sums, then the 5-bit partial count.
    for (genvar g = 0; g < 4; g++) begin : u_group
      logic [3:0][2:0] nibble_sum;
      logic [1:0][3:0] half_sum;

      for (genvar k = 0; k < 4; k++) begin : u_nibble
        logic [3:0] bits;
        logic [2:0] ones;

        assign bits = masked[16*g+4*k +: 4];

        always_comb begin
          case (bits)
            4'b0000: ones = 3'd0;
            4'b0001, 4'b0010, 4'b0100, 4'b1000: ones = 3'd1;
            4'b0111, 4'b1011, 4'b1101, 4'b1110: ones = 3'd3;
            4'b1111: ones = 3'd4;
            default: ones = 3'd2;
          endcase
        end

        assign nibble_sum[k] = ones;
      end

      for (genvar k = 0; k < 2; k++) begin : u_half
        assign half_sum[k] = {1'b0, nibble_sum[2*k]} + {1'b0, nibble_sum[2*k+1]};
      end

      assign partial[g] = {1'b0, half_sum[0]} + {1'b0, half_sum[1]};
    end

    // configuration access at the next level
    logic next_access;
    logic next_access_q;

    assign next_access = configuring & (count_token.address[10:8] == 3'(LEVEL + 1));

    // next address stage registers
    // The base is stored less one, which takes an operand off the read
    // stage's add. The sum is taken modulo 512 either way, so bit 8 still
    // marks an index above 255.
    logic [3:0][4:0] partial_q;
    logic [8:0]      base_less_one;

    always_ff @(posedge read_clk) begin
      partial_q <= partial;
      base_less_one <= {1'b0, read_data[71:64]} - 9'd1;
    end

    always_ff @(posedge cluster_clk) begin
      if (reset) begin
        descend_q <= 1'b0;
        next_access_q <= 1'b0;
      end else begin
        descend_q <= descend;
        next_access_q <= next_access;
      end
    end

    // base + count - 1, which is above 255 when bit 8 is set
    logic [8:0] next_index;

    assign next_index = base_less_one + 9'(partial_q[0]) + 9'(partial_q[1]) + 9'(partial_q[2])
                      + 9'(partial_q[3]);
    assign overflow = next_index[8];

    assign next_sram_enable = (descend_q & ~overflow) | next_access_q;

    // The next level's macro gate opens on the flops alone. The overflow term
    // comes from the base add, too late for the gate's earlier clock, so a
    // descent that overflows opens the gate without an access.
    assign next_sram_clock_enable = descend_q | next_access_q;

    assign next_sram_write = next_access_q & (read_token.operation == OP_WRITE);
    assign next_sram_address = next_access_q ? read_token.address[7:0] : next_index[7:0];
    assign next_sram_write_data = read_token.payload;
  end

  // level 0 also counts the token at its SRAM pins, which no stage holds yet
  assign busy = count_token.valid | read_token.valid | ((LEVEL == 0) & token_in.valid);

  // each leaf enable lies within the cluster enable
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!token_in.valid || cluster_enable);
      assert (!count_valid || cluster_enable);
    end
  end

endmodule
