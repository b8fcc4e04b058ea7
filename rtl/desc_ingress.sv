module desc_ingress
  import tma_pkg::*;
#(
  parameter int unsigned WAYS = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_n_async,
  input  logic         scan_en,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  output logic         phase_b,
  output logic         issue_next,
  output token_t       token_out,
  output logic [7:0]   sram_address,
  output logic         sram_enable,
  output logic         sram_write,
  output logic [127:0] sram_write_data,

  output logic         register_write,
  output logic [7:0]   register_index,
  output logic [63:0]  register_write_data,
  input  logic [63:0]  register_read_data,
  input  logic         root_bank,
  input  logic [63:0]  write_high,

  input  logic         read_credit,
  output logic         read_reserve,
  input  logic         clear_busy,
  output logic         descriptor_event,
  output logic         bad_packet_event
);

  // phase flop
  always_ff @(posedge clk) begin
    if (reset) begin
      phase_b <= 1'b0;
    end else begin
      phase_b <= ~phase_b;
    end
  end

  // Skid buffer. A transfer can come in any cycle, so the buffer's control
  // flops run on the ungated clock. Ready also falls for the cycle after each
  // transfer, so that no two packets are taken in consecutive cycles. An entry
  // keeps desc_data[127:124] and [111:0], since every packet kind ignores bits
  // 123:112.
  logic [115:0] entry [2];
  logic [1:0]   entry_valid;
  logic [1:0]   entry_valid_next;
  logic         write_pointer;
  logic         read_pointer;
  logic         ready;
  logic         transfer;
  logic         issuing;

  assign desc_ready = ready & reset_n_async;
  assign transfer = desc_valid & desc_ready;

  always_comb begin
    entry_valid_next = entry_valid;
    if (issuing) begin
      entry_valid_next[read_pointer] = 1'b0;
    end
    if (transfer) begin
      entry_valid_next[write_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      write_pointer <= 1'b0;
      ready <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      write_pointer <= write_pointer ^ transfer;
      ready <= ~(&entry_valid_next) & ~transfer & ~clear_busy;
    end
  end

  // The entry gates open on the transfer itself, because desc_valid gives no
  // warning a cycle ahead. The gate is the only load enable, so the data
  // inputs take the port directly. An entry that the gate opens in reset loads
  // whatever the port holds, which no one reads, since reset clears its valid.
  for (genvar k = 0; k < 2; k++) begin : u_entry
    logic         load;
    logic         entry_clk;
    logic [115:0] stored;

    assign load = transfer & (write_pointer == 1'(k));

    clock_gate u_gate (
      .clk        (clk),
      .enable     (reset | load),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {desc_data[127:124], desc_data[111:0]};
    end

    assign entry[k] = stored;
  end

  // head decode
  logic [115:0] head;
  logic         head_valid;
  logic [1:0]   head_kind;
  logic [1:0]   head_space;
  logic [15:0]  head_address;
  logic [15:0]  head_length;
  logic [63:0]  head_data;
  logic         is_traffic;
  logic         is_write;
  logic         is_read;
  logic         register_space;
  logic         trie_space;
  logic         table_space;
  logic         level_zero;
  logic         bad_packet;
  logic         start;

  // The read pointer has three copies for the head's fields, since the one
  // flop drove 116 multiplexers ahead of the packet decode and the token
  // payload. The copies load as the pointer does, in the issue stage.
  logic read_pointer_header;
  logic read_pointer_upper;
  logic read_pointer_lower;

  assign head = {entry[read_pointer_header][115:96], entry[read_pointer_upper][95:48],
                 entry[read_pointer_lower][47:0]};
  assign head_valid = entry_valid[read_pointer];
  assign head_kind = head[115:114];
  assign head_space = head[113:112];
  assign head_address = head[111:96];
  assign head_length = head[111:96];
  assign head_data = head[63:0];

  assign is_traffic = head_kind == KIND_TRAFFIC;
  assign is_write = head_kind == KIND_WRITE;
  assign is_read = head_kind == KIND_READ;
  assign register_space = (head_space == SPACE_REGISTER) & (head_address[15:8] == '0);
  assign trie_space = (head_space == SPACE_TRIE) & (head_address[15:11] == '0);
  assign table_space = (head_space == SPACE_TABLE) & (head_address[15:10] == '0)
                     & (32'(head_address[9:8]) < WAYS);
  assign level_zero = head_address[10:8] == 3'd0;
  assign bad_packet = ~is_traffic & ~((is_write | is_read) & (register_space | trie_space | table_space));

  // The head starts its slot in a phase-B cycle. The first token is presented
  // in the next phase A and a destination token in the phase B after it. The
  // head stays in the buffer until the end of that phase A, so csr sees a
  // register write's index and data for two cycles.
  assign start = phase_b & head_valid & (~is_read | read_credit);

  assign descriptor_event = start & is_traffic;
  assign bad_packet_event = start & bad_packet;
  assign register_write = start & is_write & register_space;
  assign register_index = head_address[7:0];
  assign register_write_data = head_data;

  // next token
  token_t     next_token;
  logic [7:0] next_sram_address;
  logic       next_sram_enable;
  logic       next_sram_write;
  logic       makes_token;
  logic [47:0] lookup_address;

  assign makes_token = is_traffic | is_read | (is_write & (trie_space | table_space));
  assign issue_next = (start & makes_token) | (~phase_b & issuing & is_traffic);
  assign next_sram_enable = (start & (is_traffic | ((is_write | is_read) & trie_space & level_zero)))
                          | (~phase_b & issuing & is_traffic);
  assign next_sram_write = start & is_write & trie_space & level_zero;
  assign lookup_address = phase_b ? head[95:48] : head[47:0];

  always_comb begin
    next_token = '0;
    next_token.valid = issue_next;
    next_token.destination = ~phase_b;
    next_token.family = head[113];
    next_token.space = head_space;
    next_token.address = head_address;
    next_token.tag = head[95:80];
    if (is_traffic) begin
      next_token.operation = OP_LOOKUP;
      next_token.payload[79:64] = head_length;
      next_token.payload[47:0] = {lookup_address[41:0], 6'b0};
      next_sram_address = {root_bank, head[113], lookup_address[47:42]};
    end else begin
      next_sram_address = head_address[7:0];
      if (is_write) begin
        next_token.operation = OP_WRITE;
        next_token.payload = {write_high, head_data};
      end else if (bad_packet) begin
        next_token.operation = OP_RESPONSE;
        next_token.status = 1'b1;
      end else if (register_space) begin
        next_token.operation = OP_RESPONSE;
        next_token.payload[63:0] = register_read_data;
      end else begin
        next_token.operation = OP_READ;
      end
    end
  end

  // cluster gate
  logic cluster_enable;
  logic cluster_clk;
  logic token_load;

  always_ff @(posedge clk) begin
    cluster_enable <= reset | (|entry_valid_next) | issue_next;
  end

  // The leaf gates below take clk and AND this enable into their own, which
  // passes the same edges as a gate on cluster_clk with one gate stage fewer.
  clock_gate u_cluster_gate (
    .clk        (clk),
    .enable     (cluster_enable),
    .test_enable(scan_en),
    .gated_clk  (cluster_clk)
  );

  // issue stage control
  logic token_valid;

  always_ff @(posedge cluster_clk) begin
    if (reset) begin
      issuing <= 1'b0;
      read_pointer <= 1'b0;
      token_valid <= 1'b0;
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      read_reserve <= 1'b0;
    end else begin
      issuing <= start;
      read_pointer <= read_pointer ^ issuing;
      token_valid <= issue_next;
      sram_enable <= next_sram_enable;
      sram_write <= next_sram_write;
      read_reserve <= start & is_read;
    end
  end

  (* keep *) always_ff @(posedge cluster_clk) begin
    read_pointer_header <= ~reset & (read_pointer ^ issuing);
  end

  (* keep *) always_ff @(posedge cluster_clk) begin
    read_pointer_upper <= ~reset & (read_pointer ^ issuing);
  end

  (* keep *) always_ff @(posedge cluster_clk) begin
    read_pointer_lower <= ~reset & (read_pointer ^ issuing);
  end

  // The token data gate passes every edge that may load a token, which is the
  // end of a phase A after a traffic start and the end of a phase B with a
  // packet at the head. The data itself has no hold, since token_valid
  // qualifies it.
  always_ff @(posedge clk) begin
    if (reset) begin
      token_load <= 1'b0;
    end else begin
      token_load <= phase_b ? (start & is_traffic) : (|entry_valid_next);
    end
  end

  // issue stage data
  token_t token_data;
  logic   token_clk;

  clock_gate u_token_gate (
    .clk        (clk),
    .enable     (cluster_enable & (reset | token_load)),
    .test_enable(scan_en),
    .gated_clk  (token_clk)
  );

  always_ff @(posedge token_clk) begin
    token_data <= next_token;
    sram_address <= next_sram_address;
  end

  always_comb begin
    token_out = token_data;
    token_out.valid = token_valid;
  end

  assign sram_write_data = token_data.payload;

  // each leaf enable lies within the cluster enable
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!token_load || cluster_enable);
    end
  end

endmodule
