module agg_table
  import tma_pkg::*;
#(
  parameter int unsigned WAYS = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         phase_b,
  input  logic         upstream_busy,
  input  request_t     request_in,
  input  logic [23:0]  timestamp,
  input  logic         drain_start,
  input  logic         record_room,
  output response_t    response_out,
  output record_t      record_out,
  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [127:0] drain_word,
  output logic         clear_busy,
  output logic         drain_busy,
  output logic         status_busy,
  output logic         status_epoch,
  output logic [7:0]   walker_set,
  output logic         spill_event,
  output logic         overflow_event,
  output logic         saturate_event,
  output logic         overrun_event,
  output logic         overrun_next,
  output logic         marker_event
);

  localparam int unsigned WAY_BITS = (WAYS > 2) ? 2 : 1;

  // Kogge-Stone carries, because a ripple carry over 40 bits after the entry
  // flops does not fit in the T3 cycle
  function automatic logic [40:0] prefix_add(input logic [39:0] a, input logic [39:0] b);
    logic [39:0] carry;
    logic [39:0] chain;
    carry = a & b;
    chain = a ^ b;
    for (int span = 1; span < 40; span = span * 2) begin
      for (int i = 39; i >= span; i--) begin
        carry[i] = carry[i] | (chain[i] & carry[i - span]);
        chain[i] = chain[i] & chain[i - span];
      end
    end
    return {carry[39], a ^ b ^ {carry[38:0], 1'b0}};
  endfunction

  // pipeline flags, each high only in its own cycle
  logic            t2_valid;
  logic            t2_lookup;
  logic            t2_payload;
  logic            t2_response;
  logic [WAYS-1:0] t2_read_way;
  logic [WAYS-1:0] t2_write_way;
  logic [WAYS-1:0] t2_bypass;
  logic            t2_old_live;
  logic            t2_old_free;

  logic            t3_valid;
  logic            t3_hit;
  logic            t3_allocate;
  logic            t3_spill;
  logic            t3_table_write;
  logic            t3_response;
  logic            t3_room;
  logic            t3_after_skip;
  logic [WAYS-1:0] t3_write_way;

  logic [WAYS-1:0] t4_write;
  logic            t4_table_write;
  logic            t4_skip;
  logic            t4_record;
  logic            t4_overflow;
  logic            t4_saturate;
  logic            t4_response;

  logic            t5_response;

  // walker
  logic            walker_busy;
  logic            epoch;
  logic [WAYS-1:0] walker_read;
  logic [WAYS-1:0] walker_clear;
  logic [WAYS-1:0] walker_visit;
  logic [WAYS-1:0] starved_way;
  logic            walking;
  logic            walker_moved;

  // cluster gate
  logic gate_enable;
  logic cluster_clk;

  assign walker_busy = clear_busy | drain_busy;

  always_ff @(posedge clk) begin
    gate_enable <= reset | upstream_busy | request_in.valid | drain_start | walker_busy
                   | t2_valid | t3_valid | t4_response;
  end

  // The leaf gates below take clk and AND this enable into their own, which
  // passes the same edges as a gate on cluster_clk with one gate stage fewer.
  clock_gate u_cluster_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (cluster_clk)
  );

  // T1: request decode
  logic            request_lookup;
  logic            request_table;
  logic            request_table_read;
  logic            request_table_write;
  logic            request_response;
  logic            request_payload;
  logic            request_config;
  logic [WAYS-1:0] request_way;

  assign request_lookup = request_in.valid & (request_in.operation == OP_LOOKUP);
  assign request_table = request_in.space == SPACE_TABLE;
  assign request_table_read = request_in.valid & (request_in.operation == OP_READ) & request_table;
  assign request_table_write = request_in.valid & (request_in.operation == OP_WRITE) & request_table;
  assign request_response = request_in.valid
                            & ((request_in.operation == OP_READ) | (request_in.operation == OP_RESPONSE));
  assign request_payload = request_table_write | (request_response & ~request_table_read);
  assign request_config = request_in.valid & (request_in.operation != OP_LOOKUP);

  for (genvar w = 0; w < WAYS; w++) begin : decode
    assign request_way[w] = request_in.address[9:8] == 2'(w);
  end

  // T1: request fields, held through T3
  logic         fields_clk;
  logic [7:0]   request_set;
  logic [31:0]  request_key;
  logic [15:0]  request_length;

  clock_gate u_fields_gate (
    .clk        (clk),
    .enable     (gate_enable & (request_in.valid | reset)),
    .test_enable(scan_en),
    .gated_clk  (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    request_set <= request_in.set;
    request_key <= request_in.key;
    request_length <= request_in.length;
  end

  logic         config_clk;
  logic         request_status;
  logic [1:0]   request_space;
  logic [15:0]  request_address;
  logic [15:0]  request_tag;
  logic [127:0] request_data;

  clock_gate u_config_gate (
    .clk        (clk),
    .enable     (gate_enable & (request_config | reset)),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk) begin
    request_status <= request_in.status;
    request_space <= request_in.space;
    request_address <= request_in.address;
    request_tag <= request_in.tag;
    request_data <= request_in.payload;
  end

  // T1: set position against the walker, and bypass from the request in T3
  logic next_same_set;

  assign next_same_set = request_in.valid & (request_in.set == request_set);

  always_ff @(posedge cluster_clk) begin
    if (reset) begin
      t2_valid <= 1'b0;
      t2_lookup <= 1'b0;
      t2_payload <= 1'b0;
      t2_response <= 1'b0;
      t2_read_way <= '0;
      t2_write_way <= '0;
      t2_bypass <= '0;
      t2_old_live <= 1'b0;
      t2_old_free <= 1'b0;
    end else begin
      t2_valid <= request_lookup | request_table_write | request_response;
      t2_lookup <= request_lookup;
      t2_payload <= request_payload;
      t2_response <= request_response;
      t2_read_way <= {WAYS{request_table_read}} & request_way;
      t2_write_way <= {WAYS{request_table_write}} & request_way;
      t2_bypass <= {WAYS{next_same_set}} & t3_write_way;
      t2_old_live <= request_lookup & (~walking | (request_in.set > walker_set));
      t2_old_free <= request_lookup & walking & (request_in.set < walker_set);
    end
  end

  // ways
  logic [127:0]    write_data;
  logic [7:0]      write_set;
  logic [127:0]    way_data [WAYS];
  logic [WAYS-1:0] way_read;

  for (genvar w = 0; w < WAYS; w++) begin : way
    logic         enable;
    logic         write;
    logic [7:0]   address;
    logic [127:0] data;

    assign way_read[w] = request_lookup | (request_table_read & request_way[w]);
    assign enable = way_read[w] | t4_write[w] | walker_read[w] | walker_clear[w];
    assign write = t4_write[w] | walker_clear[w];
    // The write data passes only for T4's writes, so a clear writes zeros
    // without waiting on the walker's grant, which comes late in phase B.
    assign data = write_data & {128{t4_write[w] & ~clear_busy}};

    always_comb begin
      if (request_in.valid) begin
        address = request_in.set;
      end else if (t4_write[w]) begin
        address = write_set;
      end else begin
        address = walker_set;
      end
    end

    // The exact enable passes the walker's grant, which comes too late for
    // the macro gate's earlier clock. The gate opens instead on any request,
    // on T4's write, whose skip is registered in T3, on the clear walk, and
    // on a visit of the drain walker.
    logic sram_clock_enable;
    logic sram_clk;

    assign sram_clock_enable = request_in.valid | t4_write[w] | clear_busy | walker_visit[w];

    clock_gate u_macro_gate (
      .clk        (clk),
      .enable     (sram_clock_enable),
      .test_enable(scan_en),
      .gated_clk  (sram_clk)
    );

    // every access finds its gate open
    always_ff @(posedge clk) begin
      if (enable) begin
        assert (sram_clock_enable);
      end
    end

    sram_256x128 u_sram (
      .clk       (sram_clk),
      .enable    (enable),
      .write     (write),
      .address   (address),
      .write_data(data),
      .read_data (way_data[w])
    );

  end

  // T2: compare on the ways' outputs
  // The bypassed write data is compared once beside the ways, and each way
  // picks its own result or the bypass's. The bypass select then meets three
  // signals of each way in place of its 128 read bits.
  logic [WAYS-1:0] hit;
  logic [WAYS-1:0] first_hit;
  logic [WAYS-1:0] free;
  logic [WAYS-1:0] allocate;
  logic [WAYS-1:0] select;
  logic            any_hit;
  logic            any_free;
  logic            bypass_valid;
  logic            bypass_old;
  logic            bypass_match;

  assign bypass_valid = write_data[127];
  assign bypass_old = write_data[126] ^ epoch;
  assign bypass_match = write_data[123:92] == request_key;

  for (genvar w = 0; w < WAYS; w++) begin : compare
    logic entry_valid;
    logic entry_old;
    logic key_match;

    assign entry_valid = t2_bypass[w] ? bypass_valid : way_data[w][127];
    assign entry_old = t2_bypass[w] ? bypass_old : way_data[w][126] ^ epoch;
    assign key_match = t2_bypass[w] ? bypass_match : way_data[w][123:92] == request_key;
    assign hit[w] = t2_lookup & entry_valid & key_match & (~entry_old | t2_old_live);
    assign free[w] = t2_lookup & (~entry_valid | (entry_old & t2_old_free));

    // a key held twice, possible only after configuration writes, counts in the lower way
    if (w == 0) begin : lowest
      assign first_hit[w] = hit[w];
    end else begin : higher
      assign first_hit[w] = hit[w] & ~|hit[w-1:0];
    end
  end

  assign any_hit = |hit;
  assign any_free = |free;

  // rotating allocation
  logic [WAY_BITS-1:0] allocate_next;
  logic [WAY_BITS-1:0] allocate_after;

  always_comb begin
    allocate = '0;
    allocate_after = '0;
    for (int step = WAYS - 1; step >= 0; step--) begin
      int index;
      index = int'(allocate_next) + step;
      if (index >= int'(WAYS)) begin
        index = index - int'(WAYS);
      end
      if (free[index]) begin
        allocate = '0;
        allocate[index] = 1'b1;
        allocate_after = (index == int'(WAYS) - 1) ? '0 : WAY_BITS'(index + 1);
      end
    end
  end

  always_ff @(posedge cluster_clk) begin
    if (reset) begin
      allocate_next <= '0;
    end else if (t2_lookup && !any_hit && any_free) begin
      allocate_next <= allocate_after;
    end
  end

  // T2: entry for T3
  logic [127:0] selected;

  assign select = first_hit | t2_read_way;

  always_comb begin
    selected = ({128{t2_payload}} & request_data) | ({128{|(select & t2_bypass)}} & write_data);
    for (int w = 0; w < WAYS; w++) begin
      selected = selected | ({128{select[w] & ~t2_bypass[w]}} & way_data[w]);
    end
  end

  logic         entry_clk;
  logic [127:0] entry;

  clock_gate u_entry_gate (
    .clk        (clk),
    .enable     (gate_enable & (t2_valid | reset)),
    .test_enable(scan_en),
    .gated_clk  (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= selected;
  end

  always_ff @(posedge cluster_clk) begin
    if (reset) begin
      t3_valid <= 1'b0;
      t3_hit <= 1'b0;
      t3_allocate <= 1'b0;
      t3_spill <= 1'b0;
      t3_table_write <= 1'b0;
      t3_response <= 1'b0;
      t3_room <= 1'b0;
      t3_after_skip <= 1'b0;
      t3_write_way <= '0;
    end else begin
      t3_valid <= t2_valid;
      t3_hit <= any_hit;
      t3_allocate <= ~any_hit & any_free;
      t3_spill <= t2_lookup & ~any_hit & ~any_free;
      t3_table_write <= |t2_write_way;
      t3_response <= t2_response;
      t3_room <= t2_lookup & record_room;
      t3_after_skip <= t2_lookup & t4_skip;
      t3_write_way <= first_hit | ({WAYS{~any_hit}} & allocate) | t2_write_way;
    end
  end

  // T3: skip and starvation spill
  logic next_same_key;
  logic skip;
  logic convert;

  assign next_same_key = request_lookup & (request_in.key == request_key);
  assign skip = (t3_hit | t3_allocate) & next_same_key & ~walker_moved;
  assign convert = t3_hit & |(t3_write_way & starved_way) & ~t3_after_skip & ~next_same_set & t3_room;

  // T3: count update
  logic [40:0] byte_sum;
  logic [27:0] packet_sum;
  logic        byte_carry;
  logic        packet_full;
  logic        overflow;
  logic        restart;
  logic        saturate;
  logic        fresh;
  logic        pass;

  assign byte_sum = prefix_add(entry[91:52], {24'd0, request_length});
  assign packet_sum = 28'(prefix_add({12'd0, entry[51:24]}, 40'd1));
  assign byte_carry = byte_sum[40];
  assign packet_full = &entry[51:24];
  assign overflow = t3_hit & ~convert & (byte_carry | packet_full);
  assign restart = overflow & t3_room;
  assign saturate = overflow & ~t3_room;
  assign fresh = t3_allocate | restart;
  assign pass = t3_table_write | t3_response;

  logic [39:0]  byte_count;
  logic [27:0]  packet_count;
  logic [127:0] counted;
  logic [63:0]  spill;
  logic [127:0] write_next;

  always_comb begin
    if (fresh) begin
      byte_count = {24'd0, request_length};
      packet_count = 28'd1;
    end else begin
      byte_count = byte_carry ? '1 : byte_sum[39:0];
      packet_count = packet_full ? '1 : packet_sum;
    end
  end

  // an allocation takes the current epoch, an update keeps the entry's
  assign counted = {1'b1, t3_hit ? entry[126] : epoch, ~fresh & (entry[125] | saturate), 1'b0,
                    request_key, byte_count, packet_count, timestamp};
  assign spill = {RECORD_SPILL, 5'd0, request_set, request_length, request_key};

  always_comb begin
    if (pass) begin
      write_next = entry;
    end else if (t3_spill || convert) begin
      write_next = {counted[127:64], spill};
    end else begin
      write_next = counted;
    end
  end

  // T3: write data, the bypass source, held through T5
  logic write_clk;

  clock_gate u_write_gate (
    .clk        (clk),
    .enable     (gate_enable & (t3_valid | reset)),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= write_next;
    write_set <= request_set;
  end

  logic        header_clk;
  logic        response_status;
  logic [1:0]  response_space;
  logic [15:0] response_address;
  logic [15:0] response_tag;

  clock_gate u_header_gate (
    .clk        (clk),
    .enable     (gate_enable & (t3_response | reset)),
    .test_enable(scan_en),
    .gated_clk  (header_clk)
  );

  always_ff @(posedge header_clk) begin
    response_status <= request_status;
    response_space <= request_space;
    response_address <= request_address;
    response_tag <= request_tag;
  end

  always_ff @(posedge cluster_clk) begin
    if (reset) begin
      t4_write <= '0;
      t4_table_write <= 1'b0;
      t4_skip <= 1'b0;
      t4_record <= 1'b0;
      t4_overflow <= 1'b0;
      t4_saturate <= 1'b0;
      t4_response <= 1'b0;
      t5_response <= 1'b0;
    end else begin
      t4_write <= t3_write_way & ~{WAYS{skip | convert}};
      t4_table_write <= t3_table_write;
      t4_skip <= skip;
      t4_record <= t3_spill | convert | restart;
      t4_overflow <= restart;
      t4_saturate <= saturate;
      t4_response <= t3_response;
      t5_response <= t4_response;
    end
  end

  // T4: spill and overflow records
  assign record_out.valid = t4_record;
  assign record_out.overflow = t4_overflow;
  assign record_out.word = t4_overflow ? {RECORD_OVERFLOW, entry[125], entry[123:0]}
                                       : {64'd0, write_data[63:0]};

  assign spill_event = t4_record & ~t4_overflow;
  assign overflow_event = t4_overflow;
  assign saturate_event = t4_saturate;

  // T5: return point
  assign response_out.valid = t5_response;
  assign response_out.header = {RECORD_RESPONSE, response_status, 10'd0, response_space, response_address,
                                response_tag, 80'd0};
  assign response_out.data = write_data;

  agg_walker #(
    .WAYS(WAYS)
  ) u_walker (
    .clk               (clk),
    .cluster_clk       (cluster_clk),
    .cluster_enable    (gate_enable),
    .reset             (reset),
    .scan_en           (scan_en),
    .phase_b           (phase_b),
    .drain_start       (drain_start),
    .table_write       (t4_write),
    .table_config_write(t4_table_write),
    .table_write_set   (write_set),
    .way_data          (way_data),
    .timestamp         (timestamp),
    .drain_valid       (drain_valid),
    .drain_ready       (drain_ready),
    .drain_word        (drain_word),
    .way_read          (walker_read),
    .way_clear         (walker_clear),
    .way_visit         (walker_visit),
    .starved_way       (starved_way),
    .walking           (walking),
    .moved             (walker_moved),
    .epoch             (epoch),
    .walker_set        (walker_set),
    .clear_busy        (clear_busy),
    .drain_busy        (drain_busy),
    .status_busy       (status_busy),
    .status_epoch      (status_epoch),
    .overrun_event     (overrun_event),
    .overrun_next      (overrun_next),
    .marker_event      (marker_event)
  );

  // each leaf enable lies within the cluster enable
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!request_in.valid || gate_enable);
      assert (!request_config || gate_enable);
      assert (!t2_valid || gate_enable);
      assert (!t3_valid || gate_enable);
      assert (!t3_response || gate_enable);
    end
  end

endmodule
