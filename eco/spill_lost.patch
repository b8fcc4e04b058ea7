--- a/model/reedling_tma_model.py
+++ b/model/reedling_tma_model.py
@@ -40,6 +40,7 @@
 BYTE_LIMIT = (1 << 40) - 1
 
 IDENTITY = 0x524D_5441_0000_0000
+METAL_REVISION = 1
 TIME_PRESCALE_RESET = 1099
 
 REG_IDENTITY = 0x00
@@ -50,6 +51,9 @@
 REG_WRITE_HIGH = 0x05
 REG_STATUS = 0x06
 
+STATUS_SPILL_LOST = 18
+CONTROL_CLEAR_LOST = 2
+
 COUNTER_INDEX = {
     "descriptor_count": 0x08,
     "unresolved_count": 0x09,
@@ -285,6 +289,7 @@
         self.allocate_next = 0
         self.queue = []
         self.held_spill = None
+        self.spill_lost = False
 
     def load_trie(self, image):
         for level in range(LEVELS):
@@ -429,6 +434,7 @@
             return Outcome(key, set_index, None, "spill")
         if self.room() < 1:
             self._bump("spill_drop_count")
+            self.spill_lost = True
             return Outcome(key, set_index, None, "drop")
         self.held_spill = record
         return Outcome(key, set_index, None, "spill")
@@ -540,7 +546,7 @@
 
     def register_value(self, index):
         if index == REG_IDENTITY:
-            return IDENTITY | self.ways
+            return IDENTITY | (METAL_REVISION << 4) | self.ways
         if index == REG_CONTROL:
             return self.root_bank
         if index == REG_DRAIN_INTERVAL:
@@ -554,7 +560,7 @@
         if index == REG_STATUS:
             walker = min(self.walker_set, SETS - 1)
             return (int(self.drain_running) | (self.epoch << 1) | (walker << 8)
-                    | (int(self.host_down) << 16))
+                    | (int(self.host_down) << 16) | (int(self.spill_lost) << STATUS_SPILL_LOST))
         if index in COUNTER_NAME:
             return self.counters[COUNTER_NAME[index]]
         return 0
@@ -564,6 +570,13 @@
             self.root_bank = data & 1
             if (data >> 1) & 1:
                 self._request_drain()
+
+            # The block loses a spill at the table's T4, eleven slots after its descriptor's
+            # slot starts, and keeps a loss that lands on the edge of the clear. The model
+            # takes packets in stream order, so it agrees with the block only for a clear
+            # whose slot starts more than eleven slots after that of the last lost spill.
+            if (data >> CONTROL_CLEAR_LOST) & 1:
+                self.spill_lost = False
         elif index == REG_DRAIN_INTERVAL:
             self.drain_interval = data & MASK24
         elif index == REG_TIME_PRESCALE:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -5,9 +5,9 @@
 import make_cases
 from reedling_tma_model import (
     BYTE_LIMIT, COUNTER_INDEX, FAMILY_IPV4, FAMILY_IPV6, IDENTITY, LAST_LEVEL,
-    MASK64, PACKET_LIMIT, QUEUE_WORDS, REG_CONTROL, REG_DRAIN_INTERVAL,
+    MASK64, METAL_REVISION, PACKET_LIMIT, QUEUE_WORDS, REG_CONTROL, REG_DRAIN_INTERVAL,
     REG_IDENTITY, REG_STATUS, REG_TIME_PRESCALE, REG_TIMESTAMP, REG_WRITE_HIGH,
-    SPACE_REGISTER, SPACE_TABLE, SPACE_TRIE, UNRESOLVED_ID,
+    SPACE_REGISTER, SPACE_TABLE, SPACE_TRIE, STATUS_SPILL_LOST, UNRESOLVED_ID,
     ReedlingTma, StreamHeld, crc8, decode_export, entry_fields, entry_word,
     expected_totals, export_totals, ipv4_field, leaf_word, merge_totals,
     node_word, read_packet, table_address, traffic_packet, trie_address,
@@ -308,7 +308,7 @@
     def test_ways_parameter(self):
         for ways in (2, 3, 4):
             model = flat_model(ways)
-            self.assertEqual(model.read_register(REG_IDENTITY), IDENTITY | ways)
+            self.assertEqual(model.read_register(REG_IDENTITY), IDENTITY | METAL_REVISION << 4 | ways)
             pairs = PAIRS_BY_SET[99]
             actions = [send(model, pair).action for pair in pairs[:ways + 1]]
             self.assertEqual(actions, ["allocate"] * ways + ["spill"])
@@ -524,6 +524,76 @@
         self.assertEqual(len(model.exported()), QUEUE_WORDS)
 
 
+class SpillLostTest(unittest.TestCase):
+
+    def full_queue(self, model, set_index):
+        pairs = PAIRS_BY_SET[set_index]
+        for pair in pairs[:4]:
+            send(model, pair)
+        model.set_host_ready(False)
+        for count in range(QUEUE_WORDS):
+            send(model, pairs[4], 1)
+            model.advance(2)
+        self.assertEqual(model.room(), 0)
+        return pairs
+
+    def lost(self, model):
+        return model.read_register(REG_STATUS) >> STATUS_SPILL_LOST & 1
+
+    def test_identity(self):
+        self.assertEqual(ReedlingTma().read_register(REG_IDENTITY), 0x524D_5441_0000_0014)
+
+    def test_set_by_one_loss(self):
+        model = flat_model()
+        self.assertEqual(self.lost(model), 0)
+        pairs = self.full_queue(model, 77)
+        self.assertEqual(send(model, pairs[5], 2).action, "drop")
+        model.set_host_ready(True)
+        self.assertEqual(model.counters["spill_drop_count"], 1)
+        self.assertEqual(self.lost(model), 1)
+
+    def test_spills_not_lost(self):
+        model = flat_model()
+        pairs = PAIRS_BY_SET[77]
+        for pair in pairs[:4]:
+            send(model, pair)
+        for length in range(1, 9):
+            self.assertEqual(send(model, pairs[5], length).action, "spill")
+        self.assertEqual(self.lost(model), 0)
+
+    def test_held_until_cleared(self):
+        model = flat_model()
+        pairs = self.full_queue(model, 77)
+        send(model, pairs[5], 2)
+        model.set_host_ready(True)
+
+        # traffic, a drain and writes that do not set control bit 2
+        for pair in pairs[:4]:
+            send(model, pair)
+        model.write_register(REG_WRITE_HIGH, 1 << 2)
+        model.write_register(REG_STATUS, MASK64)
+        model.write_register(REG_CONTROL, 0)
+        model.start_drain()
+        model.finish_drain()
+        self.assertEqual(self.lost(model), 1)
+
+        # the clearing write loads root_bank, and bit 2 reads 0
+        for bank in (1, 0):
+            model.write_register(REG_CONTROL, 1 << 2 | bank)
+            self.assertEqual(model.read_register(REG_CONTROL), bank)
+            self.assertEqual(self.lost(model), 0)
+
+    def test_core_reset(self):
+        model = flat_model()
+        pairs = self.full_queue(model, 77)
+        send(model, pairs[5], 2)
+        model.set_host_ready(True)
+        self.assertEqual(self.lost(model), 1)
+        model.reset()
+        self.assertEqual(self.lost(model), 0)
+        self.assertEqual(model.counters["spill_drop_count"], 0)
+
+
 class DrainTest(unittest.TestCase):
 
     def populate(self, model, count, generator):
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -40,6 +40,7 @@
 
   localparam int unsigned COUNTERS = 13;
   localparam logic [63:0] IDENTITY = 64'h524D_5441_0000_0000;
+  localparam logic [3:0]  METAL_REVISION = 4'd1;
   localparam logic [15:0] TIME_PRESCALE_RESET = 16'd1099;
 
   // prescaler on the ungated clock
@@ -123,11 +124,16 @@
     .gated_clk  (cluster_clk)
   );
 
-  // control and drain start
+  // control, drain start and lost spill flag
   logic timer_held;
   logic marker_seen;
+  logic spill_drop_seen;
+  logic spill_lost_clear;
+  logic spill_lost;
 
   assign marker_seen = count_event[7];
+  assign spill_drop_seen = count_event[3];
+  assign spill_lost_clear = control_load & register_write_data[2];
 
   assign drain_start_next = (control_load & register_write_data[1]) | timer_due;
 
@@ -136,6 +142,7 @@
       root_bank <= 1'b0;
       drain_start <= 1'b0;
       timer_held <= 1'b0;
+      spill_lost <= 1'b0;
     end else begin
       if (control_load) begin
         root_bank <= register_write_data[0];
@@ -146,6 +153,14 @@
       end else if (marker_seen) begin
         timer_held <= 1'b0;
       end
+
+      // A loss in the cycle of a clearing write is kept, so that no lost
+      // spill goes unreported.
+      if (spill_drop_seen) begin
+        spill_lost <= 1'b1;
+      end else if (spill_lost_clear) begin
+        spill_lost <= 1'b0;
+      end
     end
   end
 
@@ -300,7 +315,7 @@
   always_comb begin
     register_read_data = '0;
     case (register_index)
-      REG_IDENTITY: register_read_data = IDENTITY | 64'(WAYS);
+      REG_IDENTITY: register_read_data = IDENTITY | (64'(METAL_REVISION) << 4) | 64'(WAYS);
       REG_CONTROL: register_read_data[0] = root_bank;
       REG_DRAIN_INTERVAL: register_read_data[23:0] = drain_interval;
       REG_TIME_PRESCALE: register_read_data[15:0] = time_prescale;
@@ -312,6 +327,7 @@
         register_read_data[15:8] = walker_set;
         register_read_data[16] = host_down;
         register_read_data[17] = clear_busy;
+        register_read_data[18] = spill_lost;
       end
       default: begin
         for (int k = 0; k < COUNTERS; k++) begin
--- a/tb/reedling_tma_tb.sv
+++ b/tb/reedling_tma_tb.sv
@@ -130,6 +130,15 @@
   longint count_bad = 0;
   longint reads_accepted = 0;
 
+  // The lost spill flag is known unless a spill may have been lost since the last
+  // reading at rest. While it is known, spill_drop_count holds its value from that
+  // reading, and the flag is set exactly when the count moved since the last clear.
+  bit spill_lost = 1'b0;
+  bit spill_lost_known = 1'b1;
+  longint drops_at_rest = 0;
+  longint drops_at_clear = 0;
+  bit drops_at_clear_known = 1'b1;
+
   // block state as of the last queued packet
   logic pushed_root_bank = 1'b0;
   logic [63:0] pushed_write_high = '0;
@@ -697,6 +706,7 @@
       end
       if (drop_allowed_mode) begin
         key_drop_allowed[key] = 1'b1;
+        spill_lost_known = 1'b0;
       end
     endfunction
 
@@ -721,7 +731,14 @@
 
     static function automatic void accept_register_write(input logic [7:0] index, input logic [63:0] value);
       case (index)
-        REG_CONTROL: root_bank = value[0];
+        REG_CONTROL: begin
+          root_bank = value[0];
+          if (value[CONTROL_CLEAR_LOST]) begin
+            spill_lost = 1'b0;
+            drops_at_clear = drops_at_rest;
+            drops_at_clear_known = spill_lost_known;
+          end
+        end
         REG_DRAIN_INTERVAL: drain_interval = value[23:0];
         REG_TIME_PRESCALE: begin
           time_prescale = value[15:0];
@@ -775,6 +792,8 @@
         REG_TIMESTAMP: expect_entry.kind = EXPECT_TIMESTAMP;
         REG_WRITE_HIGH: expect_entry.value[63:0] = write_high;
         REG_STATUS: begin
+          expect_entry.mask[STATUS_SPILL_LOST] = spill_lost_known;
+          expect_entry.value[STATUS_SPILL_LOST] = spill_lost;
           expect_entry.mask[17:16] = 2'd0;
           expect_entry.mask[15:8] = 8'd0;
           expect_entry.mask[1:0] = 2'd0;
@@ -1113,6 +1132,11 @@
       count_descriptors = 0;
       count_unresolved = 0;
       count_bad = 0;
+      spill_lost = 1'b0;
+      spill_lost_known = 1'b1;
+      drops_at_rest = 0;
+      drops_at_clear = 0;
+      drops_at_clear_known = 1'b1;
       drain_records = 0;
       overflow_records = 0;
       spill_records = 0;
@@ -1371,6 +1395,17 @@
       end
     endfunction
 
+    // the lost spill flag as read at rest, against spill_drop_count read just before it
+    static function automatic void settle_spill_lost(input longint drops, input logic flag);
+      if (drops_at_clear_known && flag != (drops != drops_at_clear)) begin
+        fail($sformatf("status bit %0d reads %0d at rest with spill_drop_count %0d, and %0d at the last clear",
+                       STATUS_SPILL_LOST, flag, drops, drops_at_clear));
+      end
+      spill_lost = flag;
+      spill_lost_known = 1'b1;
+      drops_at_rest = drops;
+    endfunction
+
     // counters after the export side has gone quiet, with no host reset since the core reset
     static task automatic check_counters(input longint saturates, input longint overruns,
                                          input bit drops_allowed);
@@ -1400,6 +1435,7 @@
         fail($sformatf("status reads %06h at rest, expected epoch %0d and no drain, host reset or clear walk",
                        value, markers[0]));
       end
+      settle_spill_lost(drops, value[STATUS_SPILL_LOST]);
     endtask
 
     // start of every run
@@ -1935,6 +1971,238 @@
       end
     endtask
 
+    // Spills of one full set, back to back, so that consecutive ones pair into one word.
+    // With the host stalled they fill the export queue, and every spill after that is
+    // lost, until the host takes words again.
+    static function automatic void push_spills(input int count);
+      for (int i = 0; i < count; i++) begin
+        push_packet(descriptor_packet(stream_source[i % stream_source.size()],
+                                      stream_destination[i % stream_source.size()], random_length()), 0);
+      end
+    endfunction
+
+    static task automatic stall_host();
+      ready_mode = READY_STALLED;
+      wait_cycles(100);
+    endtask
+
+    // the pipeline holds no spill once this returns
+    static task automatic release_host();
+      wait_queue_empty();
+      wait_cycles(4 * SPILL_LOSS_SLOTS + 20);
+      drop_allowed_mode = 1'b0;
+      ready_mode = READY_ALWAYS;
+      wait_export_idle();
+    endtask
+
+    // spill_drop_count and the flag in consecutive slots
+    static task automatic poll_spill_lost(output longint drops, output logic flag);
+      logic [15:0] count_tag;
+      logic [15:0] status_tag;
+      logic [127:0] word;
+      longint cycle;
+      count_tag = push_read(SPACE_REGISTER, {8'd0, REG_SPILL_DROP_COUNT}, EXPECT_STORE, '0, '0);
+      status_tag = push_read(SPACE_REGISTER, {8'd0, REG_STATUS}, EXPECT_STORE, '0, '0);
+      wait_response(count_tag, word, cycle);
+      drops = longint'(word[31:0]);
+      wait_response(status_tag, word, cycle);
+      flag = word[STATUS_SPILL_LOST];
+    endtask
+
+    static task automatic read_spill_lost(output longint drops, output logic flag);
+      logic [63:0] value;
+      read_counter(REG_SPILL_DROP_COUNT, drops);
+      read_register(REG_STATUS, value);
+      flag = value[STATUS_SPILL_LOST];
+    endtask
+
+    // A clearing write loads root_bank from bit 0 like every write to control, and bit 2
+    // reads back as zero.
+    static task automatic clear_spill_lost(input logic bank);
+      logic [63:0] value;
+      write_register(REG_CONTROL, 64'(bank) | (64'd1 << CONTROL_CLEAR_LOST));
+      read_register(REG_CONTROL, value);
+      if (value != 64'(bank)) begin
+        fail($sformatf("control reads %016h after a clearing write with root_bank %0d", value, bank));
+      end
+      read_register(REG_STATUS, value);
+      if (value[STATUS_SPILL_LOST]) begin
+        fail("status bit 18 is still set after a clearing write at rest");
+      end
+    endtask
+
+    // The clearing write starts the given number of slots after a descriptor whose spill
+    // is lost, with every slot between them taken by a hit. At SPILL_LOSS_SLOTS the loss
+    // and the clear land on one edge, and the loss wins. A slot later the clear wins.
+    static task automatic clear_against_loss(input int set, input int slots, input logic bank,
+                                             ref int hit_source [$], ref int hit_destination [$]);
+      int source;
+      int destination;
+      logic [31:0] key;
+      longint drops;
+      logic flag;
+      logic [63:0] value;
+      bit expected;
+      stall_host();
+      drop_allowed_mode = 1'b1;
+      push_spills(2 * 64 + 16);
+      wait_queue_empty();
+      wait_cycles(4 * SPILL_LOSS_SLOTS);
+
+      // cleared with the queue full, so that only the descriptor below can set it
+      write_register(REG_CONTROL, 64'd1 << CONTROL_CLEAR_LOST);
+      fresh_pair(set, source, destination);
+      key = pair_key(source, destination);
+      push_packet(descriptor_packet(source, destination, random_length()), 0);
+      for (int k = 1; k < slots; k++) begin
+        push_packet(descriptor_packet(hit_source[k % hit_source.size()], hit_destination[k % hit_source.size()],
+                                      random_length()), 0);
+      end
+      write_register(REG_CONTROL, 64'(bank) | (64'd1 << CONTROL_CLEAR_LOST));
+      release_host();
+
+      expected = slots <= SPILL_LOSS_SLOTS;
+      read_register(REG_CONTROL, value);
+      if (value != 64'(bank)) begin
+        fail($sformatf("control reads %016h after a clearing write with root_bank %0d", value, bank));
+      end
+      read_spill_lost(drops, flag);
+      if (received_packets.exists(key) || drops == drops_at_rest) begin
+        fail($sformatf("bench: the spill of key %08h was not lost, spill_drop_count %0d", key, drops));
+      end
+      if (flag != expected) begin
+        fail($sformatf("status bit 18 reads %0d after a clear %0d slots behind a lost spill, expected %0d",
+                       flag, slots, expected));
+      end
+      settle_spill_lost(drops, flag);
+      if (bank) begin
+        write_register(REG_CONTROL, 64'd0);
+      end
+      note($sformatf("clear %0d slots behind a lost spill leaves status bit 18 at %0d", slots, flag));
+    endtask
+
+    static task automatic lost_spill_flag();
+      int set;
+      int source;
+      int destination;
+      int hit_source [$];
+      int hit_destination [$];
+      logic [31:0] key;
+      longint taken;
+      int capacity;
+      longint base;
+      longint drops;
+      logic flag;
+      logic [63:0] value;
+      int polls;
+      longint target;
+
+      // an empty table, then one full set and keys that spill from it
+      final_drain();
+      set = 222;
+      for (int way = 0; way < ways; way++) begin
+        fresh_pair(set, source, destination);
+        hit_source.push_back(source);
+        hit_destination.push_back(destination);
+        send_pair(source, destination, 1, 0);
+      end
+      spill_keys(set, 12);
+      wait_export_idle();
+      read_spill_lost(drops, flag);
+      settle_spill_lost(drops, flag);
+
+      // the words that the queue and the stalled host side hold
+      stall_host();
+      taken = words_taken;
+      drop_allowed_mode = 1'b1;
+      push_spills(2 * 64 + 32);
+      release_host();
+      capacity = int'(words_taken - taken);
+      read_spill_lost(drops, flag);
+      if (drops == drops_at_rest || !flag) begin
+        fail($sformatf("spill_drop_count %0d and status bit 18 %0d after %0d spills into %0d words",
+                       drops, flag, 2 * 64 + 32, capacity));
+      end
+      settle_spill_lost(drops, flag);
+      clear_spill_lost(1'b1);
+      write_register(REG_CONTROL, 64'd0);
+
+      // exactly one spill lost, with no other event near it
+      for (int i = 0; i < 2; i++) begin
+        poll_spill_lost(drops, flag);
+        if (drops != drops_at_rest || flag) begin
+          fail($sformatf("spill_drop_count %0d and status bit 18 %0d before the loss", drops, flag));
+        end
+      end
+      base = drops_at_rest;
+      stall_host();
+      drop_allowed_mode = 1'b1;
+      push_spills(2 * capacity);
+      wait_queue_empty();
+      wait_cycles(4 * SPILL_LOSS_SLOTS);
+      fresh_pair(set, source, destination);
+      key = pair_key(source, destination);
+      send_pair(source, destination, 1, 0);
+      release_host();
+      polls = 0;
+      do begin
+        poll_spill_lost(drops, flag);
+        if (drops == base && flag) begin
+          fail("status bit 18 is set in a read before spill_drop_count moved");
+        end
+        polls++;
+      end while (drops == base && polls < 4);
+      if (drops != base + 1 || received_packets.exists(key)) begin
+        fail($sformatf("spill_drop_count went from %0d to %0d after one spill was sent into a full queue",
+                       base, drops));
+      end
+      if (!flag) begin
+        fail("status bit 18 is clear in the read that first shows spill_drop_count moved");
+      end
+      read_spill_lost(drops, flag);
+      settle_spill_lost(drops, flag);
+
+      // Traffic, writes of bit 2 to other registers, and a write to control with bit 2
+      // clear all leave the flag set.
+      for (int i = 0; i < 40; i++) begin
+        if (i % 2 == 0) begin
+          send_pair(hit_source[i % ways], hit_destination[i % ways], 1, 0);
+        end else begin
+          fresh_pair(-1, source, destination);
+          send_pair(source, destination, 1, 0);
+        end
+      end
+      write_register(REG_WRITE_HIGH, {random32(), random32()} | (64'd1 << CONTROL_CLEAR_LOST));
+      write_register(REG_STATUS, '1);
+      write_register(REG_SPILL_DROP_COUNT, '1);
+      write_register(REG_IDENTITY, '1);
+      write_register(8'h07, '1);
+      write_register(REG_CONTROL, 64'd0);
+      wait_export_idle();
+      read_spill_lost(drops, flag);
+      if (!flag) begin
+        fail("status bit 18 was cleared by traffic or by a write that does not set control bit 2");
+      end
+      clear_spill_lost(1'b0);
+
+      // clears a slot after, a slot before and on the edge of a loss
+      clear_against_loss(set, SPILL_LOSS_SLOTS + 1, 1'b0, hit_source, hit_destination);
+      clear_against_loss(set, SPILL_LOSS_SLOTS - 1, 1'b1, hit_source, hit_destination);
+      clear_against_loss(set, SPILL_LOSS_SLOTS, 1'b0, hit_source, hit_destination);
+
+      // the flag holds through a drain
+      target = markers + 1;
+      push_start_drain();
+      wait_markers(target, 100000, "drain with the lost spill flag set");
+      wait_drain_idle();
+      wait_export_idle();
+      read_spill_lost(drops, flag);
+      if (!flag) begin
+        fail("status bit 18 was cleared by a drain");
+      end
+      note($sformatf("lost spill flag: the stalled host side holds %0d words", capacity));
+    endtask
+
     static task automatic test_read_stall();
       logic [31:0] preset_key [$];
       int preset_set [$];
@@ -2042,6 +2310,7 @@
         push_random_read();
       end
       wait_export_idle();
+      lost_spill_flag();
       final_drain();
       check_counters(0, 0, 1'b1);
     endtask
@@ -2643,10 +2912,32 @@
       ready_mode = READY_ALWAYS;
     endtask
 
+    // spills lost before a core reset, which clears the flag and the count
+    static task automatic lose_spills();
+      longint drops;
+      logic flag;
+      fill_set(240);
+      spill_keys(240, 8);
+      wait_export_idle();
+      stall_host();
+      drop_allowed_mode = 1'b1;
+      push_spills(2 * 64 + 32);
+      release_host();
+      read_spill_lost(drops, flag);
+      if (drops == 0 || !flag) begin
+        fail($sformatf("spill_drop_count %0d and status bit 18 %0d after spills into a full queue", drops,
+                       flag));
+      end
+      settle_spill_lost(drops, flag);
+    endtask
+
     static task automatic test_reset_core();
       logic [127:0] word;
+      longint drops;
+      logic flag;
       start_up(99);
       make_pool(500, 1'b1);
+      lose_spills();
       for (int round = 0; round < 5; round++) begin
         write_register(REG_DRAIN_INTERVAL, 64'd2);
         push_start_drain();
@@ -2665,6 +2956,10 @@
         while (desc_ready !== 1'b1) begin
           @(posedge clk);
         end
+        read_spill_lost(drops, flag);
+        if (drops != 0 || flag) begin
+          fail($sformatf("spill_drop_count %0d and status bit 18 %0d after a core reset", drops, flag));
+        end
         wait_cycles(200);
         stream_stop();
         for (int i = 0; i < 16; i++) begin
@@ -2896,7 +3191,7 @@
           check_counter(8'(index), 0, $sformatf("counter %02h after reset", index));
         end
         read_register(REG_STATUS, status);
-        if (status[0] || status[1] || status[16] || status[17]) begin
+        if (status[0] || status[1] || status[16] || status[17] || status[STATUS_SPILL_LOST]) begin
           fail($sformatf("status reads %06h after reset", status));
         end
         void'(push_read(SPACE_REGISTER, {8'd0, REG_CONTROL}, EXPECT_AUTO, '0, '0));
--- a/tb/tma_bench_pkg.sv
+++ b/tb/tma_bench_pkg.sv
@@ -45,13 +45,26 @@
   localparam logic [7:0] REG_DISCARD_MARKER_COUNT = 8'h13;
   localparam logic [7:0] REG_BAD_PACKET_COUNT = 8'h14;
 
+  // identity, with metal revision 1 in bits 7:4 and WAYS to be added in bits 3:0
+  localparam logic [63:0] IDENTITY_VALUE = 64'h524D_5441_0000_0010;
+
   // limits and reset values
-  localparam logic [63:0] IDENTITY_VALUE = 64'h524D_5441_0000_0000;
   localparam logic [15:0] UNRESOLVED_ID = 16'hFFFF;
   localparam longint PACKET_COUNT_MAX = 64'h0FFF_FFFF;
   localparam longint BYTE_COUNT_MAX = 64'hFF_FFFF_FFFF;
   localparam int PRESCALE_RESET = 1099;
   localparam int CLEAR_TO_READY_CYCLES = 280;
+
+  // lost spill flag
+  localparam int STATUS_SPILL_LOST = 18;
+  localparam int CONTROL_CLEAR_LOST = 2;
+
+  // A descriptor that starts in a phase-B cycle enters trie level 0 in the next cycle,
+  // spends two cycles in each of the eight levels, is paired and hashed in two more, and
+  // meets the table at T1 19 cycles after its start. A spill that finds no room is lost
+  // at T4, 22 cycles after the start, which is when a register write eleven slots behind
+  // it starts, so that both land in csr on the same edge.
+  localparam int SPILL_LOSS_SLOTS = 11;
   localparam real RESET_MIN_NS = 10.0;
 
   // The reset synchronizer releases on the second edge after rst_n rises, the
