module export_arbiter
  import tma_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  response_t    response_in,
  input  record_t      record_in,
  input  logic         drain_valid,
  output logic         drain_ready,
  input  logic [127:0] drain_word,

  input  logic         read_reserve,
  output logic         read_credit,
  output logic         record_room,

  output logic         queue_write,
  output logic [127:0] queue_write_data,
  input  logic [6:0]   queue_free,
  input  logic         host_down,

  output logic         spill_drop_event,
  output logic         discard_drain_event,
  output logic         discard_spill_event,
  output logic         discard_response_event,
  output logic         discard_marker_event
);

  localparam logic [6:0] RESERVE_ROOM = 7'd4;
  localparam logic [6:0] DRAIN_ROOM = 7'd20;

  logic         response_pending;
  logic         response_discard;
  logic [127:0] response_data;
  logic         record_valid;
  logic         record_open;
  logic         record_age;
  logic [127:0] record_word;
  logic         drain_held;
  logic [127:0] drain_held_word;
  logic         write_delayed;
  logic [6:0]   reserved;
  logic         reserve_room;
  logic         drain_room;
  logic         active;

  // room: free words less the words promised to responses, the words held
  // here and the two written words that queue_free does not show yet
  logic [7:0] headroom;
  logic [2:0] held_words;
  logic [7:0] available;
  logic       spill_room;

  assign headroom = {1'b0, queue_free} - {1'b0, reserved};
  assign held_words = 3'(record_valid) + 3'(drain_held) + 3'(queue_write) + 3'(write_delayed);
  assign available = headroom - {5'd0, held_words};
  assign spill_room = ~available[7] & (available[6:0] > (read_reserve ? 7'd2 : 7'd0));

  // response words
  logic         response_busy;
  logic         response_dropped;
  logic [127:0] response_word;

  assign response_busy = response_in.valid | response_pending;
  assign response_dropped = host_down | (~response_in.valid & response_discard);
  assign response_word = response_in.valid ? response_in.header : response_data;

  // spill pairing and overflow records
  logic         new_spill;
  logic         new_overflow;
  logic         holding_open;
  logic         holding_ready;
  logic         pairing;
  logic         release_alone;
  logic         direct_overflow;
  logic         record_offer;
  logic         record_sent;
  logic         record_offer_overflow;
  logic         record_valid_next;
  logic         record_load;
  logic         spill_drop;
  logic [127:0] record_offer_word;

  assign new_spill = record_in.valid & ~record_in.overflow;
  assign new_overflow = record_in.valid & record_in.overflow;
  assign holding_open = record_valid & record_open;
  assign holding_ready = record_valid & ~record_open;
  assign pairing = holding_open & new_spill & ~host_down;
  assign release_alone = holding_open & ~pairing & (record_age | host_down | new_overflow);
  assign direct_overflow = ~record_valid & new_overflow;
  assign record_offer = holding_ready | pairing | release_alone | direct_overflow;
  assign record_sent = record_offer & ~response_busy;
  assign record_offer_overflow = holding_ready | direct_overflow;
  assign record_load = record_in.valid & ~(record_valid & response_busy);

  always_comb begin
    if (pairing) begin
      record_offer_word = {record_word[127:64], record_in.word[63:0]};
    end else if (record_valid) begin
      record_offer_word = record_word;
    end else begin
      record_offer_word = record_in.word;
    end
  end

  // A record that arrives while the held one waits behind a response has no
  // place. The table's timing rules this out (see the assertions below), and
  // such a spill would still be counted as dropped.
  always_comb begin
    record_valid_next = record_valid & ~record_sent;
    spill_drop = 1'b0;
    if (direct_overflow) begin
      record_valid_next = ~record_sent;
    end else if (record_in.valid & ~pairing) begin
      if (record_valid & ~record_sent) begin
        spill_drop = new_spill;
      end else if (new_overflow | spill_room | host_down) begin
        record_valid_next = 1'b1;
      end else begin
        spill_drop = 1'b1;
      end
    end
  end

  // drain records and markers
  logic         drain_take;
  logic         drain_offer;
  logic         drain_sent;
  logic         drain_held_next;
  logic         drain_is_marker;
  logic [127:0] drain_offer_word;

  assign drain_ready = drain_room;
  assign drain_take = drain_valid & drain_room;
  assign drain_offer = drain_held | drain_take;
  assign drain_sent = drain_offer & ~response_busy & ~record_offer;
  assign drain_held_next = drain_offer & ~drain_sent;
  assign drain_offer_word = drain_held ? drain_held_word : drain_word;
  assign drain_is_marker = drain_offer_word[127:125] == RECORD_MARKER;

  // write port: response, then record, then drain
  logic         write_next;
  logic [127:0] port_word;

  assign write_next = (response_busy | record_offer | drain_offer) & ~host_down & ~(response_busy & response_dropped);

  always_comb begin
    if (response_busy) begin
      port_word = response_word;
    end else if (record_offer) begin
      port_word = record_offer_word;
    end else begin
      port_word = drain_offer_word;
    end
  end

  // discards while the host side is down, one word a cycle through the port
  assign discard_response_event = response_in.valid & host_down;
  assign discard_spill_event = host_down & record_sent & ~record_offer_overflow;
  assign discard_drain_event = host_down & ((record_sent & record_offer_overflow) | (drain_sent & ~drain_is_marker));
  assign discard_marker_event = host_down & drain_sent & drain_is_marker;
  assign spill_drop_event = spill_drop;

  // room outlook for the next cycle, less every word claimed now
  logic [2:0] claimed;
  logic [7:0] outlook;

  assign claimed = {read_reserve, 1'b0} + 3'(record_in.valid) + 3'(drain_take);
  assign outlook = available - {5'd0, claimed};

  // cluster gate
  logic cluster_enable;
  logic cluster_clk;

  assign cluster_enable = reset | response_in.valid | record_in.valid | drain_valid | read_reserve
                        | response_pending | record_valid | drain_held | queue_write | host_down
                        | (queue_free != 7'd64) | active;

  // The leaf gates below take clk. Each term of their enables is a term of
  // this one in the same cycle, so they pass the same edges as gates on
  // cluster_clk, with no AND on this slow enable.
  clock_gate u_cluster_gate (
    .clk        (clk),
    .enable     (cluster_enable),
    .test_enable(scan_en),
    .gated_clk  (cluster_clk)
  );

  // control
  always_ff @(posedge cluster_clk) begin
    if (reset) begin
      active <= 1'b0;
      response_pending <= 1'b0;
      response_discard <= 1'b0;
      record_valid <= 1'b0;
      record_open <= 1'b0;
      record_age <= 1'b0;
      drain_held <= 1'b0;
      queue_write <= 1'b0;
      write_delayed <= 1'b0;
      reserved <= 7'd0;
      reserve_room <= 1'b0;
      drain_room <= 1'b0;
    end else begin
      active <= cluster_enable;
      response_pending <= response_in.valid;
      if (response_in.valid) begin
        response_discard <= host_down;
      end
      record_valid <= record_valid_next;
      if (record_load) begin
        record_open <= new_spill;
        record_age <= 1'b0;
      end else if (holding_open) begin
        record_age <= 1'b1;
      end
      drain_held <= drain_held_next;
      queue_write <= write_next;
      write_delayed <= queue_write;
      reserved <= reserved + {5'd0, read_reserve, 1'b0} - 7'(response_busy);
      reserve_room <= ~outlook[7] & (outlook[6:0] >= RESERVE_ROOM);
      drain_room <= (host_down | (~outlook[7] & (outlook[6:0] >= DRAIN_ROOM))) & ~drain_held_next & ~drain_take;
    end
  end

  // the table sends records only at T4 and responses only at T5
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(response_in.valid & response_pending));
      assert (!(record_in.valid & record_valid & response_busy));
    end
  end

  assign read_credit = reserve_room;
  assign record_room = reserve_room;

  // data registers, each behind its own gate
  logic response_clk;
  logic record_clk;
  logic drain_clk;
  logic write_clk;

  clock_gate u_response_gate (
    .clk        (clk),
    .enable     (reset | response_in.valid),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  clock_gate u_record_gate (
    .clk        (clk),
    .enable     (reset | record_load),
    .test_enable(scan_en),
    .gated_clk  (record_clk)
  );

  clock_gate u_drain_gate (
    .clk        (clk),
    .enable     (reset | drain_take),
    .test_enable(scan_en),
    .gated_clk  (drain_clk)
  );

  clock_gate u_write_gate (
    .clk        (clk),
    .enable     (reset | response_busy | record_valid | record_in.valid | drain_held | drain_take),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= response_in.data;
  end

  // a spill waits in bits 127:64 with an empty second half
  always_ff @(posedge record_clk) begin
    if (record_load) begin
      if (new_overflow) begin
        record_word <= record_in.word;
      end else begin
        record_word <= {record_in.word[63:0], 64'd0};
      end
    end
  end

  always_ff @(posedge drain_clk) begin
    if (drain_take) begin
      drain_held_word <= drain_word;
    end
  end

  always_ff @(posedge write_clk) begin
    queue_write_data <= port_word;
  end

  // each leaf enable lies within the cluster enable
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!response_in.valid || cluster_enable);
      assert (!record_load || cluster_enable);
      assert (!drain_take || cluster_enable);
      assert (!(response_busy | record_valid | record_in.valid | drain_held | drain_take) || cluster_enable);
    end
  end

endmodule
