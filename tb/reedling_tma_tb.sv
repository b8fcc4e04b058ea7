`timescale 1ns/1ps

module reedling_tma_tb;
  import tma_bench_pkg::*;

  // how the data word of a read response is judged
  typedef enum int {
    EXPECT_AUTO,
    EXPECT_EXACT,
    EXPECT_INVALID,
    EXPECT_ACCOUNT,
    EXPECT_STORE,
    EXPECT_TIMESTAMP
  } expect_kind_e;

  // export_ready patterns
  typedef enum int {
    READY_ALWAYS,
    READY_THREE_IN_FOUR,
    READY_STALLED,
    READY_RANDOM
  } ready_mode_e;

  typedef struct {
    logic [127:0] data;
    int unsigned gap;
    bit account;
    expect_kind_e expect_kind;
    logic [127:0] expect_value;
    logic [127:0] expect_mask;
  } packet_item_t;

  typedef struct {
    logic [15:0] tag;
    logic [1:0] space;
    logic [15:0] address;
    logic status;
    expect_kind_e kind;
    logic [127:0] value;
    logic [127:0] mask;
    bit may_drop;
    longint accept_cycle;
  } response_expect_t;

  typedef struct packed {
    logic [7:0][5:0] low;
    logic [7:0][5:0] high;
    logic [2:0] depth;
    logic family;
    logic bank;
    logic [15:0] id;
  } leaf_t;

  typedef struct packed {
    logic [7:0][5:0] low;
    logic [7:0][5:0] high;
    logic [2:0] level;
    logic [7:0] index;
  } frontier_t;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic host_clk = 1'b0;
  logic host_rst_n = 1'b1;
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [127:0] desc_data = '0;
  logic export_valid;
  logic export_ready = 1'b0;
  logic [127:0] export_data;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  reedling_tma dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .host_clk    (host_clk),
    .host_rst_n  (host_rst_n),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .export_valid(export_valid),
    .export_ready(export_ready),
    .export_data (export_data),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run settings
  string test_name = "full";
  int unsigned seed = 1;
  real core_period_ns = 0.909;
  real host_period_ns = 2.5;
  real host_phase_ns = 0.0;
  real watchdog_ns = 600000.0;
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  longint core_cycle = 0;
  real clk_rise_ns = 0.0;
  int error_count = 0;
  bit reset_done = 1'b0;
  int ways = 4;
  bit ways_known = 1'b0;

  // scoreboard: per key, what was sent and what came back
  longint sent_packets [bit [31:0]];
  longint sent_bytes [bit [31:0]];
  longint received_packets [bit [31:0]];
  longint received_bytes [bit [31:0]];
  longint key_first_time [bit [31:0]];
  bit key_lossy [bit [31:0]];
  bit key_drop_allowed [bit [31:0]];
  longint saturate_packets [bit [31:0]];
  longint saturate_bytes [bit [31:0]];
  int overflow_seen [bit [31:0]];
  bit readback_seen [bit [31:0]];
  bit drop_allowed_mode = 1'b0;
  logic readback_epoch = 1'b0;

  // block state as of the last accepted packet
  logic root_bank = 1'b0;
  logic [63:0] write_high = '0;
  logic [23:0] drain_interval = '0;
  logic [15:0] time_prescale = 16'(PRESCALE_RESET);
  longint count_descriptors = 0;
  longint count_unresolved = 0;
  longint count_bad = 0;
  longint reads_accepted = 0;

  // The lost spill flag is known unless a spill may have been lost since the last
  // reading at rest. While it is known, spill_drop_count holds its value from that
  // reading, and the flag is set exactly when the count moved since the last clear.
  bit spill_lost = 1'b0;
  bit spill_lost_known = 1'b1;
  longint drops_at_rest = 0;
  longint drops_at_clear = 0;
  bit drops_at_clear_known = 1'b1;

  // block state as of the last queued packet
  logic pushed_root_bank = 1'b0;
  logic [63:0] pushed_write_high = '0;
  bit pushed_write_high_known = 1'b0;
  logic [15:0] next_tag = '0;

  // export side
  longint drain_records = 0;
  longint overflow_records = 0;
  longint spill_records = 0;
  longint markers = 0;
  longint markers_received = 0;
  longint responses = 0;
  longint responses_dropped = 0;
  longint drain_records_since_marker = 0;
  longint last_marker_time = -1;
  bit drain_lossy = 1'b0;
  response_expect_t response_queue[$];
  bit awaiting_data = 1'b0;
  response_expect_t current_response;
  logic [127:0] response_store [int];
  longint response_cycle [int];

  // resets
  bit host_loss_active = 1'b0;
  longint host_loss_until = 0;
  int core_resets = 0;
  int host_resets = 0;
  longint total_descriptors = 0;

  // timestamp estimate from one read of the register
  bit time_anchored = 1'b0;
  longint anchor_value = 0;
  longint anchor_cycle = 0;

  // descriptor stream driver state
  packet_item_t packet_queue[$];
  longint last_accept_cycle = -100;
  bit transfer_seen = 1'b0;
  bit junk_enable = 1'b0;
  bit junk_offered = 1'b0;
  bit driver_replace = 1'b0;
  longint window_start_cycle = -1;
  longint window_end_cycle = -1;
  longint window_accepts = 0;

  ready_mode_e ready_mode = READY_ALWAYS;
  int ready_phase = 0;

  logic previous_valid = 1'b0;
  logic previous_taken = 1'b0;
  logic [127:0] previous_data = '0;
  bit host_reset_since_edge = 1'b0;
  bit ignore_export_words = 1'b0;
  longint words_taken = 0;

  // trie image as the macros should hold it, and the bench's own plan
  logic [127:0] trie_image [8][256];
  bit trie_known [8][256];
  logic [127:0] trie_plan [8][256];
  bit trie_planned [8][256];
  int trie_next_free [8];
  int trie_limit [8];
  leaf_t leaves [$];
  bit id_used [int];
  int deep_first = 0;
  int deep_count = 0;
  int short_first = 0;
  int short_count = 0;

  // traffic
  int pool_source [$];
  int pool_destination [$];
  bit key_in_use [bit [31:0]];

  // background traffic until stream_on is cleared
  bit stream_on = 1'b0;
  bit stream_running = 1'b0;
  int stream_kind = 0;
  int stream_gap = 0;
  int stream_source [$];
  int stream_destination [$];
  int stream_percent = 0;

  localparam int STREAM_POOL = 0;
  localparam int STREAM_LIST = 1;
  localparam int STREAM_ALTERNATE = 2;
  localparam int STREAM_MIXED_LIST = 3;
  localparam int STREAM_FRESH = 4;

  // Every call of a module task is inlined by the simulator, which made one
  // coroutine of hundreds of thousands of lines. Class methods are compiled once.
  class bench;

    static function automatic logic [31:0] random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[63:32];
    endfunction

    static function automatic int random_below(input int limit);
      logic [31:0] value;
      if (limit <= 1) begin
        return 0;
      end
      value = random32();
      return int'(value % limit);
    endfunction

    static function automatic void fail(input string message);
      error_count++;
      if (error_count <= 25) begin
        $display("ERROR at %0.3f ns: %s", $realtime, message);
      end
      if (error_count == 25) begin
        $display("too many errors, stopping");
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    static function automatic longint time_estimate(input longint cycle);
      return anchor_value + (cycle - anchor_cycle) / (longint'(time_prescale) + 1);
    endfunction

    static function automatic longint signed24(input logic [23:0] value);
      if (value[23]) begin
        return longint'(value) - 64'sd16777216;
      end
      return longint'(value);
    endfunction

    // is value within [low, high] on the 24-bit circle
    static function automatic bit time_within(input logic [23:0] value, input longint low, input longint high);
      logic [23:0] low_bits;
      logic [23:0] high_bits;
      low_bits = low[23:0];
      high_bits = high[23:0];
      return signed24(value - low_bits) >= 0 && signed24(high_bits - value) >= 0;
    endfunction

    static function automatic logic [63:0] mask_through(input logic [5:0] bit_index);
      logic [64:0] mask;
      mask = (65'd1 << (int'(bit_index) + 1)) - 65'd1;
      return mask[63:0];
    endfunction

    // reference lookup, written from the trie rules of the interface
    static function automatic void trie_lookup(input logic [47:0] address, input logic family,
                                               input logic bank, input bit use_plan,
                                               output logic [15:0] id, output bit unresolved,
                                               output bit known);
      logic [7:0] index;
      logic [127:0] word;
      logic [5:0] bits;
      int last_level;
      int count;
      int next;
      index = {bank, family, address[47:42]};
      last_level = family ? 7 : 3;
      known = 1'b1;
      unresolved = 1'b1;
      id = UNRESOLVED_ID;
      for (int level = 0; level < 8; level++) begin
        if (use_plan) begin
          if (!trie_planned[level][index]) begin
            known = 1'b0;
            return;
          end
          word = trie_plan[level][index];
        end else begin
          if (!trie_known[level][index]) begin
            known = 1'b0;
            return;
          end
          word = trie_image[level][index];
        end
        if (word[127:126] == TRIE_LEAF) begin
          id = word[15:0];
          unresolved = 1'b0;
          return;
        end
        if (word[127:126] != TRIE_NODE || level == last_level) begin
          return;
        end
        bits = address[41 - 6 * level -: 6];
        count = popcount64(word[63:0] & mask_through(bits));
        if (count == 0) begin
          return;
        end
        next = int'(word[71:64]) + count - 1;
        if (next > 255) begin
          return;
        end
        index = next[7:0];
      end
    endfunction

    static function automatic logic [15:0] fresh_id();
      logic [31:0] value;
      logic [15:0] id;
      do begin
        value = random32();
        id = value[15:0];
      end while (id == UNRESOLVED_ID || id_used.exists(int'(id)));
      id_used[int'(id)] = 1'b1;
      return id;
    endfunction

    static function automatic void plan_word(input int level, input int index, input logic [127:0] word);
      trie_plan[level][index] = word;
      trie_planned[level][index] = 1'b1;
    endfunction

    // Grows a tree breadth first from consecutive roots. A node takes runs_min to
    // runs_max runs, or up to last_runs_max at the level just above the leaves.
    // A child becomes a leaf at leaf_level, or earlier with the given percentage.
    static function automatic void build_tree(input logic bank, input logic family,
                                              input logic [5:0] first_root, input int roots,
                                              input int runs_min, input int runs_max,
                                              input int last_runs_max, input int leaf_level,
                                              input int early_leaf_percent);
      frontier_t frontier [$];
      frontier_t node;
      frontier_t child;
      leaf_t leaf;
      logic [63:0] bitmap;
      int level;
      int runs;
      int room;
      int base;
      int run;
      int next_set;
      bit make_leaf;
      for (int r = 0; r < roots; r++) begin
        node = '0;
        node.level = 3'd0;
        node.index = {bank, family, first_root + 6'(r)};
        node.low[0] = first_root + 6'(r);
        node.high[0] = first_root + 6'(r);
        frontier.push_back(node);
      end
      while (frontier.size() > 0) begin
        node = frontier.pop_front();
        level = int'(node.level);
        make_leaf = level == leaf_level;
        if (level > 0 && random_below(100) < early_leaf_percent) begin
          make_leaf = 1'b1;
        end
        room = level < 7 ? trie_limit[level + 1] - trie_next_free[level + 1] : 0;
        if (!make_leaf && room < 1) begin
          make_leaf = 1'b1;
        end
        if (make_leaf) begin
          leaf = '0;
          leaf.low = node.low;
          leaf.high = node.high;
          leaf.depth = node.level;
          leaf.family = family;
          leaf.bank = bank;
          leaf.id = fresh_id();
          plan_word(level, int'(node.index), leaf_word(leaf.id));
          leaves.push_back(leaf);
          continue;
        end
        if (level + 1 == leaf_level) begin
          runs = 1 + random_below(last_runs_max);
        end else begin
          runs = runs_min + random_below(runs_max - runs_min + 1);
        end
        if (runs > room) begin
          runs = room;
        end
        bitmap = '0;
        while (popcount64(bitmap) < runs) begin
          bitmap[random_below(64)] = 1'b1;
        end
        base = trie_next_free[level + 1];
        trie_next_free[level + 1] += runs;
        plan_word(level, int'(node.index), node_word(8'(base), bitmap));
        run = 0;
        for (int p = 0; p < 64; p++) begin
          if (bitmap[p]) begin
            next_set = p + 1;
            while (next_set < 64 && !bitmap[next_set]) begin
              next_set++;
            end
            child = node;
            child.level = 3'(level + 1);
            child.index = 8'(base + run);
            child.low[level + 1] = 6'(p);
            child.high[level + 1] = 6'(next_set - 1);
            frontier.push_back(child);
            run++;
          end
        end
      end
    endfunction

    static function automatic logic [47:0] leaf_address(input leaf_t leaf);
      logic [47:0] address;
      logic [31:0] upper;
      logic [31:0] lower;
      int span;
      upper = random32();
      lower = random32();
      address = {upper, lower[15:0]};
      for (int s = 0; s <= int'(leaf.depth); s++) begin
        span = int'(leaf.high[s]) - int'(leaf.low[s]) + 1;
        address[47 - 6 * s -: 6] = leaf.low[s] + 6'(random_below(span));
      end
      return address;
    endfunction

    // the trie that every run starts from: IPv6 paths through all eight levels,
    // and IPv4 paths that end at levels 1 to 3
    static function automatic void plan_base_trie();
      logic [15:0] id;
      bit unresolved;
      bit known;
      logic [47:0] address;
      for (int level = 0; level < 8; level++) begin
        trie_next_free[level] = 0;
        trie_limit[level] = 232;
        for (int index = 0; index < 256; index++) begin
          trie_planned[level][index] = 1'b0;
        end
      end
      deep_first = leaves.size();
      build_tree(1'b0, 1'b1, 6'd0, 2, 2, 2, 2, 7, 0);
      deep_count = leaves.size() - deep_first;
      short_first = leaves.size();
      build_tree(1'b0, 1'b0, 6'd10, 2, 2, 3, 3, 3, 15);
      short_count = leaves.size() - short_first;
      for (int k = deep_first; k < leaves.size(); k++) begin
        repeat (3) begin
          address = leaf_address(leaves[k]);
          trie_lookup(address, leaves[k].family, leaves[k].bank, 1'b1, id, unresolved, known);
          if (!known || unresolved || id != leaves[k].id) begin
            fail($sformatf("bench: planned trie does not resolve leaf %0d", k));
          end
        end
      end
    endfunction

    // packet queue helpers
    static function automatic packet_item_t plain_item(input logic [127:0] data, input int unsigned gap);
      packet_item_t item;
      item.data = data;
      item.gap = gap;
      item.account = 1'b1;
      item.expect_kind = EXPECT_AUTO;
      item.expect_value = '0;
      item.expect_mask = '0;
      return item;
    endfunction

    static function automatic logic [27:0] random_reserved();
      logic [31:0] value;
      value = random32();
      return value[27:0];
    endfunction

    static function automatic void push_packet(input logic [127:0] data, input int unsigned gap);
      packet_queue.push_back(plain_item(data, gap));
    endfunction

    static function automatic void push_register_write(input logic [7:0] index, input logic [63:0] value);
      logic [31:0] tag;
      tag = random32();
      push_packet(config_packet(KIND_WRITE, SPACE_REGISTER, {8'd0, index}, tag[15:0], value,
                                random_reserved()), 0);
      if (index == REG_CONTROL) begin
        pushed_root_bank = value[0];
      end
      if (index == REG_WRITE_HIGH) begin
        pushed_write_high = value;
        pushed_write_high_known = 1'b1;
      end
    endfunction

    static function automatic logic [15:0] push_read(input logic [1:0] space, input logic [15:0] address,
                                                     input expect_kind_e kind, input logic [127:0] value,
                                                     input logic [127:0] mask);
      packet_item_t item;
      logic [15:0] tag;
      logic [63:0] data;
      tag = next_tag;
      next_tag++;
      data = {random32(), random32()};
      item = plain_item(config_packet(KIND_READ, space, address, tag, data, random_reserved()), 0);
      item.expect_kind = kind;
      item.expect_value = value;
      item.expect_mask = mask;
      packet_queue.push_back(item);
      return tag;
    endfunction

    static function automatic void push_memory_write(input logic [1:0] space, input logic [15:0] address,
                                                     input logic [127:0] word, input bit account);
      packet_item_t item;
      logic [31:0] tag;
      if (!pushed_write_high_known || pushed_write_high != word[127:64]) begin
        push_register_write(REG_WRITE_HIGH, word[127:64]);
      end
      tag = random32();
      item = plain_item(config_packet(KIND_WRITE, space, address, tag[15:0], word[63:0],
                                      random_reserved()), 0);
      item.account = account;
      packet_queue.push_back(item);
    endfunction

    static function automatic void push_start_drain();
      push_register_write(REG_CONTROL, {62'd0, 1'b1, pushed_root_bank});
    endfunction

    // planned words that the macros do not hold yet, grouped by their upper half
    static function automatic void push_planned_trie();
      bit pending [8][256];
      int remaining;
      logic [63:0] high;
      bit found;
      remaining = 0;
      for (int level = 0; level < 8; level++) begin
        for (int index = 0; index < 256; index++) begin
          pending[level][index] = trie_planned[level][index] &&
                                  (!trie_known[level][index] ||
                                   trie_image[level][index] != trie_plan[level][index]);
          if (pending[level][index]) begin
            remaining++;
          end
        end
      end
      while (remaining > 0) begin
        found = 1'b0;
        high = '0;
        if (pushed_write_high_known) begin
          for (int level = 0; level < 8 && !found; level++) begin
            for (int index = 0; index < 256 && !found; index++) begin
              if (pending[level][index] && trie_plan[level][index][127:64] == pushed_write_high) begin
                found = 1'b1;
                high = pushed_write_high;
              end
            end
          end
        end
        for (int level = 0; level < 8 && !found; level++) begin
          for (int index = 0; index < 256 && !found; index++) begin
            if (pending[level][index]) begin
              found = 1'b1;
              high = trie_plan[level][index][127:64];
            end
          end
        end
        for (int level = 0; level < 8; level++) begin
          for (int index = 0; index < 256; index++) begin
            if (pending[level][index] && trie_plan[level][index][127:64] == high) begin
              push_memory_write(SPACE_TRIE, trie_address(level, index), trie_plan[level][index], 1'b0);
              pending[level][index] = 1'b0;
              remaining--;
            end
          end
        end
      end
    endfunction

    static function automatic logic [31:0] pair_key(input int source, input int destination);
      return {leaves[source].id, leaves[destination].id};
    endfunction

    static function automatic logic [15:0] random_length();
      int r;
      r = random_below(100);
      if (r < 40) begin
        return 16'(64 + random_below(64));
      end
      if (r < 80) begin
        return 16'(128 + random_below(1372));
      end
      if (r < 97) begin
        return 16'(1500 + random_below(18));
      end
      return 16'(9000 + random_below(200));
    endfunction

    static function automatic logic [127:0] descriptor_packet(input int source, input int destination,
                                                              input logic [15:0] length);
      logic [31:0] reserved;
      reserved = random32();
      return traffic_packet(leaves[source].family, length, leaf_address(leaves[source]),
                            leaf_address(leaves[destination]), reserved[12:0]);
    endfunction

    static function automatic void random_deep_pair(output int source, output int destination);
      source = deep_first + random_below(deep_count);
      destination = deep_first + random_below(deep_count);
    endfunction

    // a pair whose key was never used, in the given set (or any set when set < 0)
    static function automatic void fresh_pair(input int set, output int source, output int destination);
      logic [31:0] key;
      int tries;
      tries = 0;
      do begin
        random_deep_pair(source, destination);
        key = pair_key(source, destination);
        tries++;
      end while ((key_in_use.exists(key) || (set >= 0 && int'(crc8(key)) != set)) && tries < 200000);
      if (tries >= 200000) begin
        fail("bench: no fresh key left for a set");
      end
      key_in_use[key] = 1'b1;
    endfunction

    static function automatic void make_pool(input int size, input bit with_ipv4);
      int source;
      int destination;
      pool_source.delete();
      pool_destination.delete();
      for (int i = 0; i < size; i++) begin
        if (with_ipv4 && random_below(4) == 0) begin
          source = short_first + random_below(short_count);
          destination = short_first + random_below(short_count);
          key_in_use[pair_key(source, destination)] = 1'b1;
        end else begin
          fresh_pair(-1, source, destination);
        end
        pool_source.push_back(source);
        pool_destination.push_back(destination);
      end
    endfunction

    // skewed toward the front of the pool, so a few keys are hot
    static function automatic void pool_pick(output int source, output int destination);
      int u;
      int index;
      u = random_below(1024);
      index = (u * u * pool_source.size()) / (1024 * 1024);
      source = pool_source[index];
      destination = pool_destination[index];
    endfunction

    // accepted packets
    static function automatic bit address_valid(input logic [1:0] space, input logic [15:0] address);
      case (space)
        SPACE_REGISTER: return address[15:8] == 8'd0;
        SPACE_TRIE: return address[15:11] == 5'd0;
        SPACE_TABLE: return address[15:10] == 6'd0 && int'(address[9:8]) < ways;
        default: return 1'b0;
      endcase
    endfunction

    static function automatic void add_sent(input logic [31:0] key, input longint packets,
                                            input longint bytes);
      if (!sent_packets.exists(key)) begin
        sent_packets[key] = 0;
        sent_bytes[key] = 0;
        key_first_time[key] = time_anchored ? time_estimate(core_cycle) : -1;
      end
      sent_packets[key] += packets;
      sent_bytes[key] += bytes;
      if (host_loss_active) begin
        key_lossy[key] = 1'b1;
      end
      if (drop_allowed_mode) begin
        key_drop_allowed[key] = 1'b1;
        spill_lost_known = 1'b0;
      end
    endfunction

    static function automatic void accept_descriptor(input logic [127:0] data);
      logic [15:0] source_id;
      logic [15:0] destination_id;
      bit source_unresolved;
      bit destination_unresolved;
      bit source_known;
      bit destination_known;
      trie_lookup(data[95:48], data[125], root_bank, 1'b0, source_id, source_unresolved, source_known);
      trie_lookup(data[47:0], data[125], root_bank, 1'b0, destination_id, destination_unresolved,
                  destination_known);
      if (!source_known || !destination_known) begin
        fail("bench: a descriptor reaches a trie word that was never written");
      end
      count_descriptors++;
      total_descriptors++;
      count_unresolved += longint'(source_unresolved) + longint'(destination_unresolved);
      add_sent({source_id, destination_id}, 1, longint'(data[111:96]));
    endfunction

    static function automatic void accept_register_write(input logic [7:0] index, input logic [63:0] value);
      case (index)
        REG_CONTROL: begin
          root_bank = value[0];
          if (value[CONTROL_CLEAR_LOST]) begin
            spill_lost = 1'b0;
            drops_at_clear = drops_at_rest;
            drops_at_clear_known = spill_lost_known;
          end
        end
        REG_DRAIN_INTERVAL: drain_interval = value[23:0];
        REG_TIME_PRESCALE: begin
          time_prescale = value[15:0];
          time_anchored = 1'b0;
        end
        REG_WRITE_HIGH: write_high = value;
        default: ;
      endcase
    endfunction

    static function automatic void accept_write(input packet_item_t item);
      logic [1:0] space;
      logic [15:0] address;
      logic [127:0] word;
      space = item.data[125:124];
      address = item.data[111:96];
      if (!address_valid(space, address)) begin
        count_bad++;
        return;
      end
      word = {write_high, item.data[63:0]};
      case (space)
        SPACE_REGISTER: accept_register_write(address[7:0], item.data[63:0]);
        SPACE_TRIE: begin
          trie_image[address[10:8]][address[7:0]] = word;
          trie_known[address[10:8]][address[7:0]] = 1'b1;
        end
        default: begin
          if (item.account && word[127]) begin
            add_sent(word[123:92], longint'(word[51:24]), longint'(word[91:52]));
          end
        end
      endcase
    endfunction

    static function automatic void register_expectation(input logic [7:0] index,
                                                        inout response_expect_t expect_entry);
      expect_entry.kind = EXPECT_EXACT;
      expect_entry.value = '0;
      expect_entry.mask = '1;
      case (index)
        REG_IDENTITY: begin
          expect_entry.value[63:0] = IDENTITY_VALUE | 64'(ways);
          if (!ways_known) begin
            expect_entry.mask[3:0] = 4'd0;
          end
        end
        REG_CONTROL: expect_entry.value[0] = root_bank;
        REG_DRAIN_INTERVAL: expect_entry.value[23:0] = drain_interval;
        REG_TIME_PRESCALE: expect_entry.value[15:0] = time_prescale;
        REG_TIMESTAMP: expect_entry.kind = EXPECT_TIMESTAMP;
        REG_WRITE_HIGH: expect_entry.value[63:0] = write_high;
        REG_STATUS: begin
          expect_entry.mask[STATUS_SPILL_LOST] = spill_lost_known;
          expect_entry.value[STATUS_SPILL_LOST] = spill_lost;
          expect_entry.mask[17:16] = 2'd0;
          expect_entry.mask[15:8] = 8'd0;
          expect_entry.mask[1:0] = 2'd0;
        end
        REG_DESCRIPTOR_COUNT: expect_entry.value[31:0] = count_descriptors[31:0];
        REG_BAD_PACKET_COUNT: expect_entry.value[31:0] = count_bad[31:0];
        default: begin
          if (index >= REG_UNRESOLVED_COUNT && index <= REG_DISCARD_MARKER_COUNT) begin
            expect_entry.mask[31:0] = 32'd0;
          end
        end
      endcase
    endfunction

    static function automatic void accept_read(input packet_item_t item);
      response_expect_t expect_entry;
      logic [2:0] level;
      logic [7:0] index;
      expect_entry.tag = item.data[95:80];
      expect_entry.space = item.data[125:124];
      expect_entry.address = item.data[111:96];
      expect_entry.status = !address_valid(expect_entry.space, expect_entry.address);
      expect_entry.kind = item.expect_kind;
      expect_entry.value = item.expect_value;
      expect_entry.mask = item.expect_mask;
      expect_entry.may_drop = host_loss_active;
      expect_entry.accept_cycle = core_cycle;
      reads_accepted++;
      if (expect_entry.status) begin
        count_bad++;
        expect_entry.kind = EXPECT_EXACT;
        expect_entry.value = '0;
        expect_entry.mask = '1;
      end else if (expect_entry.kind == EXPECT_AUTO) begin
        case (expect_entry.space)
          SPACE_REGISTER: register_expectation(expect_entry.address[7:0], expect_entry);
          SPACE_TRIE: begin
            level = expect_entry.address[10:8];
            index = expect_entry.address[7:0];
            if (trie_known[level][index]) begin
              expect_entry.kind = EXPECT_EXACT;
              expect_entry.value = trie_image[level][index];
              expect_entry.mask = '1;
            end else begin
              expect_entry.kind = EXPECT_STORE;
            end
          end
          default: expect_entry.kind = EXPECT_STORE;
        endcase
      end
      response_queue.push_back(expect_entry);
    endfunction

    static function automatic void accept_packet(input packet_item_t item);
      case (item.data[127:126])
        KIND_TRAFFIC: accept_descriptor(item.data);
        KIND_WRITE: accept_write(item);
        KIND_READ: accept_read(item);
        default: count_bad++;
      endcase
    endfunction

    // export words
    static function automatic void check_last_seen(input logic [31:0] key, input logic [23:0] last_seen,
                                                   input string what);
      longint low;
      longint high;
      if (!time_anchored) begin
        return;
      end
      high = time_estimate(core_cycle) + 2;
      low = key_first_time.exists(key) && key_first_time[key] >= 0 ? key_first_time[key] - 2 :
            high - 64'd8000000;
      if (!time_within(last_seen, low, high)) begin
        fail($sformatf("%s of key %08h: last-seen time %0d outside %0d to %0d", what, key,
                       last_seen, low, high));
      end
    endfunction

    static function automatic void add_received(input logic [31:0] key, input longint packets,
                                                input longint bytes);
      if (!received_packets.exists(key)) begin
        received_packets[key] = 0;
        received_bytes[key] = 0;
      end
      received_packets[key] += packets;
      received_bytes[key] += bytes;
    endfunction

    static function automatic void check_entry_record(input logic [127:0] word, input bit overflow);
      logic [31:0] key;
      logic [39:0] bytes;
      logic [27:0] packets;
      string what;
      key = word[123:92];
      bytes = word[91:52];
      packets = word[51:24];
      what = overflow ? "overflow record" : "drain record";
      if (!sent_packets.exists(key)) begin
        fail($sformatf("%s for key %08h, which was never sent: %032h", what, key, word));
      end
      if (packets == 28'd0) begin
        fail($sformatf("%s with a packet count of zero: %032h", what, word));
      end
      if (word[124] && !saturate_packets.exists(key)) begin
        fail($sformatf("%s with the saturated bit set: %032h", what, word));
      end
      if (overflow && longint'(packets) != PACKET_COUNT_MAX &&
          longint'(bytes) <= BYTE_COUNT_MAX - 65535) begin
        fail($sformatf("overflow record of an entry that was far from both limits: %032h", word));
      end
      check_last_seen(key, word[23:0], what);
      add_received(key, longint'(packets), longint'(bytes));
      if (overflow) begin
        overflow_records++;
        if (!overflow_seen.exists(key)) begin
          overflow_seen[key] = 0;
        end
        overflow_seen[key]++;
      end else begin
        drain_records++;
        drain_records_since_marker++;
      end
    endfunction

    static function automatic void check_spill_record(input logic [63:0] record, input string half);
      logic [31:0] key;
      key = record[31:0];
      if (record[63:61] != WORD_SPILL) begin
        fail($sformatf("%s spill record has type %03b: %016h", half, record[63:61], record));
        return;
      end
      if (record[60:56] != 5'd0) begin
        fail($sformatf("%s spill record has nonzero bits 60:56: %016h", half, record));
      end
      if (record[55:48] != crc8(key)) begin
        fail($sformatf("%s spill record carries set %02h, key %08h hashes to %02h", half,
                       record[55:48], key, crc8(key)));
      end
      if (!sent_packets.exists(key)) begin
        fail($sformatf("%s spill record for key %08h, which was never sent", half, key));
      end
      add_received(key, 1, longint'(record[47:32]));
      spill_records++;
    endfunction

    static function automatic void check_spill_word(input logic [127:0] word);
      check_spill_record(word[127:64], "first");
      if (word[63:61] == WORD_SPILL) begin
        check_spill_record(word[63:0], "second");
      end else if (word[63:61] != 3'b000) begin
        fail($sformatf("second half of a spill word is neither a record nor empty: %032h", word));
      end
    endfunction

    static function automatic void check_marker(input logic [127:0] word);
      logic [15:0] expected_number;
      logic [15:0] number;
      longint count;
      number = word[79:64];
      count = longint'(word[47:24]);
      expected_number = 16'(markers + 1);
      if (word[124:81] != '0 || word[63:48] != '0) begin
        fail($sformatf("marker with nonzero reserved bits: %032h", word));
      end
      // after a host reset, records and markers may have been lost, so only the order is known
      if (drain_lossy) begin
        if (16'(number - expected_number) > 16'd1000) begin
          fail($sformatf("marker drain number %0d, expected at least %0d", number, expected_number));
        end
      end else begin
        if (number != expected_number) begin
          fail($sformatf("marker drain number %0d, expected %0d", number, expected_number));
        end
        if (count != drain_records_since_marker) begin
          fail($sformatf("marker counts %0d drain records, %0d were received", count,
                         drain_records_since_marker));
        end
      end

      // drain n exports the entries of the epoch before its start, and the epoch is 0 after reset
      if (word[80] != ~number[0]) begin
        fail($sformatf("marker of drain %0d gives epoch %0d", number, word[80]));
      end
      if (time_anchored) begin
        if (!time_within(word[23:0], last_marker_time >= 0 ? last_marker_time : time_estimate(core_cycle) - 64'd8000000,
                         time_estimate(core_cycle) + 2)) begin
          fail($sformatf("marker time %0d out of order or ahead of the timestamp", word[23:0]));
        end
      end
      last_marker_time = longint'(word[23:0]);
      markers = drain_lossy ? markers + longint'(16'(number - expected_number)) + 1 : markers + 1;
      drain_records_since_marker = 0;
      markers_received++;
      if (!host_loss_active) begin
        drain_lossy = 1'b0;
      end
    endfunction

    static function automatic void check_header(input logic [127:0] word);
      response_expect_t expect_entry;
      logic [15:0] tag;
      tag = word[95:80];
      while (response_queue.size() > 0 && response_queue[0].may_drop && response_queue[0].tag != tag) begin
        void'(response_queue.pop_front());
        responses_dropped++;
      end
      if (response_queue.size() == 0) begin
        fail($sformatf("read response header with no read outstanding: %032h", word));
        return;
      end
      expect_entry = response_queue.pop_front();
      if (expect_entry.tag != tag) begin
        fail($sformatf("read response out of stream order: tag %04h, expected %04h", tag,
                       expect_entry.tag));
      end
      if (word[124] != expect_entry.status) begin
        fail($sformatf("read response tag %04h has status %0d, expected %0d", tag, word[124],
                       expect_entry.status));
      end
      if (word[123:114] != '0 || word[79:0] != '0) begin
        fail($sformatf("read response header with nonzero reserved bits: %032h", word));
      end
      if (word[113:112] != expect_entry.space || word[111:96] != expect_entry.address) begin
        fail($sformatf("read response tag %04h names space %0d address %04h, expected %0d %04h",
                       tag, word[113:112], word[111:96], expect_entry.space, expect_entry.address));
      end
      current_response = expect_entry;
      awaiting_data = 1'b1;
      responses++;
    endfunction

    static function automatic void account_table_entry(input logic [15:0] address, input logic [127:0] word);
      logic [31:0] key;
      key = word[123:92];
      if (!word[127]) begin
        return;
      end
      if (crc8(key) != address[7:0]) begin
        fail($sformatf("table entry at set %02h holds key %08h of set %02h", address[7:0], key,
                       crc8(key)));
      end
      if (word[126] != readback_epoch) begin
        fail($sformatf("table entry of key %08h has epoch %0d with no drain running", key, word[126]));
      end
      if (word[124]) begin
        fail($sformatf("table entry with reserved bit 124 set: %032h", word));
      end
      if (word[125] && !saturate_packets.exists(key)) begin
        fail($sformatf("table entry with the saturated bit set: %032h", word));
      end
      if (readback_seen.exists(key)) begin
        fail($sformatf("key %08h is held by two entries", key));
      end
      if (!sent_packets.exists(key)) begin
        fail($sformatf("table entry for key %08h, which was never sent", key));
      end
      readback_seen[key] = 1'b1;
      check_last_seen(key, word[23:0], "table entry");
      add_received(key, longint'(word[51:24]), longint'(word[91:52]));
    endfunction

    static function automatic void check_response_data(input logic [127:0] word);
      response_expect_t expect_entry;
      longint estimate;
      longint latest;
      expect_entry = current_response;
      response_store[int'(expect_entry.tag)] = word;
      response_cycle[int'(expect_entry.tag)] = expect_entry.accept_cycle;
      case (expect_entry.kind)
        EXPECT_EXACT: begin
          if ((word & expect_entry.mask) !== (expect_entry.value & expect_entry.mask)) begin
            fail($sformatf("read of space %0d address %04h returned %032h, expected %032h (mask %032h)",
                           expect_entry.space, expect_entry.address, word, expect_entry.value,
                           expect_entry.mask));
          end
        end
        EXPECT_INVALID: begin
          if (word[127] !== 1'b0) begin
            fail($sformatf("table entry %04h is valid, expected invalid: %032h", expect_entry.address,
                           word));
          end
        end
        EXPECT_ACCOUNT: account_table_entry(expect_entry.address, word);
        EXPECT_TIMESTAMP: begin
          if (word[127:24] != '0) begin
            fail($sformatf("timestamp read has bits above 23 set: %032h", word));
          end
          // A register is read when its packet leaves the input buffer, which lies between the
          // port transfer and the response's arrival.
          if (time_anchored) begin
            estimate = time_estimate(expect_entry.accept_cycle);
            latest = time_estimate(core_cycle);
            if (!time_within(word[23:0], estimate - 2, latest + 2)) begin
              fail($sformatf("timestamp reads %0d, expected from %0d to %0d", word[23:0], estimate, latest));
            end
          end
        end
        default: ;
      endcase
    endfunction

    static function automatic void take_word(input logic [127:0] word);
      if (awaiting_data) begin
        awaiting_data = 1'b0;
        check_response_data(word);
        return;
      end
      case (word[127:125])
        WORD_DRAIN: check_entry_record(word, 1'b0);
        WORD_OVERFLOW: check_entry_record(word, 1'b1);
        WORD_SPILL: check_spill_word(word);
        WORD_HEADER: check_header(word);
        WORD_MARKER: check_marker(word);
        default: fail($sformatf("export word of unknown type %03b: %032h", word[127:125], word));
      endcase
    endfunction

    // reset events
    static function automatic void core_reset_event();
      sent_packets.delete();
      sent_bytes.delete();
      received_packets.delete();
      received_bytes.delete();
      key_first_time.delete();
      key_lossy.delete();
      key_drop_allowed.delete();
      saturate_packets.delete();
      saturate_bytes.delete();
      overflow_seen.delete();
      root_bank = 1'b0;
      write_high = '0;
      drain_interval = '0;
      time_prescale = 16'(PRESCALE_RESET);
      time_anchored = 1'b0;
      count_descriptors = 0;
      count_unresolved = 0;
      count_bad = 0;
      spill_lost = 1'b0;
      spill_lost_known = 1'b1;
      drops_at_rest = 0;
      drops_at_clear = 0;
      drops_at_clear_known = 1'b1;
      drain_records = 0;
      overflow_records = 0;
      spill_records = 0;
      markers = 0;
      markers_received = 0;
      drain_records_since_marker = 0;
      last_marker_time = -1;
      drain_lossy = 1'b0;
      response_queue.delete();
      awaiting_data = 1'b0;
      ignore_export_words = 1'b1;
      pushed_root_bank = 1'b0;
      pushed_write_high_known = 1'b0;
      core_resets++;
    endfunction

    static function automatic void host_reset_event();
      host_loss_active = 1'b1;
      host_loss_until = 64'h7FFF_FFFF_FFFF_FFFF;
      foreach (sent_packets[key]) begin
        key_lossy[key] = 1'b1;
      end
      foreach (response_queue[i]) begin
        response_queue[i].may_drop = 1'b1;
      end
      awaiting_data = 1'b0;
      drain_lossy = 1'b1;
      host_reset_since_edge = 1'b1;
      host_resets++;
    endfunction

    // waiting
    static task automatic wait_cycles(input int count);
      repeat (count) @(posedge clk);
    endtask

    static task automatic wait_room(input int depth);
      while (packet_queue.size() >= depth) begin
        @(negedge clk);
      end
    endtask

    static task automatic wait_queue_empty();
      longint waited;
      waited = 0;
      while (packet_queue.size() > 0) begin
        @(negedge clk);
        waited++;
        if (waited > 400000) begin
          fail("packets not accepted within 400000 core cycles");
          return;
        end
      end
    endtask

    static task automatic wait_response(input logic [15:0] tag, output logic [127:0] word,
                                        output longint cycle);
      longint waited;
      waited = 0;
      word = '0;
      cycle = 0;
      while (!response_store.exists(int'(tag))) begin
        @(posedge clk);
        waited++;
        if (waited > 200000) begin
          fail($sformatf("no response to the read with tag %04h", tag));
          return;
        end
      end
      word = response_store[int'(tag)];
      cycle = response_cycle[int'(tag)];
      response_store.delete(int'(tag));
      response_cycle.delete(int'(tag));
    endtask

    static task automatic read_register(input logic [7:0] index, output logic [63:0] value);
      logic [15:0] tag;
      logic [127:0] word;
      longint cycle;
      tag = push_read(SPACE_REGISTER, {8'd0, index}, EXPECT_AUTO, '0, '0);
      wait_response(tag, word, cycle);
      value = word[63:0];
    endtask

    static task automatic read_counter(input logic [7:0] index, output longint value);
      logic [63:0] word;
      read_register(index, word);
      value = longint'(word[31:0]);
    endtask

    static task automatic check_counter(input logic [7:0] index, input longint expected, input string name);
      longint value;
      read_counter(index, value);
      if (value != (expected & 64'hFFFF_FFFF)) begin
        fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
      end
    endtask

    static task automatic write_register(input logic [7:0] index, input logic [63:0] value);
      push_register_write(index, value);
    endtask

    static task automatic anchor_time();
      logic [15:0] tag;
      logic [127:0] word;
      longint cycle;
      tag = push_read(SPACE_REGISTER, {8'd0, REG_TIMESTAMP}, EXPECT_STORE, '0, '0);
      wait_response(tag, word, cycle);
      anchor_value = longint'(word[23:0]);
      anchor_cycle = cycle;
      time_anchored = 1'b1;
    endtask

    static task automatic set_prescale(input int prescale);
      write_register(REG_TIME_PRESCALE, 64'(prescale));
      wait_queue_empty();

      // the prescaler may still be counting to its old value
      wait_cycles(PRESCALE_RESET + 2 * prescale + 8);
      anchor_time();
    endtask

    static task automatic wait_markers(input longint target, input int timeout_cycles, input string what);
      int waited;
      waited = 0;
      while (markers < target) begin
        @(posedge clk);
        waited++;
        if (waited > timeout_cycles) begin
          fail($sformatf("%s: marker %0d not seen within %0d core cycles", what, target,
                         timeout_cycles));
          return;
        end
      end
    endtask

    static task automatic wait_drain_idle();
      logic [63:0] status;
      int idle_reads;
      int attempts;
      idle_reads = 0;
      attempts = 0;
      while (idle_reads < 2) begin
        read_register(REG_STATUS, status);
        if (status[0]) begin
          idle_reads = 0;
        end else begin
          idle_reads++;
        end
        wait_cycles(64);
        attempts++;
        if (attempts > 3000) begin
          fail("a drain is still running after 3000 status reads");
          return;
        end
      end
    endtask

    static task automatic wait_export_idle();
      int quiet;
      longint waited;
      bit pending;
      wait_queue_empty();
      quiet = 0;
      waited = 0;
      while (quiet < 64) begin
        @(posedge host_clk);
        pending = export_valid === 1'b1 || awaiting_data || host_loss_active;
        foreach (response_queue[i]) begin
          if (!response_queue[i].may_drop) begin
            pending = 1'b1;
          end
        end
        quiet = pending ? 0 : quiet + 1;
        waited++;
        if (waited > 400000) begin
          fail("export stream not idle within 400000 host cycles");
          return;
        end
      end

      // responses that the host reset discarded will not come
      while (response_queue.size() > 0 && response_queue[0].may_drop) begin
        void'(response_queue.pop_front());
        responses_dropped++;
      end
    endtask

    // a drain with no traffic, after which the table holds nothing
    static task automatic final_drain();
      longint target;
      write_register(REG_DRAIN_INTERVAL, 64'd0);
      wait_queue_empty();
      wait_drain_idle();
      wait_export_idle();
      target = markers + 1;
      push_start_drain();
      wait_markers(target, 200000, "final drain");
      wait_drain_idle();
      wait_export_idle();
    endtask

    static task automatic read_table_all(input expect_kind_e kind);
      readback_seen.delete();
      for (int set = 0; set < 256; set++) begin
        for (int way = 0; way < ways; way++) begin
          wait_room(4);
          void'(push_read(SPACE_TABLE, table_address(set, way), kind, '0, '0));
        end
      end
      wait_export_idle();
    endtask

    static task automatic check_table_entry(input int set, input int way, input logic [127:0] value,
                                            input logic [127:0] mask);
      void'(push_read(SPACE_TABLE, table_address(set, way), EXPECT_EXACT, value, mask));
    endtask

    static function automatic void check_accounting(input longint spill_drops);
      longint got_packets;
      longint got_bytes;
      longint deficit;
      int mismatches;
      deficit = 0;
      mismatches = 0;
      foreach (sent_packets[key]) begin
        got_packets = received_packets.exists(key) ? received_packets[key] : 0;
        got_bytes = received_bytes.exists(key) ? received_bytes[key] : 0;
        if (saturate_packets.exists(key)) begin
          if (got_packets != saturate_packets[key] || got_bytes != saturate_bytes[key]) begin
            fail($sformatf("saturated key %08h: %0d packets %0d bytes exported, expected %0d and %0d",
                           key, got_packets, got_bytes, saturate_packets[key], saturate_bytes[key]));
          end
        end else if (key_lossy.exists(key) || key_drop_allowed.exists(key)) begin
          if (got_packets > sent_packets[key] || got_bytes > sent_bytes[key]) begin
            fail($sformatf("key %08h: %0d packets %0d bytes came back, only %0d and %0d were sent",
                           key, got_packets, got_bytes, sent_packets[key], sent_bytes[key]));
          end
          if (!key_lossy.exists(key)) begin
            deficit += sent_packets[key] - got_packets;
          end
        end else if (got_packets != sent_packets[key] || got_bytes != sent_bytes[key]) begin
          mismatches++;
          fail($sformatf("key %08h: sent %0d packets %0d bytes, counted %0d packets %0d bytes", key,
                         sent_packets[key], sent_bytes[key], got_packets, got_bytes));
        end
      end
      foreach (received_packets[key]) begin
        if (!sent_packets.exists(key)) begin
          fail($sformatf("key %08h was counted but never sent", key));
        end
      end
      if (deficit != spill_drops) begin
        fail($sformatf("%0d packets of spilling keys are missing, spill_drop_count is %0d", deficit,
                       spill_drops));
      end
    endfunction

    // the lost spill flag as read at rest, against spill_drop_count read just before it
    static function automatic void settle_spill_lost(input longint drops, input logic flag);
      if (drops_at_clear_known && flag != (drops != drops_at_clear)) begin
        fail($sformatf("status bit %0d reads %0d at rest with spill_drop_count %0d, and %0d at the last clear",
                       STATUS_SPILL_LOST, flag, drops, drops_at_clear));
      end
      spill_lost = flag;
      spill_lost_known = 1'b1;
      drops_at_rest = drops;
    endfunction

    // counters after the export side has gone quiet, with no host reset since the core reset
    static task automatic check_counters(input longint saturates, input longint overruns,
                                         input bit drops_allowed);
      longint drops;
      longint value;
      read_counter(REG_SPILL_DROP_COUNT, drops);
      if (!drops_allowed && drops != 0) begin
        fail($sformatf("spill_drop_count is %0d, no spill may be lost in this run", drops));
      end
      check_accounting(drops);
      check_counter(REG_DESCRIPTOR_COUNT, count_descriptors, "descriptor_count");
      check_counter(REG_UNRESOLVED_COUNT, count_unresolved, "unresolved_count");
      check_counter(REG_SPILL_COUNT, spill_records + drops, "spill_count");
      check_counter(REG_OVERFLOW_COUNT, overflow_records, "overflow_count");
      check_counter(REG_SATURATE_COUNT, saturates, "saturate_count");
      if (overruns >= 0) begin
        check_counter(REG_DRAIN_OVERRUN_COUNT, overruns, "drain_overrun_count");
      end
      check_counter(REG_DRAIN_COUNT, markers, "drain_count");
      check_counter(REG_DISCARD_DRAIN_COUNT, 0, "discard_drain_count");
      check_counter(REG_DISCARD_SPILL_COUNT, 0, "discard_spill_count");
      check_counter(REG_DISCARD_RESPONSE_COUNT, 0, "discard_response_count");
      check_counter(REG_DISCARD_MARKER_COUNT, 0, "discard_marker_count");
      check_counter(REG_BAD_PACKET_COUNT, count_bad, "bad_packet_count");
      read_counter(REG_STATUS, value);
      if (value[0] || value[1] != markers[0] || value[16] || value[17]) begin
        fail($sformatf("status reads %06h at rest, expected epoch %0d and no drain, host reset or clear walk",
                       value, markers[0]));
      end
      settle_spill_lost(drops, value[STATUS_SPILL_LOST]);
    endtask

    // start of every run
    static task automatic start_up(input int prescale);
      logic [63:0] identity;
      plan_base_trie();
      #(20.0 + real'(random_below(5000)) / 1000.0);
      host_rst_n = 1'b1;
      #(real'(random_below(5000)) / 1000.0);
      rst_n = 1'b1;
      reset_done = 1'b1;
      while (desc_ready !== 1'b1) begin
        @(posedge clk);
      end
      read_register(REG_IDENTITY, identity);
      ways = int'(identity[3:0]);
      ways_known = 1'b1;
      if (identity[63:4] != IDENTITY_VALUE[63:4] || ways < 2 || ways > 4) begin
        fail($sformatf("identity reads %016h", identity));
        ways = 4;
      end
      push_planned_trie();
      if (prescale != PRESCALE_RESET) begin
        set_prescale(prescale);
      end else begin
        wait_queue_empty();
        anchor_time();
      end
    endtask

    static task automatic send_mix(input int count, input int unsigned gap);
      int source;
      int destination;
      for (int i = 0; i < count; i++) begin
        wait_room(2);
        pool_pick(source, destination);
        push_packet(descriptor_packet(source, destination, random_length()), gap);
      end
    endtask

    static task automatic send_pair(input int source, input int destination, input int count,
                                    input int unsigned gap);
      for (int i = 0; i < count; i++) begin
        wait_room(2);
        push_packet(descriptor_packet(source, destination, random_length()), gap);
      end
    endtask

    static task automatic stream_traffic();
      int source;
      int destination;
      int turn;
      turn = 0;
      stream_running = 1'b1;
      while (stream_on) begin
        wait_room(2);
        if (!stream_on) begin
          break;
        end
        case (stream_kind)
          STREAM_LIST: begin
            turn = random_below(stream_source.size());
            source = stream_source[turn];
            destination = stream_destination[turn];
          end
          STREAM_ALTERNATE: begin
            turn = (turn + 1) % stream_source.size();
            source = stream_source[turn];
            destination = stream_destination[turn];
          end
          STREAM_MIXED_LIST: begin
            if (random_below(100) < stream_percent) begin
              turn = random_below(stream_source.size());
              source = stream_source[turn];
              destination = stream_destination[turn];
            end else begin
              pool_pick(source, destination);
            end
          end
          STREAM_FRESH: begin
            do begin
              random_deep_pair(source, destination);
            end while (key_in_use.exists(pair_key(source, destination)));
          end
          default: pool_pick(source, destination);
        endcase
        push_packet(descriptor_packet(source, destination, random_length()), stream_gap);
      end
      stream_running = 1'b0;
    endtask

    static task automatic stream_start(input int kind, input int gap);
      stream_kind = kind;
      stream_gap = gap;
      stream_on = 1'b1;
      fork
        stream_traffic();
      join_none
      #0.001;
    endtask

    static task automatic stream_stop();
      stream_on = 1'b0;
      while (stream_running) begin
        @(negedge clk);
      end
      wait_queue_empty();
    endtask

    // fills every way of the given set with fresh keys, one packet each
    static task automatic fill_set(input int set);
      int source;
      int destination;
      for (int way = 0; way < ways; way++) begin
        fresh_pair(set, source, destination);
        send_pair(source, destination, 1, 0);
      end
    endtask

    // pairs of fresh keys in one set that will only ever spill there
    static task automatic spill_keys(input int set, input int count);
      int source;
      int destination;
      stream_source.delete();
      stream_destination.delete();
      for (int i = 0; i < count; i++) begin
        fresh_pair(set, source, destination);
        stream_source.push_back(source);
        stream_destination.push_back(destination);
      end
    endtask

    static function automatic logic [127:0] preset_word(input logic [31:0] key, input longint bytes,
                                                        input longint packets);
      logic [23:0] now;
      now = time_anchored ? 24'(time_estimate(core_cycle)) : 24'd0;
      return entry_word(1'b1, markers[0], 1'b0, key, 40'(bytes), 28'(packets), now);
    endfunction

    static task automatic measure_rate(input int cycles, input string what);
      window_start_cycle = core_cycle + 1;
      window_end_cycle = window_start_cycle + cycles;
      window_accepts = 0;
      wait_cycles(cycles + 1);
      if (window_accepts < cycles / 2 - 1) begin
        fail($sformatf("%s: %0d descriptors accepted in %0d core cycles, expected %0d", what,
                       window_accepts, cycles, cycles / 2));
      end
    endtask

    // runs
    static task automatic test_full();
      longint start_ns;
      longint end_ns;
      int window;
      start_up(PRESCALE_RESET);
      make_pool(600, 1'b0);
      write_register(REG_DRAIN_INTERVAL, 64'd1);
      push_start_drain();
      stream_start(STREAM_POOL, 0);
      wait_cycles(2000);
      window = 24000;
      window_start_cycle = core_cycle + 1;
      window_end_cycle = window_start_cycle + window;
      window_accepts = 0;
      start_ns = longint'($realtime);
      wait_cycles(window + 1);
      end_ns = longint'($realtime);
      wait_cycles(2000);
      stream_stop();
      $display("FIGURE desc_per_kcycle %0d", window_accepts * 1000 / window);
      $display("FIGURE window_start_ns %0d", start_ns);
      $display("FIGURE window_end_ns %0d", end_ns);
      if (window_accepts != window / 2) begin
        fail($sformatf("%0d descriptors accepted in %0d core cycles with desc_valid held high",
                       window_accepts, window));
      end
      if (markers < 2) begin
        fail($sformatf("only %0d drains completed during the run", markers));
      end
      final_drain();
      check_counters(0, -1, 1'b0);
    endtask

    static task automatic test_quarter();
      longint start_ns;
      longint end_ns;
      int window;
      start_up(PRESCALE_RESET);
      make_pool(600, 1'b0);
      write_register(REG_DRAIN_INTERVAL, 64'd1);
      push_start_drain();
      stream_start(STREAM_POOL, 8);
      wait_cycles(1000);
      window = 16000;
      window_start_cycle = core_cycle + 1;
      window_end_cycle = window_start_cycle + window;
      window_accepts = 0;
      start_ns = longint'($realtime);
      wait_cycles(window + 1);
      end_ns = longint'($realtime);
      stream_stop();
      $display("FIGURE window_start_ns %0d", start_ns);
      $display("FIGURE window_end_ns %0d", end_ns);
      if (window_accepts < window / 8 - 1 || window_accepts > window / 8 + 1) begin
        fail($sformatf("%0d descriptors accepted in %0d core cycles at a quarter of the rate",
                       window_accepts, window));
      end
      final_drain();
      check_counters(0, -1, 1'b0);
    endtask

    static task automatic test_idle();
      longint start_ns;
      longint end_ns;
      longint taken;
      start_up(99);
      make_pool(700, 1'b1);
      send_mix(3000, 0);
      wait_export_idle();
      taken = words_taken;
      start_ns = longint'($realtime);
      repeat (3600) begin
        @(posedge host_clk);
        if (export_valid !== 1'b0) begin
          fail("export_valid rose during the idle window");
          break;
        end
      end
      end_ns = longint'($realtime);
      if (words_taken != taken) begin
        fail("export words during the idle window");
      end
      $display("FIGURE window_start_ns %0d", start_ns);
      $display("FIGURE window_end_ns %0d", end_ns);
      readback_epoch = 1'b0;
      read_table_all(EXPECT_ACCOUNT);
      check_counters(0, 0, 1'b0);
    endtask

    static task automatic drain_with_hot_key(input int set, input string what);
      int source;
      int destination;
      longint target;
      for (int way = 0; way + 1 < ways; way++) begin
        fresh_pair(set, source, destination);
        send_pair(source, destination, 1, 0);
      end
      fresh_pair(set, source, destination);
      send_pair(source, destination, 1, 0);
      send_mix(600, 0);
      stream_source.delete();
      stream_destination.delete();
      stream_source.push_back(source);
      stream_destination.push_back(destination);
      wait_queue_empty();
      target = markers + 1;
      stream_start(STREAM_LIST, 0);
      wait_cycles(80);
      push_start_drain();
      wait_markers(target, 80000, what);
      stream_stop();
    endtask

    // The interval timer counts ticks from the last marker and stops while a drain
    // runs, so a manual drain longer than the interval makes no held start.
    static task automatic drain_timer_pause();
      longint target;
      longint overruns_before;
      longint overruns;
      longint manual_marker_time;
      logic [23:0] elapsed;
      int interval;
      interval = 8;
      read_counter(REG_DRAIN_OVERRUN_COUNT, overruns_before);
      target = markers + 1;
      push_start_drain();
      wait_markers(target, 100000, "drain before the timer pause");

      // a drain of the empty table lasts about 30 ticks at a prescale of 99
      write_register(REG_DRAIN_INTERVAL, 64'(interval));
      push_start_drain();
      target = markers + 1;
      wait_markers(target, 100000, "manual drain longer than the interval");
      manual_marker_time = last_marker_time;
      read_counter(REG_DRAIN_OVERRUN_COUNT, overruns);
      if (overruns != overruns_before) begin
        fail($sformatf("drain_overrun_count went from %0d to %0d during a manual drain with drain_interval %0d",
                       overruns_before, overruns, interval));
      end

      // the timer's own drain follows, counted from the manual drain's marker
      target = markers + 1;
      wait_markers(target, 100000, "timer drain after a manual drain");
      write_register(REG_DRAIN_INTERVAL, 64'd0);
      elapsed = 24'(last_marker_time - manual_marker_time);
      if (elapsed < 24'(interval)) begin
        fail($sformatf("timer drain marked %0d ticks after the previous marker, drain_interval is %0d",
                       elapsed, interval));
      end
      note($sformatf("timer drain marked %0d ticks after the manual drain's marker", elapsed));
      wait_drain_idle();
      wait_export_idle();
    endtask

    // A register read takes effect when it leaves the input buffer, so a status
    // read behind the write that starts a drain shows the drain running and the
    // flipped epoch, at every spacing.
    static task automatic status_behind_start();
      logic [15:0] tag;
      logic [127:0] word;
      longint cycle;
      logic [63:0] previous;
      longint target;
      packet_item_t item;
      for (int gap = 0; gap < 8; gap++) begin
        wait_drain_idle();
        wait_export_idle();
        read_register(REG_STATUS, previous);
        target = markers + 1;
        push_start_drain();
        tag = push_read(SPACE_REGISTER, {8'd0, REG_STATUS}, EXPECT_AUTO, '0, '0);
        item = packet_queue.pop_back();
        item.gap = gap;
        packet_queue.push_back(item);
        wait_response(tag, word, cycle);
        if (!word[0] || word[1] == previous[1]) begin
          fail($sformatf("status reads %06h with %0d idle cycles behind the write that starts a drain, %06h before it",
                         word[23:0], gap, previous[23:0]));
        end
        wait_markers(target, 100000, "drain with a status read behind its start");
      end
    endtask

    // Table writes to way 0 in every slot keep the walker waiting for that way.
    // A configuration write is never turned into a spill, so the walker only
    // goes on once the writes stop.
    static task automatic drain_behind_table_writes();
      longint target;
      target = markers + 1;
      push_start_drain();
      for (int i = 0; i < 40; i++) begin
        push_memory_write(SPACE_TABLE, table_address(200, 0), '0, 1'b0);
      end
      wait_markers(target, 100000, "drain behind table writes to one way");
      check_table_entry(200, 0, '0, '1);
      wait_export_idle();
    endtask

    // A table write lands on the old entry that the walker offers while the queue
    // has no room for it. The walker exports the old entry and leaves the new one.
    static task automatic table_write_under_offer(input int set);
      int source;
      int destination;
      logic [31:0] old_key;
      logic [31:0] new_key;
      logic [127:0] replacement;
      longint target;
      fresh_pair(set, source, destination);
      old_key = pair_key(source, destination);
      push_memory_write(SPACE_TABLE, table_address(set, 1), preset_word(old_key, 3000, 30), 1'b1);
      fresh_pair(set, source, destination);
      new_key = pair_key(source, destination);
      wait_queue_empty();
      wait_export_idle();

      // 27 responses with the host stalled leave under 20 unreserved words
      ready_mode = READY_STALLED;
      repeat (27) begin
        void'(push_read(SPACE_REGISTER, {8'd0, REG_IDENTITY}, EXPECT_AUTO, '0, '0));
      end
      wait_queue_empty();
      target = markers + 1;
      push_start_drain();
      wait_queue_empty();
      wait_cycles(3000);

      // the drain has flipped the epoch, so the replacement is a new entry
      replacement = entry_word(1'b1, ~markers[0], 1'b0, new_key, 40'd5000, 28'd50,
                               24'(time_estimate(core_cycle)));
      push_memory_write(SPACE_TABLE, table_address(set, 1), replacement, 1'b1);
      wait_queue_empty();
      wait_cycles(40);
      ready_mode = READY_ALWAYS;
      wait_markers(target, 100000, "drain with a table write on the offered entry");
      if (!received_packets.exists(old_key) || received_packets[old_key] != 30) begin
        fail($sformatf("the offered entry of key %08h was not exported whole", old_key));
      end
      check_table_entry(set, 1, replacement, '1);
      wait_export_idle();
    endtask

    static task automatic test_drain_race();
      int source [2];
      int destination [2];
      longint target;
      logic [63:0] status;
      int waited;
      start_up(99);
      make_pool(500, 1'b1);

      // hot keys on the first set, a middle set and the last set
      drain_with_hot_key(0, "hot key in set 0");
      drain_with_hot_key(97, "hot key in set 97");
      drain_with_hot_key(255, "hot key in set 255");

      // two flows on way 0 of two sets, alternating
      final_drain();
      // both sets in the upper half, so the walker needs way 0 of many sets while both flows write it
      fresh_pair(128 + random_below(64), source[0], destination[0]);
      fresh_pair(192 + random_below(64), source[1], destination[1]);
      for (int i = 0; i < 2; i++) begin
        push_memory_write(SPACE_TABLE, table_address(int'(crc8(pair_key(source[i], destination[i]))), 0),
                          preset_word(pair_key(source[i], destination[i]), 1000, 5), 1'b1);
      end
      send_mix(600, 0);
      stream_source.delete();
      stream_destination.delete();
      for (int i = 0; i < 2; i++) begin
        stream_source.push_back(source[i]);
        stream_destination.push_back(destination[i]);
      end
      wait_queue_empty();
      target = markers + 1;
      stream_start(STREAM_ALTERNATE, 0);
      wait_cycles(40);
      push_start_drain();
      wait_markers(target, 150000, "two flows on way 0");
      stream_stop();

      // starts while a drain runs: two held starts make one more drain
      send_mix(400, 0);
      wait_queue_empty();
      target = markers + 2;
      push_start_drain();
      stream_start(STREAM_POOL, 0);
      wait_cycles(300);
      push_start_drain();
      wait_cycles(100);
      push_start_drain();
      wait_markers(target, 150000, "held drain start");
      wait_cycles(3000);
      if (markers != target) begin
        fail($sformatf("%0d markers after three starts of which two were held, expected %0d",
                       markers, target));
      end

      // a start while the interval timer's drain runs
      write_register(REG_DRAIN_INTERVAL, 64'd3);
      waited = 0;
      status = '0;
      while (!status[0] && waited < 200) begin
        read_register(REG_STATUS, status);
        waited++;
      end
      if (!status[0]) begin
        fail("the interval timer started no drain");
      end
      target = markers + 2;
      push_start_drain();
      write_register(REG_DRAIN_INTERVAL, 64'd0);
      wait_markers(target, 150000, "held start during a timer drain");
      stream_stop();
      final_drain();
      drain_timer_pause();
      drain_behind_table_writes();
      table_write_under_offer(20);
      final_drain();
      status_behind_start();
      check_counters(0, 3, 1'b0);
    endtask

    static task automatic test_full_table();
      int fill_source [$];
      int fill_destination [$];
      int source;
      int destination;
      longint target;
      start_up(99);
      for (int set = 0; set < 256; set++) begin
        for (int way = 0; way < ways; way++) begin
          fresh_pair(set, source, destination);
          fill_source.push_back(source);
          fill_destination.push_back(destination);
        end
      end
      for (int i = 0; i < fill_source.size(); i++) begin
        send_pair(fill_source[i], fill_destination[i], 1, 0);
      end

      // drain of a full table, hits and new keys, host ready three cycles in four
      wait_queue_empty();
      ready_mode = READY_THREE_IN_FOUR;
      stream_source = fill_source;
      stream_destination = fill_destination;
      stream_percent = 50;
      pool_source.delete();
      pool_destination.delete();
      for (int i = 0; i < 2000; i++) begin
        fresh_pair(-1, source, destination);
        pool_source.push_back(source);
        pool_destination.push_back(destination);
      end
      target = markers + 1;
      push_start_drain();
      stream_start(STREAM_MIXED_LIST, 0);
      measure_rate(4000, "drain of a full table");
      wait_markers(target, 150000, "drain of a full table");
      stream_stop();

      // every descriptor misses a full set, host at full rate
      ready_mode = READY_ALWAYS;
      final_drain();
      for (int i = 0; i < fill_source.size(); i++) begin
        send_pair(fill_source[i], fill_destination[i], 1, 0);
      end
      wait_queue_empty();
      stream_start(STREAM_FRESH, 0);
      measure_rate(8000, "every descriptor spilling");
      stream_stop();

      // drain of a full table while every descriptor misses, host three in four
      ready_mode = READY_THREE_IN_FOUR;
      target = markers + 1;
      push_start_drain();
      stream_start(STREAM_FRESH, 0);
      measure_rate(4000, "drain with every descriptor missing");
      wait_markers(target, 150000, "drain with every descriptor missing");
      stream_stop();
      ready_mode = READY_ALWAYS;
      final_drain();
      check_counters(0, 0, 1'b0);
    endtask

    static task automatic push_random_read();
      int choice;
      int level;
      int index;
      int set;
      int way;
      choice = random_below(10);
      if (choice < 3) begin
        case (random_below(8))
          0: void'(push_read(SPACE_REGISTER, {8'd0, REG_IDENTITY}, EXPECT_AUTO, '0, '0));
          1: void'(push_read(SPACE_REGISTER, {8'd0, REG_CONTROL}, EXPECT_AUTO, '0, '0));
          2: void'(push_read(SPACE_REGISTER, {8'd0, REG_WRITE_HIGH}, EXPECT_AUTO, '0, '0));
          3: void'(push_read(SPACE_REGISTER, {8'd0, REG_TIME_PRESCALE}, EXPECT_AUTO, '0, '0));
          4: void'(push_read(SPACE_REGISTER, {8'd0, REG_DESCRIPTOR_COUNT}, EXPECT_AUTO, '0, '0));
          5: void'(push_read(SPACE_REGISTER, {8'd0, REG_BAD_PACKET_COUNT}, EXPECT_AUTO, '0, '0));
          6: void'(push_read(SPACE_REGISTER, 16'h0007, EXPECT_AUTO, '0, '0));
          default: void'(push_read(SPACE_REGISTER, {8'd0, REG_TIMESTAMP}, EXPECT_AUTO, '0, '0));
        endcase
      end else if (choice < 7) begin
        do begin
          level = random_below(8);
          index = random_below(256);
        end while (!trie_known[level][index]);
        void'(push_read(SPACE_TRIE, trie_address(level, index), EXPECT_AUTO, '0, '0));
      end else begin
        set = random_below(256);
        way = random_below(ways);
        void'(push_read(SPACE_TABLE, table_address(set, way), EXPECT_STORE, '0, '0));
      end
    endtask

    // Spills of one full set, back to back, so that consecutive ones pair into one word.
    // With the host stalled they fill the export queue, and every spill after that is
    // lost, until the host takes words again.
    static function automatic void push_spills(input int count);
      for (int i = 0; i < count; i++) begin
        push_packet(descriptor_packet(stream_source[i % stream_source.size()],
                                      stream_destination[i % stream_source.size()], random_length()), 0);
      end
    endfunction

    static task automatic stall_host();
      ready_mode = READY_STALLED;
      wait_cycles(100);
    endtask

    // the pipeline holds no spill once this returns
    static task automatic release_host();
      wait_queue_empty();
      wait_cycles(4 * SPILL_LOSS_SLOTS + 20);
      drop_allowed_mode = 1'b0;
      ready_mode = READY_ALWAYS;
      wait_export_idle();
    endtask

    // spill_drop_count and the flag in consecutive slots
    static task automatic poll_spill_lost(output longint drops, output logic flag);
      logic [15:0] count_tag;
      logic [15:0] status_tag;
      logic [127:0] word;
      longint cycle;
      count_tag = push_read(SPACE_REGISTER, {8'd0, REG_SPILL_DROP_COUNT}, EXPECT_STORE, '0, '0);
      status_tag = push_read(SPACE_REGISTER, {8'd0, REG_STATUS}, EXPECT_STORE, '0, '0);
      wait_response(count_tag, word, cycle);
      drops = longint'(word[31:0]);
      wait_response(status_tag, word, cycle);
      flag = word[STATUS_SPILL_LOST];
    endtask

    static task automatic read_spill_lost(output longint drops, output logic flag);
      logic [63:0] value;
      read_counter(REG_SPILL_DROP_COUNT, drops);
      read_register(REG_STATUS, value);
      flag = value[STATUS_SPILL_LOST];
    endtask

    // A clearing write loads root_bank from bit 0 like every write to control, and bit 2
    // reads back as zero.
    static task automatic clear_spill_lost(input logic bank);
      logic [63:0] value;
      write_register(REG_CONTROL, 64'(bank) | (64'd1 << CONTROL_CLEAR_LOST));
      read_register(REG_CONTROL, value);
      if (value != 64'(bank)) begin
        fail($sformatf("control reads %016h after a clearing write with root_bank %0d", value, bank));
      end
      read_register(REG_STATUS, value);
      if (value[STATUS_SPILL_LOST]) begin
        fail("status bit 18 is still set after a clearing write at rest");
      end
    endtask

    // The clearing write starts the given number of slots after a descriptor whose spill
    // is lost, with every slot between them taken by a hit. At SPILL_LOSS_SLOTS the loss
    // and the clear land on one edge, and the loss wins. A slot later the clear wins.
    static task automatic clear_against_loss(input int set, input int slots, input logic bank,
                                             ref int hit_source [$], ref int hit_destination [$]);
      int source;
      int destination;
      logic [31:0] key;
      longint drops;
      logic flag;
      logic [63:0] value;
      bit expected;
      stall_host();
      drop_allowed_mode = 1'b1;
      push_spills(2 * 64 + 16);
      wait_queue_empty();
      wait_cycles(4 * SPILL_LOSS_SLOTS);

      // cleared with the queue full, so that only the descriptor below can set it
      write_register(REG_CONTROL, 64'd1 << CONTROL_CLEAR_LOST);
      fresh_pair(set, source, destination);
      key = pair_key(source, destination);
      push_packet(descriptor_packet(source, destination, random_length()), 0);
      for (int k = 1; k < slots; k++) begin
        push_packet(descriptor_packet(hit_source[k % hit_source.size()], hit_destination[k % hit_source.size()],
                                      random_length()), 0);
      end
      write_register(REG_CONTROL, 64'(bank) | (64'd1 << CONTROL_CLEAR_LOST));
      release_host();

      expected = slots <= SPILL_LOSS_SLOTS;
      read_register(REG_CONTROL, value);
      if (value != 64'(bank)) begin
        fail($sformatf("control reads %016h after a clearing write with root_bank %0d", value, bank));
      end
      read_spill_lost(drops, flag);
      if (received_packets.exists(key) || drops == drops_at_rest) begin
        fail($sformatf("bench: the spill of key %08h was not lost, spill_drop_count %0d", key, drops));
      end
      if (flag != expected) begin
        fail($sformatf("status bit 18 reads %0d after a clear %0d slots behind a lost spill, expected %0d",
                       flag, slots, expected));
      end
      settle_spill_lost(drops, flag);
      if (bank) begin
        write_register(REG_CONTROL, 64'd0);
      end
      note($sformatf("clear %0d slots behind a lost spill leaves status bit 18 at %0d", slots, flag));
    endtask

    static task automatic lost_spill_flag();
      int set;
      int source;
      int destination;
      int hit_source [$];
      int hit_destination [$];
      logic [31:0] key;
      longint taken;
      int capacity;
      longint base;
      longint drops;
      logic flag;
      logic [63:0] value;
      int polls;
      longint target;

      // an empty table, then one full set and keys that spill from it
      final_drain();
      set = 222;
      for (int way = 0; way < ways; way++) begin
        fresh_pair(set, source, destination);
        hit_source.push_back(source);
        hit_destination.push_back(destination);
        send_pair(source, destination, 1, 0);
      end
      spill_keys(set, 12);
      wait_export_idle();
      read_spill_lost(drops, flag);
      settle_spill_lost(drops, flag);

      // the words that the queue and the stalled host side hold
      stall_host();
      taken = words_taken;
      drop_allowed_mode = 1'b1;
      push_spills(2 * 64 + 32);
      release_host();
      capacity = int'(words_taken - taken);
      read_spill_lost(drops, flag);
      if (drops == drops_at_rest || !flag) begin
        fail($sformatf("spill_drop_count %0d and status bit 18 %0d after %0d spills into %0d words",
                       drops, flag, 2 * 64 + 32, capacity));
      end
      settle_spill_lost(drops, flag);
      clear_spill_lost(1'b1);
      write_register(REG_CONTROL, 64'd0);

      // exactly one spill lost, with no other event near it
      for (int i = 0; i < 2; i++) begin
        poll_spill_lost(drops, flag);
        if (drops != drops_at_rest || flag) begin
          fail($sformatf("spill_drop_count %0d and status bit 18 %0d before the loss", drops, flag));
        end
      end
      base = drops_at_rest;
      stall_host();
      drop_allowed_mode = 1'b1;
      push_spills(2 * capacity);
      wait_queue_empty();
      wait_cycles(4 * SPILL_LOSS_SLOTS);
      fresh_pair(set, source, destination);
      key = pair_key(source, destination);
      send_pair(source, destination, 1, 0);
      release_host();
      polls = 0;
      do begin
        poll_spill_lost(drops, flag);
        if (drops == base && flag) begin
          fail("status bit 18 is set in a read before spill_drop_count moved");
        end
        polls++;
      end while (drops == base && polls < 4);
      if (drops != base + 1 || received_packets.exists(key)) begin
        fail($sformatf("spill_drop_count went from %0d to %0d after one spill was sent into a full queue",
                       base, drops));
      end
      if (!flag) begin
        fail("status bit 18 is clear in the read that first shows spill_drop_count moved");
      end
      read_spill_lost(drops, flag);
      settle_spill_lost(drops, flag);

      // Traffic, writes of bit 2 to other registers, and a write to control with bit 2
      // clear all leave the flag set.
      for (int i = 0; i < 40; i++) begin
        if (i % 2 == 0) begin
          send_pair(hit_source[i % ways], hit_destination[i % ways], 1, 0);
        end else begin
          fresh_pair(-1, source, destination);
          send_pair(source, destination, 1, 0);
        end
      end
      write_register(REG_WRITE_HIGH, {random32(), random32()} | (64'd1 << CONTROL_CLEAR_LOST));
      write_register(REG_STATUS, '1);
      write_register(REG_SPILL_DROP_COUNT, '1);
      write_register(REG_IDENTITY, '1);
      write_register(8'h07, '1);
      write_register(REG_CONTROL, 64'd0);
      wait_export_idle();
      read_spill_lost(drops, flag);
      if (!flag) begin
        fail("status bit 18 was cleared by traffic or by a write that does not set control bit 2");
      end
      clear_spill_lost(1'b0);

      // clears a slot after, a slot before and on the edge of a loss
      clear_against_loss(set, SPILL_LOSS_SLOTS + 1, 1'b0, hit_source, hit_destination);
      clear_against_loss(set, SPILL_LOSS_SLOTS - 1, 1'b1, hit_source, hit_destination);
      clear_against_loss(set, SPILL_LOSS_SLOTS, 1'b0, hit_source, hit_destination);

      // the flag holds through a drain
      target = markers + 1;
      push_start_drain();
      wait_markers(target, 100000, "drain with the lost spill flag set");
      wait_drain_idle();
      wait_export_idle();
      read_spill_lost(drops, flag);
      if (!flag) begin
        fail("status bit 18 was cleared by a drain");
      end
      note($sformatf("lost spill flag: the stalled host side holds %0d words", capacity));
    endtask

    static task automatic test_read_stall();
      logic [31:0] preset_key [$];
      int preset_set [$];
      int preset_way [$];
      int source;
      int destination;
      int set;
      longint reads_before;
      longint stalled_reads;
      longint quiet_since;
      start_up(99);

      // entries with known contents, never touched by traffic
      for (int i = 0; i < 16; i++) begin
        fresh_pair(-1, source, destination);
        set = int'(crc8(pair_key(source, destination)));
        preset_key.push_back(pair_key(source, destination));
        preset_set.push_back(set);
        preset_way.push_back(random_below(ways));
        for (int j = 0; j < i; j++) begin
          if (preset_set[j] == set && preset_way[j] == preset_way[i]) begin
            preset_way[i] = (preset_way[j] + 1) % ways;
          end
        end
        push_memory_write(SPACE_TABLE, table_address(set, preset_way[i]),
                          preset_word(preset_key[i], 100 + 10 * i, 1 + i), 1'b1);
      end
      wait_queue_empty();

      // back-to-back reads with the host stalled, then released
      ready_mode = READY_STALLED;
      wait_cycles(50);
      reads_before = reads_accepted;
      for (int i = 0; i < 96; i++) begin

        // the reads that meet the full reservation are timestamp reads, whose value is
        // the timestamp when the read was accepted
        if (i >= 24 && i < 48) begin
          void'(push_read(SPACE_REGISTER, {8'd0, REG_TIMESTAMP}, EXPECT_AUTO, '0, '0));
          continue;
        end
        case (random_below(3))
          0: push_random_read();
          1: begin
            set = random_below(16);
            check_table_entry(preset_set[set], preset_way[set],
                              preset_word(preset_key[set], 100 + 10 * set, 1 + set),
                              {104'hFF_FFFF_FFFF_FFFF_FFFF_FFFF_FFFF, 24'd0});
          end
          default: begin
            void'(push_read(SPACE_REGISTER, {8'd0, 8'(random_below(24))}, EXPECT_AUTO, '0, '0));
          end
        endcase
      end
      wait_cycles(3000);
      stalled_reads = reads_accepted - reads_before;
      quiet_since = core_cycle - last_accept_cycle;
      if (stalled_reads > 40 || stalled_reads < 1) begin
        fail($sformatf("%0d reads accepted with the host stalled and 64 words of queue", stalled_reads));
      end
      if (quiet_since < 2500) begin
        fail("desc_ready did not hold the reads back while the queue was reserved");
      end
      note($sformatf("%0d of 96 reads accepted while the host was stalled", stalled_reads));
      ready_mode = READY_ALWAYS;
      wait_export_idle();

      // reads between spilling descriptors with the host stalled
      for (int i = 0; i < 4; i++) begin
        fill_set(17 + 40 * i);
      end
      wait_queue_empty();
      spill_keys(17, 12);
      for (int i = 1; i < 4; i++) begin
        for (int k = 0; k < 4; k++) begin
          fresh_pair(17 + 40 * i, source, destination);
          stream_source.push_back(source);
          stream_destination.push_back(destination);
        end
      end
      drop_allowed_mode = 1'b1;
      ready_mode = READY_STALLED;
      fork
        begin
          wait_cycles(4000);
          ready_mode = READY_RANDOM;
        end
      join_none
      for (int i = 0; i < 240; i++) begin
        wait_room(4);
        if (random_below(2) == 0) begin
          push_random_read();
        end else begin
          set = random_below(stream_source.size());
          push_packet(descriptor_packet(stream_source[set], stream_destination[set], random_length()), 0);
        end
      end
      wait_export_idle();
      drop_allowed_mode = 1'b0;

      // back-to-back reads at the host's own rate
      ready_mode = READY_ALWAYS;
      for (int i = 0; i < 200; i++) begin
        wait_room(4);
        push_random_read();
      end
      wait_export_idle();
      lost_spill_flag();
      final_drain();
      check_counters(0, 0, 1'b1);
    endtask

    // A spill and an overflow record in consecutive slots, in both orders. The
    // spill cannot pair with the overflow record, and neither may be lost.
    static task automatic records_in_adjacent_slots();
      int spill_source [3];
      int spill_destination [3];
      int source [2];
      int destination [2];
      logic [31:0] key [2];
      fill_set(150);
      for (int i = 0; i < 3; i++) begin
        fresh_pair(150, spill_source[i], spill_destination[i]);
      end
      for (int i = 0; i < 2; i++) begin
        fresh_pair(130 + 10 * i, source[i], destination[i]);
        key[i] = pair_key(source[i], destination[i]);
        push_memory_write(SPACE_TABLE, table_address(130 + 10 * i, 0),
                          preset_word(key[i], 2000, PACKET_COUNT_MAX), 1'b1);
      end
      wait_queue_empty();

      // spill then overflow, then overflow then spill, then a spill alone
      push_packet(descriptor_packet(spill_source[0], spill_destination[0], random_length()), 0);
      push_packet(descriptor_packet(source[0], destination[0], random_length()), 0);
      push_packet(descriptor_packet(source[1], destination[1], random_length()), 0);
      push_packet(descriptor_packet(spill_source[1], spill_destination[1], random_length()), 0);
      push_packet(descriptor_packet(spill_source[2], spill_destination[2], random_length()), 4);
      wait_export_idle();
      for (int i = 0; i < 2; i++) begin
        if (!overflow_seen.exists(key[i]) || overflow_seen[key[i]] != 1) begin
          fail($sformatf("expected one overflow record for key %08h, next to a spill", key[i]));
        end
      end
    endtask

    // Counts of all ones but one zero bit, so that one more packet carries into
    // that bit and stops there. The zero bit is bit 12 to 39 of the byte count
    // and bit 0 to 27 of the packet count.
    static task automatic carries_into_a_zero_bit();
      int source [28];
      int destination [28];
      logic [31:0] key [28];
      longint bytes [28];
      longint packets [28];
      logic [15:0] length [28];
      for (int i = 0; i < 28; i++) begin
        fresh_pair(160 + i, source[i], destination[i]);
        key[i] = pair_key(source[i], destination[i]);
        bytes[i] = BYTE_COUNT_MAX - (64'd1 << (i + 12));
        packets[i] = PACKET_COUNT_MAX - (64'd1 << i);
        push_memory_write(SPACE_TABLE, table_address(160 + i, 1), preset_word(key[i], bytes[i], packets[i]),
                          1'b1);
      end
      for (int i = 0; i < 28; i++) begin
        length[i] = 16'(64 + random_below(4000));
        wait_room(2);
        push_packet(descriptor_packet(source[i], destination[i], length[i]), 0);
      end
      for (int i = 0; i < 28; i++) begin
        wait_room(4);
        check_table_entry(160 + i, 1,
                          entry_word(1'b1, markers[0], 1'b0, key[i], 40'(bytes[i] + longint'(length[i])),
                                     28'(packets[i] + 1), 24'd0),
                          {{104{1'b1}}, 24'd0});
      end
      wait_export_idle();
    endtask

    static task automatic test_overflow();
      int source [4];
      int destination [4];
      logic [31:0] key [4];
      int spill_set;
      start_up(99);
      for (int i = 0; i < 4; i++) begin
        fresh_pair(10 + 20 * i, source[i], destination[i]);
        key[i] = pair_key(source[i], destination[i]);
      end

      // packet count at its limit, then the byte count
      push_memory_write(SPACE_TABLE, table_address(int'(crc8(key[0])), 0),
                        preset_word(key[0], 5000, PACKET_COUNT_MAX - 2), 1'b1);
      push_memory_write(SPACE_TABLE, table_address(int'(crc8(key[1])), 1),
                        preset_word(key[1], BYTE_COUNT_MAX - 1000, 7), 1'b1);
      send_pair(source[0], destination[0], 5, 0);
      for (int i = 0; i < 3; i++) begin
        wait_room(2);
        push_packet(descriptor_packet(source[1], destination[1], 16'd400), 0);
      end
      wait_export_idle();
      if (!overflow_seen.exists(key[0]) || overflow_seen[key[0]] != 1 ||
          !overflow_seen.exists(key[1]) || overflow_seen[key[1]] != 1) begin
        fail("expected one overflow record for each key preset near a limit");
      end
      records_in_adjacent_slots();
      carries_into_a_zero_bit();

      // the same near the limits with the queue full: the entries saturate
      spill_set = 90;
      fill_set(spill_set);
      wait_queue_empty();
      spill_keys(spill_set, 24);
      push_memory_write(SPACE_TABLE, table_address(int'(crc8(key[2])), 0),
                        preset_word(key[2], BYTE_COUNT_MAX - 10, PACKET_COUNT_MAX), 1'b1);
      push_memory_write(SPACE_TABLE, table_address(int'(crc8(key[3])), 0),
                        preset_word(key[3], BYTE_COUNT_MAX - 50, 100), 1'b1);
      wait_queue_empty();
      saturate_packets[key[2]] = PACKET_COUNT_MAX;
      saturate_bytes[key[2]] = BYTE_COUNT_MAX;
      saturate_packets[key[3]] = 103;
      saturate_bytes[key[3]] = BYTE_COUNT_MAX;
      drop_allowed_mode = 1'b1;
      ready_mode = READY_STALLED;
      stream_start(STREAM_LIST, 0);
      wait_cycles(600);
      stream_stop();
      drop_allowed_mode = 1'b0;
      send_pair(source[2], destination[2], 4, 0);
      send_pair(source[3], destination[3], 3, 0);
      drop_allowed_mode = 1'b1;
      stream_start(STREAM_LIST, 0);
      wait_cycles(100);
      stream_stop();
      wait_cycles(300);
      ready_mode = READY_ALWAYS;
      wait_export_idle();
      drop_allowed_mode = 1'b0;

      // the entries still hold their own counts
      check_table_entry(int'(crc8(key[2])), 0,
                        {4'b1010, key[2], 40'(BYTE_COUNT_MAX), 28'(PACKET_COUNT_MAX), 24'd0},
                        {{104{1'b1}}, 24'd0});
      check_table_entry(int'(crc8(key[3])), 0,
                        {4'b1010, key[3], 40'(BYTE_COUNT_MAX), 28'd103, 24'd0},
                        {{104{1'b1}}, 24'd0});
      wait_export_idle();
      final_drain();
      check_counters(7, 0, 1'b1);
      if (overflow_records != 4) begin
        fail($sformatf("%0d overflow records, expected 4", overflow_records));
      end
    endtask

    static task automatic test_trie();
      logic [127:0] model_image [2048];
      logic [127:0] vectors [4096];
      logic [39:0] hashes [4096];
      int file;
      int vector_count;
      int hash_count;
      int partner;
      logic [15:0] id;
      bit unresolved;
      bit known;
      logic [127:0] packet;
      int source;
      int destination;
      logic [47:0] address;
      logic [15:0] expected_id [$];
      bit expected_unresolved [$];
      logic expected_family [$];
      logic [47:0] case_address [$];
      int index;
      start_up(99);

      // vectors from the reference model
      for (int i = 0; i < 4096; i++) begin
        vectors[i] = {128{1'b1}};
        hashes[i] = {40{1'b1}};
      end
      file = $fopen("tests/cases/trie_image.hex", "r");
      if (file == 0) begin
        fail("tests/cases/trie_image.hex cannot be read");
      end else begin
        $fclose(file);
        $readmemh("tests/cases/trie_image.hex", model_image);
      end
      file = $fopen("tests/cases/lookup_vectors.hex", "r");
      if (file == 0) begin
        fail("tests/cases/lookup_vectors.hex cannot be read");
      end else begin
        $fclose(file);
        $readmemh("tests/cases/lookup_vectors.hex", vectors);
      end
      file = $fopen("tests/cases/hash_vectors.hex", "r");
      if (file == 0) begin
        fail("tests/cases/hash_vectors.hex cannot be read");
      end else begin
        $fclose(file);
        $readmemh("tests/cases/hash_vectors.hex", hashes);
      end
      hash_count = 0;
      while (hash_count < 4096 && hashes[hash_count] !== {40{1'b1}}) begin
        if (crc8(hashes[hash_count][39:8]) != hashes[hash_count][7:0]) begin
          fail($sformatf("hash vector %0d: key %08h gives set %02h here, %02h in the model",
                         hash_count, hashes[hash_count][39:8], crc8(hashes[hash_count][39:8]),
                         hashes[hash_count][7:0]));
        end
        hash_count++;
      end
      vector_count = 0;
      while (vector_count < 4096 && vectors[vector_count][127] !== 1'b1) begin
        vector_count++;
      end
      if (hash_count < 16 || vector_count < 16) begin
        fail($sformatf("only %0d hash vectors and %0d lookup vectors were read", hash_count,
                       vector_count));
      end
      for (int level = 0; level < 8; level++) begin
        for (int i = 0; i < 256; i++) begin
          if ($isunknown(model_image[256 * level + i])) begin
            fail($sformatf("trie image line %0d is missing", 256 * level + i));
            model_image[256 * level + i] = '0;
          end
          plan_word(level, i, model_image[256 * level + i]);
        end
      end
      for (int v = 0; v < vector_count; v++) begin
        trie_lookup(vectors[v][47:0], vectors[v][65], 1'b0, 1'b1, id, unresolved, known);
        if (!known || id != vectors[v][63:48] || unresolved != vectors[v][64]) begin
          fail($sformatf("lookup vector %0d: address %012h family %0d gives %04h unresolved %0d here, %04h %0d in the model",
                         v, vectors[v][47:0], vectors[v][65], id, unresolved, vectors[v][63:48],
                         vectors[v][64]));
        end
      end
      push_planned_trie();
      for (int round = 0; round < 2; round++) begin
        for (int v = 0; v < vector_count; v++) begin
          do begin
            partner = random_below(vector_count);
          end while (vectors[partner][65] != vectors[v][65]);
          wait_room(2);
          if (round == 0) begin
            packet = traffic_packet(vectors[v][65], random_length(), vectors[v][47:0],
                                    vectors[partner][47:0], 13'd0);
          end else begin
            packet = traffic_packet(vectors[v][65], random_length(), vectors[partner][47:0],
                                    vectors[v][47:0], 13'h1ABC);
          end
          push_packet(packet, 0);
        end
      end
      wait_queue_empty();
      final_drain();
      check_counters(0, 0, 1'b0);

      // the bench's own cases: rebuild the base trie over the model image
      plan_base_trie();

      // a root node whose base plus count passes 255 for most indices
      plan_word(0, {2'b01, 6'd40}, node_word(8'd250, 64'h0000_0000_0000_03FF));
      for (int i = 250; i < 256; i++) begin
        plan_word(1, i, leaf_word(fresh_id()));
      end
      for (int i = 0; i < 64; i++) begin
        address = {6'd40, 6'(i), 36'(random32())};
        case_address.push_back(address);
        expected_family.push_back(1'b1);
        if (i < 6) begin
          expected_id.push_back(trie_plan[1][250 + i][15:0]);
          expected_unresolved.push_back(1'b0);
        end else begin
          expected_id.push_back(UNRESOLVED_ID);
          expected_unresolved.push_back(1'b1);
        end
      end

      // base 255 with a count of one reaches word 255, a count of two does not
      plan_word(0, {2'b01, 6'd41}, node_word(8'd240, 64'h1));
      plan_word(1, 240, node_word(8'd255, 64'h3));
      plan_word(2, 255, leaf_word(fresh_id()));
      address = {6'd41, 6'd5, 6'd0, 30'(random32())};
      case_address.push_back(address);
      expected_family.push_back(1'b1);
      expected_id.push_back(trie_plan[2][255][15:0]);
      expected_unresolved.push_back(1'b0);
      address = {6'd41, 6'd5, 6'd7, 30'(random32())};
      case_address.push_back(address);
      expected_family.push_back(1'b1);
      expected_id.push_back(UNRESOLVED_ID);
      expected_unresolved.push_back(1'b1);

      // a count of zero below the first run
      plan_word(0, {2'b01, 6'd42}, node_word(8'd241, 64'h0000_0000_0010_0000));
      plan_word(1, 241, leaf_word(fresh_id()));
      address = {6'd42, 6'd7, 36'(random32())};
      case_address.push_back(address);
      expected_family.push_back(1'b1);
      expected_id.push_back(UNRESOLVED_ID);
      expected_unresolved.push_back(1'b1);
      address = {6'd42, 6'd33, 36'(random32())};
      case_address.push_back(address);
      expected_family.push_back(1'b1);
      expected_id.push_back(trie_plan[1][241][15:0]);
      expected_unresolved.push_back(1'b0);

      // an IPv6 chain that ends in a node at level 7, and one that ends in a leaf holding 0xFFFF
      for (int level = 0; level < 7; level++) begin
        plan_word(level, level == 0 ? {2'b01, 6'd43} : 242, node_word(8'd242, 64'h3));
      end
      plan_word(7, 242, node_word(8'd0, 64'hFFFF_FFFF_FFFF_FFFF));
      plan_word(7, 243, leaf_word(UNRESOLVED_ID));
      address = {6'd43, 42'd0};
      case_address.push_back(address);
      expected_family.push_back(1'b1);
      expected_id.push_back(UNRESOLVED_ID);
      expected_unresolved.push_back(1'b1);
      address = {6'd43, 36'd0, 6'd1};
      case_address.push_back(address);
      expected_family.push_back(1'b1);
      expected_id.push_back(UNRESOLVED_ID);
      expected_unresolved.push_back(1'b0);

      // empty words at level 4, of type 00 and of type 11
      for (int level = 0; level < 4; level++) begin
        plan_word(level, level == 0 ? {2'b01, 6'd44} : 244, node_word(8'd244, 64'h3));
      end
      plan_word(4, 244, '0);
      plan_word(4, 245, {2'b11, 126'd0});
      address = {6'd44, 6'd0, 6'd0, 6'd0, 6'd0, 18'(random32())};
      case_address.push_back(address);
      expected_family.push_back(1'b1);
      expected_id.push_back(UNRESOLVED_ID);
      expected_unresolved.push_back(1'b1);
      address = {6'd44, 6'd0, 6'd0, 6'd0, 6'd9, 18'(random32())};
      case_address.push_back(address);
      expected_family.push_back(1'b1);
      expected_id.push_back(UNRESOLVED_ID);
      expected_unresolved.push_back(1'b1);

      // IPv4: a leaf at level 0, a leaf at level 3, and a node at level 3
      plan_word(0, {2'b00, 6'd45}, leaf_word(fresh_id()));
      address = {6'd45, 42'(random32())};
      case_address.push_back(address);
      expected_family.push_back(1'b0);
      expected_id.push_back(trie_plan[0][{2'b00, 6'd45}][15:0]);
      expected_unresolved.push_back(1'b0);
      for (int level = 0; level < 3; level++) begin
        plan_word(level, level == 0 ? {2'b00, 6'd46} : 246, node_word(8'd246, 64'h3));
      end
      plan_word(3, 246, leaf_word(fresh_id()));
      plan_word(3, 247, node_word(8'd0, 64'h1));
      address = {6'd46, 6'd0, 6'd0, 6'd0, 24'(random32())};
      case_address.push_back(address);
      expected_family.push_back(1'b0);
      expected_id.push_back(trie_plan[3][246][15:0]);
      expected_unresolved.push_back(1'b0);
      address = {6'd46, 6'd0, 6'd0, 6'd50, 24'(random32())};
      case_address.push_back(address);
      expected_family.push_back(1'b0);
      expected_id.push_back(UNRESOLVED_ID);
      expected_unresolved.push_back(1'b1);

      // the bench's reference agrees with how each case was built
      for (int c = 0; c < case_address.size(); c++) begin
        trie_lookup(case_address[c], expected_family[c], 1'b0, 1'b1, id, unresolved, known);
        if (!known || id != expected_id[c] || unresolved != expected_unresolved[c]) begin
          fail($sformatf("bench: case %0d resolves to %04h unresolved %0d, built for %04h %0d", c, id,
                         unresolved, expected_id[c], expected_unresolved[c]));
        end
      end
      push_planned_trie();
      for (int round = 0; round < 6; round++) begin
        for (int c = 0; c < case_address.size(); c++) begin
          if (expected_family[c]) begin
            random_deep_pair(source, destination);
          end else begin
            source = short_first + random_below(short_count);
            destination = source;
          end
          wait_room(2);
          if (round % 2 == 0) begin
            packet = traffic_packet(expected_family[c], random_length(), case_address[c],
                                    leaf_address(leaves[destination]), 13'd0);
          end else begin
            packet = traffic_packet(expected_family[c], random_length(),
                                    leaf_address(leaves[source]), case_address[c], 13'd0);
          end
          push_packet(packet, 0);
        end
      end

      // a second root bank, switched by one register write between descriptors
      plan_word(0, {2'b11, 6'd0}, leaf_word(fresh_id()));
      plan_word(0, {2'b11, 6'd1}, leaf_word(fresh_id()));
      push_planned_trie();
      random_deep_pair(source, destination);
      for (int round = 0; round < 4; round++) begin
        wait_room(2);
        push_register_write(REG_CONTROL, {63'd0, round % 2 == 0});
        push_packet(descriptor_packet(source, destination, random_length()), 0);
        push_packet(descriptor_packet(destination, source, random_length()), 0);
      end
      push_register_write(REG_CONTROL, 64'd0);

      // a leaf rewritten between two descriptors that use it
      index = {2'b01, 6'd47};
      plan_word(0, index, leaf_word(fresh_id()));
      push_planned_trie();
      wait_queue_empty();
      for (int round = 0; round < 3; round++) begin
        push_packet(traffic_packet(1'b1, 16'd100, {6'd47, 42'd0}, leaf_address(leaves[deep_first]),
                                   13'd0), 0);
        push_memory_write(SPACE_TRIE, trie_address(0, index), leaf_word(fresh_id()), 1'b0);
        push_packet(traffic_packet(1'b1, 16'd100, {6'd47, 42'd0}, leaf_address(leaves[deep_first]),
                                   13'd0), 0);
      end

      // read back a few words
      for (int i = 0; i < 32; i++) begin
        wait_room(4);
        push_random_read();
      end
      wait_queue_empty();
      final_drain();
      check_counters(0, 0, 1'b0);
      note($sformatf("%0d lookup vectors, %0d hash vectors, %0d own cases", vector_count, hash_count,
                     case_address.size()));
    endtask

    static task automatic test_memory();
      logic [127:0] patterns [4];
      logic [127:0] junk;
      logic [63:0] value;
      logic [63:0] second;
      int level;
      int index;
      int set;
      int source;
      int destination;
      logic [31:0] key;
      logic [15:0] length;
      longint bytes;
      longint packets;
      start_up(99);
      junk_enable = 1'b1;

      // registers
      write_register(REG_CONTROL, 64'hFFFF_FFFF_FFFF_FFFD);
      read_register(REG_CONTROL, value);
      write_register(REG_CONTROL, 64'd0);
      write_register(REG_DRAIN_INTERVAL, 64'hFFFF_FFFF_FFFF_FFFF);
      read_register(REG_DRAIN_INTERVAL, value);
      write_register(REG_DRAIN_INTERVAL, 64'd0);
      write_register(REG_WRITE_HIGH, 64'hA5A5_0F0F_3C3C_9696);
      read_register(REG_WRITE_HIGH, value);
      for (int i = 0; i < 21; i++) begin
        if (i != int'(REG_CONTROL) && i != int'(REG_DRAIN_INTERVAL) && i != int'(REG_TIME_PRESCALE) &&
            i != int'(REG_WRITE_HIGH)) begin
          write_register(8'(i), {random32(), random32()});
        end
      end
      for (int i = 0; i < 24; i++) begin
        read_register(8'(i), value);
      end
      write_register(8'h80, 64'd1);
      write_register(8'hFF, 64'd1);
      read_register(8'h80, value);
      read_register(8'hFF, value);
      read_register(REG_TIMESTAMP, value);
      wait_cycles(2000);
      read_register(REG_TIMESTAMP, second);
      if (second[23:0] - value[23:0] < 24'd18 || second[23:0] - value[23:0] > 24'd23) begin
        fail($sformatf("timestamp moved by %0d in about 2000 core cycles at a prescale of 99",
                       second[23:0] - value[23:0]));
      end

      // packets that are accepted, dropped and counted
      for (int i = 0; i < 3; i++) begin
        junk = {random32(), random32(), random32(), random32()};
        junk[127:126] = KIND_RESERVED;
        push_packet(junk, 0);
      end
      push_packet(config_packet(KIND_WRITE, SPACE_RESERVED, 16'h0001, 16'h0, 64'h1, 28'h0), 0);
      void'(push_read(SPACE_RESERVED, 16'h0001, EXPECT_AUTO, '0, '0));
      push_packet(config_packet(KIND_WRITE, SPACE_REGISTER, 16'h0105, 16'h0, 64'h1234, 28'h0), 0);
      void'(push_read(SPACE_REGISTER, 16'h0100, EXPECT_AUTO, '0, '0));
      push_memory_write(SPACE_TRIE, trie_address(5, 200), '0, 1'b0);
      push_memory_write(SPACE_TRIE, 16'h0800 | trie_address(5, 200), {128{1'b1}}, 1'b0);
      void'(push_read(SPACE_TRIE, trie_address(5, 200), EXPECT_AUTO, '0, '0));
      void'(push_read(SPACE_TRIE, 16'h8000 | trie_address(1, 3), EXPECT_AUTO, '0, '0));
      push_memory_write(SPACE_TABLE, 16'h0400 | table_address(9, 0), {128{1'b1}}, 1'b0);
      void'(push_read(SPACE_TABLE, table_address(9, 0), EXPECT_INVALID, '0, '0));
      void'(push_read(SPACE_TABLE, 16'h1000 | table_address(9, 1), EXPECT_AUTO, '0, '0));
      if (ways < 4) begin
        push_memory_write(SPACE_TABLE, table_address(9, 3), {128{1'b1}}, 1'b0);
        void'(push_read(SPACE_TABLE, table_address(9, 3), EXPECT_AUTO, '0, '0));
      end
      wait_queue_empty();

      // write, overwrite with fewer ones, read back
      patterns[0] = {128{1'b1}};
      patterns[1] = {32{4'b0101}};
      patterns[2] = {16{8'b0001_0010}};
      patterns[3] = '0;
      for (int level_index = 0; level_index < 8; level_index++) begin
        for (int k = 0; k < 3; k++) begin
          do begin
            index = random_below(256);
          end while (trie_planned[level_index][index] && k > 0);
          if (k == 0) begin
            index = 255;
          end
          for (int p = 0; p < 4; p++) begin
            push_memory_write(SPACE_TRIE, trie_address(level_index, index), patterns[p], 1'b0);
            void'(push_read(SPACE_TRIE, trie_address(level_index, index), EXPECT_AUTO, '0, '0));
          end
          if (trie_planned[level_index][index]) begin
            push_memory_write(SPACE_TRIE, trie_address(level_index, index),
                              trie_plan[level_index][index], 1'b0);
          end
        end
      end
      for (int way = 0; way < ways; way++) begin
        for (int k = 0; k < 3; k++) begin
          set = k == 0 ? 0 : (k == 1 ? 255 : random_below(256));
          for (int p = 0; p < 4; p++) begin
            push_memory_write(SPACE_TABLE, table_address(set, way), patterns[p], 1'b0);
            check_table_entry(set, way, patterns[p], '1);
          end
        end
      end
      wait_queue_empty();

      // ordering of a table write, descriptors and reads of one entry
      fresh_pair(-1, source, destination);
      key = pair_key(source, destination);
      set = int'(crc8(key));
      length = random_length();
      push_memory_write(SPACE_TABLE, table_address(set, 1), preset_word(key, 1000, 10), 1'b1);
      push_packet(descriptor_packet(source, destination, length), 0);
      check_table_entry(set, 1, entry_word(1'b1, 1'b0, 1'b0, key, 40'(1000 + length), 28'd11, 24'd0),
                        {{104{1'b1}}, 24'd0});
      bytes = 1000 + longint'(length);
      packets = 11;
      for (int i = 0; i < 3; i++) begin
        length = random_length();
        push_packet(descriptor_packet(source, destination, length), 0);
        bytes += longint'(length);
        packets++;
      end
      check_table_entry(set, 1, entry_word(1'b1, 1'b0, 1'b0, key, 40'(bytes), 28'(packets), 24'd0),
                        {{104{1'b1}}, 24'd0});
      wait_queue_empty();

      // traffic with offers withdrawn while desc_ready is low
      make_pool(400, 1'b1);
      send_mix(1500, 0);
      read_register(REG_DESCRIPTOR_COUNT, value);
      junk_enable = 1'b0;
      wait_queue_empty();
      final_drain();
      check_counters(0, 0, 1'b0);
    endtask

    static task automatic core_reset_pulse();
      #(real'(random_below(909)) / 1000.0);
      rst_n = 1'b0;
      #(RESET_MIN_NS);
      rst_n = 1'b1;
    endtask

    // With the host stalled a response header stays on export_valid, and rst_n falls
    // just after a host_clk edge or just before the next, so that the check on rst_n's
    // fall sees a held word at both ends of its four-cycle bound.
    static task automatic reset_under_held_word(input bit late);
      longint waited;
      ready_mode = READY_STALLED;
      void'(push_read(SPACE_REGISTER, {8'd0, REG_IDENTITY}, EXPECT_AUTO, '0, '0));
      wait_queue_empty();
      waited = 0;
      while (export_valid !== 1'b1 && waited < 2000) begin
        @(posedge host_clk);
        waited++;
      end
      @(posedge host_clk);
      if (late) begin
        #(host_period_ns - 0.02 - real'(random_below(600)) / 1000.0);
      end else begin
        #(0.02 + real'(random_below(600)) / 1000.0);
      end

      // off the core clock's edges, where the order of events would be the simulator's
      while ($realtime - clk_rise_ns < 0.003 || clk_rise_ns + core_period_ns - $realtime < 0.003) begin
        #0.005;
      end
      if (export_valid !== 1'b1) begin
        fail("bench: no word held on export_valid before the core reset");
      end
      rst_n = 1'b0;
      #(RESET_MIN_NS);
      rst_n = 1'b1;
      while (desc_ready !== 1'b1) begin
        @(posedge clk);
      end
      ready_mode = READY_ALWAYS;
    endtask

    // spills lost before a core reset, which clears the flag and the count
    static task automatic lose_spills();
      longint drops;
      logic flag;
      fill_set(240);
      spill_keys(240, 8);
      wait_export_idle();
      stall_host();
      drop_allowed_mode = 1'b1;
      push_spills(2 * 64 + 32);
      release_host();
      read_spill_lost(drops, flag);
      if (drops == 0 || !flag) begin
        fail($sformatf("spill_drop_count %0d and status bit 18 %0d after spills into a full queue", drops,
                       flag));
      end
      settle_spill_lost(drops, flag);
    endtask

    static task automatic test_reset_core();
      logic [127:0] word;
      longint drops;
      logic flag;
      start_up(99);
      make_pool(500, 1'b1);
      lose_spills();
      for (int round = 0; round < 5; round++) begin
        write_register(REG_DRAIN_INTERVAL, 64'd2);
        push_start_drain();
        stream_start(STREAM_POOL, 0);
        wait_cycles(1500 + random_below(2500));
        core_reset_pulse();

        // a second reset while the clear walk of the first runs
        if (round == 2) begin
          wait_cycles(100);
          if (desc_ready !== 1'b0) begin
            fail("desc_ready high during the clear walk");
          end
          core_reset_pulse();
        end
        while (desc_ready !== 1'b1) begin
          @(posedge clk);
        end
        read_spill_lost(drops, flag);
        if (drops != 0 || flag) begin
          fail($sformatf("spill_drop_count %0d and status bit 18 %0d after a core reset", drops, flag));
        end
        wait_cycles(200);
        stream_stop();
        for (int i = 0; i < 16; i++) begin
          wait_room(4);
          push_random_read();
        end
        check_counter(REG_TIME_PRESCALE, PRESCALE_RESET, "time_prescale after reset");
        set_prescale(99);
      end

      // core resets under a held word
      for (int k = 0; k < 8; k++) begin
        reset_under_held_word(k[0]);
      end
      set_prescale(99);
      stream_start(STREAM_POOL, 0);
      wait_cycles(3000);
      stream_stop();
      final_drain();
      check_counters(0, -1, 1'b0);
      read_table_all(EXPECT_INVALID);
    endtask

    static task automatic host_reset_pulse(input real length_ns);
      host_rst_n = 1'b0;
      #(length_ns);
      host_rst_n = 1'b1;
    endtask

    static task automatic test_reset_host();
      longint taken;
      longint value;
      longint discard_drain;
      longint discard_spill;
      longint discard_response;
      longint discard_marker;
      longint drops;
      longint made_markers;
      int spill_set;
      start_up(99);
      make_pool(400, 1'b0);
      spill_set = 77;
      fill_set(spill_set);
      wait_queue_empty();
      spill_keys(spill_set, 40);
      stream_percent = 30;
      write_register(REG_DRAIN_INTERVAL, 64'd2);
      push_start_drain();
      stream_start(STREAM_MIXED_LIST, 0);
      wait_cycles(2000);

      // short resets that land in each host cycle of a transfer, at four phases each
      for (int k = 0; k < 16; k++) begin
        taken = words_taken;
        while (words_taken == taken) begin
          @(posedge host_clk);
        end
        repeat (k % 4) @(posedge host_clk);
        #(real'(k / 4) * host_period_ns / 4.0 + real'(random_below(300)) / 1000.0);
        window_start_cycle = core_cycle + 1;
        window_end_cycle = window_start_cycle + 140;
        window_accepts = 0;
        host_reset_pulse(RESET_MIN_NS);
        wait_cycles(160);
        if (window_accepts < 69) begin
          fail($sformatf("%0d descriptors accepted in 140 core cycles around a host reset",
                         window_accepts));
        end
        taken = words_taken;
        wait_cycles(300);
        if (words_taken == taken) begin
          fail("no export word taken within 300 core cycles after a host reset");
        end
      end

      // a long host reset over a whole drain and a read
      stream_stop();
      write_register(REG_DRAIN_INTERVAL, 64'd0);
      wait_queue_empty();
      wait_drain_idle();
      wait_export_idle();
      made_markers = markers;
      send_mix(60, 0);
      wait_queue_empty();
      host_rst_n = 1'b0;
      wait_cycles(20);
      push_start_drain();
      void'(push_read(SPACE_REGISTER, {8'd0, REG_IDENTITY}, EXPECT_AUTO, '0, '0));
      stream_start(STREAM_MIXED_LIST, 0);
      wait_cycles(200);
      stream_stop();
      wait_cycles(12000);
      host_rst_n = 1'b1;
      wait_cycles(300);
      wait_drain_idle();
      wait_export_idle();
      read_counter(REG_DISCARD_DRAIN_COUNT, discard_drain);
      read_counter(REG_DISCARD_SPILL_COUNT, discard_spill);
      read_counter(REG_DISCARD_RESPONSE_COUNT, discard_response);
      read_counter(REG_DISCARD_MARKER_COUNT, discard_marker);
      read_counter(REG_DRAIN_COUNT, value);
      if (discard_drain < 1 || discard_spill < 1 || discard_response < 1 || discard_marker < 1) begin
        fail($sformatf("discard counters %0d drain, %0d spill, %0d response, %0d marker after a drain, spills and a read during a host reset",
                       discard_drain, discard_spill, discard_response, discard_marker));
      end
      if (value < made_markers + 1 || value < markers || value < markers_received + discard_marker) begin
        fail($sformatf("drain_count %0d with %0d markers received and %0d discarded", value,
                       markers_received, discard_marker));
      end
      note($sformatf("discarded %0d drain, %0d spill, %0d response and %0d marker records", discard_drain,
                     discard_spill, discard_response, discard_marker));

      // fresh keys after the last reset count exactly
      make_pool(300, 1'b0);
      send_mix(3000, 0);
      wait_queue_empty();
      final_drain();
      read_counter(REG_SPILL_DROP_COUNT, drops);
      if (drops != 0) begin
        fail($sformatf("spill_drop_count is %0d with the host at full rate", drops));
      end
      check_accounting(0);
      check_counter(REG_DESCRIPTOR_COUNT, count_descriptors, "descriptor_count");
      check_counter(REG_UNRESOLVED_COUNT, 0, "unresolved_count");
      read_counter(REG_SPILL_COUNT, value);
      if (value < spill_records + discard_spill) begin
        fail($sformatf("spill_count %0d below the %0d received and %0d discarded", value,
                       spill_records, discard_spill));
      end
    endtask

    static task automatic chaos(input int cycles);
      longint stop;
      longint next_mode;
      int choice;
      int source;
      int destination;
      int level;
      int index;
      stop = core_cycle + cycles;
      next_mode = core_cycle + 300;
      while (core_cycle < stop) begin
        @(negedge clk);
        if (core_cycle >= next_mode) begin
          ready_mode = ready_mode_e'(random_below(4));
          next_mode = core_cycle + 200 + random_below(800);
        end
        if (packet_queue.size() >= 3) begin
          continue;
        end
        choice = random_below(100);
        if (choice < 80) begin
          pool_pick(source, destination);
          push_packet(descriptor_packet(source, destination, random_length()), random_below(4));
        end else if (choice < 88) begin
          push_random_read();
        end else if (choice < 91) begin
          push_register_write(REG_WRITE_HIGH, {random32(), random32()});
        end else if (choice < 94) begin
          push_register_write(REG_DRAIN_INTERVAL, 64'(random_below(4)));
        end else if (choice < 96) begin
          push_start_drain();
        end else begin
          do begin
            level = random_below(8);
            index = random_below(256);
          end while (!trie_known[level][index]);
          push_memory_write(SPACE_TRIE, trie_address(level, index), trie_image[level][index], 1'b0);
        end
      end
    endtask

    static task automatic test_reset_both();
      int source;
      int destination;
      logic [31:0] key;
      logic [63:0] status;
      int set;
      start_up(99);
      make_pool(400, 1'b1);
      junk_enable = 1'b1;
      for (int round = 0; round < 4; round++) begin
        chaos(1000 + random_below(4000));
        #(real'(random_below(2500)) / 1000.0);

        // both resets together, and a fresh descriptor offered throughout
        pool_pick(source, destination);
        key = pair_key(source, destination);
        rst_n = 1'b0;
        host_rst_n = 1'b0;
        packet_queue.delete();
        push_packet(descriptor_packet(source, destination, random_length()), 0);
        driver_replace = 1'b1;
        #(RESET_MIN_NS);
        rst_n = 1'b1;
        host_rst_n = 1'b1;
        ready_mode = READY_ALWAYS;
        while (desc_ready !== 1'b1) begin
          @(posedge clk);
        end

        // round 1 resets again during the clear walk
        if (round == 1) begin
          wait_cycles(1);
          packet_queue.delete();
          push_packet(descriptor_packet(source, destination, random_length()), 0);
          driver_replace = 1'b1;
          rst_n = 1'b0;
          host_rst_n = 1'b0;
          #(RESET_MIN_NS);
          rst_n = 1'b1;
          host_rst_n = 1'b1;
          wait_cycles(50);
          if (desc_ready !== 1'b0) begin
            fail("desc_ready high during the clear walk");
          end
          while (desc_ready !== 1'b1) begin
            @(posedge clk);
          end
        end
        wait_cycles(4);
        if (count_descriptors != 1) begin
          fail("the packet offered through reset was not accepted in the first ready cycle");
        end

        // reset values, kept trie words, cleared table
        check_counter(REG_DESCRIPTOR_COUNT, 1, "descriptor_count after reset");
        for (int index = REG_UNRESOLVED_COUNT; index <= REG_DISCARD_MARKER_COUNT; index++) begin
          check_counter(8'(index), 0, $sformatf("counter %02h after reset", index));
        end
        read_register(REG_STATUS, status);
        if (status[0] || status[1] || status[16] || status[17] || status[STATUS_SPILL_LOST]) begin
          fail($sformatf("status reads %06h after reset", status));
        end
        void'(push_read(SPACE_REGISTER, {8'd0, REG_CONTROL}, EXPECT_AUTO, '0, '0));
        void'(push_read(SPACE_REGISTER, {8'd0, REG_DRAIN_INTERVAL}, EXPECT_AUTO, '0, '0));
        void'(push_read(SPACE_REGISTER, {8'd0, REG_TIME_PRESCALE}, EXPECT_AUTO, '0, '0));
        void'(push_read(SPACE_REGISTER, {8'd0, REG_WRITE_HIGH}, EXPECT_AUTO, '0, '0));
        for (int i = 0; i < 16; i++) begin
          push_random_read();
          set = random_below(256);
          if (set != int'(crc8(key))) begin
            void'(push_read(SPACE_TABLE, table_address(set, random_below(ways)), EXPECT_INVALID, '0, '0));
          end
        end
        wait_export_idle();
        set_prescale(99);
        send_mix(500, 0);
        wait_queue_empty();
      end
      junk_enable = 1'b0;
      final_drain();
      check_counters(0, -1, 1'b0);
      read_table_all(EXPECT_INVALID);
    endtask

    static function automatic void note(input string message);
      $display("%0.3f ns: %s", $realtime, message);
    endfunction

  endclass

  // clocks from real periods, with a random phase between them
  initial begin
    real core_high_ns;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "full";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.909;
    end
    random_state = random_state ^ {seed, ~seed};
    repeat (8) begin
      void'(bench::random32());
    end
    host_phase_ns = real'(bench::random_below(2500)) / 1000.0;
    core_high_ns = real'(int'(core_period_ns * 500.0)) / 1000.0;
    fork
      forever begin
        #(core_period_ns - core_high_ns);
        clk = 1'b1;
        #(core_high_ns);
        clk = 1'b0;
      end
      begin
        #(host_phase_ns);
        forever begin
          #(host_period_ns / 2.0);
          host_clk = 1'b1;
          #(host_period_ns / 2.0);
          host_clk = 1'b0;
        end
      end
    join_none

    // both resets fall just after time zero, so that their asynchronous clears see an edge
    #0.001;
    rst_n = 1'b0;
    host_rst_n = 1'b0;
  end

  initial begin
    #(watchdog_ns);
    $display("ERROR at %0.3f ns: watchdog, test %s did not finish", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  always @(negedge rst_n) begin
    if (reset_done) begin
      bench::core_reset_event();
      #0.001;
      if (desc_ready !== 1'b0) begin
        bench::fail("desc_ready did not fall at once with rst_n");
      end

      // The host samples export_valid at its edges, so the value it finds at the
      // fourth edge after rst_n falls is the one left by the third.
      repeat (3) @(posedge host_clk);
      #0.001;
      if (export_valid !== 1'b0 && host_rst_n === 1'b1) begin
        bench::fail("export_valid still high at the fourth host_clk edge after rst_n fell");
      end
      @(posedge host_clk);
      #0.001;

      // words taken until now may have been made before the reset
      ignore_export_words = 1'b0;
    end
  end

  // desc_ready returns within the clear walk's bound
  always @(posedge rst_n) begin
    int cycles;
    cycles = 0;
    while (rst_n === 1'b1 && desc_ready !== 1'b1 && cycles <= CLEAR_TO_READY_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    if (rst_n === 1'b1 && desc_ready !== 1'b1) begin
      bench::fail($sformatf("desc_ready still low %0d core cycles after rst_n rose", cycles));
    end
  end

  // and not before the clear walk can have ended
  always @(posedge rst_n) begin
    for (int edges = 1; edges < CLEAR_MIN_EDGES; edges++) begin
      @(posedge clk);
      @(negedge clk);
      if (rst_n !== 1'b1) begin
        break;
      end
      if (desc_ready === 1'b1) begin
        bench::fail($sformatf("desc_ready high %0d core cycles after rst_n rose, before the clear walk of 256 sets can end",
                              edges));
        break;
      end
    end
  end

  always @(negedge host_rst_n) begin
    if (reset_done) begin
      bench::host_reset_event();
      #0.001;
      if (export_valid !== 1'b0) begin
        bench::fail("export_valid did not fall at once with host_rst_n");
      end
    end
  end

  always @(posedge host_rst_n) begin
    if (reset_done) begin
      host_loss_until = core_cycle + 200;
      repeat (2) begin
        @(posedge host_clk);
        if (export_valid !== 1'b0) begin
          bench::fail("export_valid rose within two host_clk cycles after host_rst_n rose");
        end
      end
    end
  end

  // descriptor stream driver
  always @(negedge clk) begin
    if (transfer_seen || junk_offered || driver_replace) begin
      desc_valid = 1'b0;
      transfer_seen = 1'b0;
      junk_offered = 1'b0;
      driver_replace = 1'b0;
    end
    if (!desc_valid && packet_queue.size() > 0) begin
      if (core_cycle + 1 - last_accept_cycle >= longint'(packet_queue[0].gap)) begin
        desc_valid = 1'b1;
        desc_data = packet_queue[0].data;
      end
    end

    // desc_ready is a register, so a low value here holds through the next edge
    if (!desc_valid && junk_enable && desc_ready === 1'b0 && bench::random_below(4) == 0) begin
      desc_valid = 1'b1;
      desc_data = {bench::random32(), bench::random32(), bench::random32(), bench::random32()};
      junk_offered = 1'b1;
    end
  end

  always @(posedge clk) begin
    packet_item_t item;
    core_cycle++;
    clk_rise_ns = $realtime;
    if (reset_done && rst_n === 1'b1 && $isunknown(desc_ready)) begin
      bench::fail("desc_ready is unknown");
    end
    if (reset_done && rst_n === 1'b0 && desc_ready !== 1'b0) begin
      bench::fail("desc_ready is high while rst_n is low");
    end
    if (reset_done && rst_n === 1'b1 && $isunknown(scan_out)) begin
      bench::fail("scan_out is unknown");
    end
    if (desc_valid && desc_ready === 1'b1 && rst_n === 1'b1) begin
      if (core_cycle - last_accept_cycle < 2) begin
        bench::fail("two packets accepted in consecutive core cycles");
      end
      if (junk_offered) begin
        bench::fail("a packet offered for one cycle while desc_ready was low was accepted");
      end else if (packet_queue.size() == 0) begin
        bench::fail("bench: a transfer with no packet queued");
      end else begin
        item = packet_queue.pop_front();
        if (item.data !== desc_data) begin
          bench::fail("bench: the driver is out of step with its queue");
        end
        bench::accept_packet(item);
      end
      last_accept_cycle = core_cycle;
      if (core_cycle >= window_start_cycle && core_cycle < window_end_cycle) begin
        window_accepts++;
      end
      transfer_seen = 1'b1;
    end
    if (host_loss_active && host_rst_n === 1'b1 && core_cycle >= host_loss_until) begin
      host_loss_active = 1'b0;
    end
  end

  // export stream host
  always @(negedge host_clk) begin
    ready_phase = (ready_phase + 1) % 4;
    case (ready_mode)
      READY_ALWAYS: export_ready = 1'b1;
      READY_THREE_IN_FOUR: export_ready = (ready_phase != 0);
      READY_STALLED: export_ready = 1'b0;
      default: export_ready = bench::random_below(2) == 1;
    endcase
  end

  always @(posedge host_clk) begin
    bit take;
    if (reset_done && host_rst_n === 1'b1 && rst_n === 1'b1) begin
      if ($isunknown(export_valid)) begin
        bench::fail("export_valid is unknown");
      end else if (export_valid === 1'b1 && $isunknown(export_data)) begin
        bench::fail("export_data is unknown while export_valid is high");
      end
    end
    if (reset_done && host_rst_n === 1'b0 && export_valid !== 1'b0) begin
      bench::fail("export_valid is high while host_rst_n is low");
    end

    // a word offered and not taken stays, unless a reset intervenes
    if (host_rst_n === 1'b1 && !host_reset_since_edge && !ignore_export_words && previous_valid &&
        !previous_taken) begin
      if (export_valid !== 1'b1) begin
        bench::fail("export_valid fell before the word was taken");
      end else if (export_data !== previous_data) begin
        bench::fail($sformatf("export_data changed before the word was taken: %032h then %032h",
                       previous_data, export_data));
      end
    end

    take = host_rst_n === 1'b1 && export_valid === 1'b1 && export_ready === 1'b1;
    if (take) begin
      words_taken++;
      if (!ignore_export_words) begin
        bench::take_word(export_data);
      end
    end
    previous_valid = host_rst_n === 1'b1 && export_valid === 1'b1;
    previous_taken = take;
    previous_data = export_data;
    host_reset_since_edge = 1'b0;
  end

  initial begin

    // nothing is known of the macros' contents at the start
    for (int level = 0; level < 8; level++) begin
      trie_next_free[level] = 0;
      trie_limit[level] = 0;
      for (int index = 0; index < 256; index++) begin
        trie_image[level][index] = '0;
        trie_known[level][index] = 1'b0;
        trie_plan[level][index] = '0;
        trie_planned[level][index] = 1'b0;
      end
    end
    #0.001;
    case (test_name)
      "full": bench::test_full();
      "quarter": bench::test_quarter();
      "idle": bench::test_idle();
      "reset_core": bench::test_reset_core();
      "reset_host": bench::test_reset_host();
      "reset_both": bench::test_reset_both();
      "drain_race": bench::test_drain_race();
      "full_table": bench::test_full_table();
      "read_stall": bench::test_read_stall();
      "overflow": bench::test_overflow();
      "trie": bench::test_trie();
      "memory": bench::test_memory();
      default: bench::fail($sformatf("unknown test %s", test_name));
    endcase
    $display("summary %s seed %0d: %0d descriptors, %0d drain, %0d overflow and %0d spill records, %0d markers, %0d read responses (%0d discarded), %0d core and %0d host resets, %0d errors",
             test_name, seed, total_descriptors, drain_records, overflow_records, spill_records,
             markers_received, responses, responses_dropped, core_resets, host_resets, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
