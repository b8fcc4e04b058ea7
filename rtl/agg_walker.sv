module agg_walker
  import tma_pkg::*;
#(
  parameter int unsigned WAYS = 4
) (
  input  logic            clk,
  input  logic            cluster_clk,
  input  logic            cluster_enable,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            phase_b,
  input  logic            drain_start,
  input  logic [WAYS-1:0] table_write,
  input  logic            table_config_write,
  input  logic [7:0]      table_write_set,
  input  logic [127:0]    way_data [WAYS],
  input  logic [23:0]     timestamp,
  output logic            drain_valid,
  input  logic            drain_ready,
  output logic [127:0]    drain_word,
  output logic [WAYS-1:0] way_read,
  output logic [WAYS-1:0] way_clear,
  output logic [WAYS-1:0] way_visit,
  output logic [WAYS-1:0] starved_way,
  output logic            walking,
  output logic            moved,
  output logic            epoch,
  output logic [7:0]      walker_set,
  output logic            clear_busy,
  output logic            drain_busy,
  output logic            status_busy,
  output logic            status_epoch,
  output logic            overrun_event,
  output logic            overrun_next,
  output logic            marker_event
);

  localparam int unsigned WAY_BITS = (WAYS > 2) ? 2 : 1;
  localparam logic [WAY_BITS-1:0] LAST_WAY = WAY_BITS'(WAYS - 1);

  // prefix AND for the carries, so the 24-bit record count settles early
  function automatic logic [23:0] increment(input logic [23:0] value);
    logic [23:0] ones;
    ones = value;
    for (int span = 1; span < 24; span = span * 2) begin
      for (int i = 23; i >= span; i--) begin
        ones[i] = ones[i] & ones[i - span];
      end
    end
    return value ^ {ones[22:0], 1'b1};
  endfunction

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_READ,
    WALK_CHECK,
    WALK_OFFER,
    WALK_CLEAR,
    WALK_NEXT,
    WALK_MARKER
  } walk_state_e;

  walk_state_e         state;
  walk_state_e         state_access;
  walk_state_e         state_word;
  logic [WAY_BITS-1:0] way;
  logic                settling;
  logic                keep_entry;
  logic                start_seen;
  logic                start_pending;
  logic                start_held;
  logic [3:0]          starve_count;
  logic [15:0]         drain_number;
  logic [23:0]         record_count;

  // drain_start is a single-cycle pulse that may come while the table's
  // cluster clock is stopped, so it is caught on the free-running clock
  always_ff @(posedge clk) begin
    start_seen <= ~reset & drain_start;
  end

  // way access in phase B
  logic [WAYS-1:0] way_select;
  logic            way_wanted;
  logic            way_blocked;
  logic            way_granted;
  logic            last_way;

  for (genvar w = 0; w < WAYS; w++) begin : select
    assign way_select[w] = way == WAY_BITS'(w);
  end

  assign last_way = way == LAST_WAY;
  assign way_wanted = phase_b & ((state_access == WALK_READ & ~settling) | (state_access == WALK_CLEAR & ~keep_entry));
  assign way_blocked = way_wanted & |(table_write & way_select);
  assign way_granted = way_wanted & ~way_blocked;

  assign way_read = {WAYS{way_granted & (state_access == WALK_READ)}} & way_select;
  assign way_clear = {WAYS{clear_busy}} | ({WAYS{way_granted & (state_access == WALK_CLEAR)}} & way_select);
  assign starved_way = {WAYS{starve_count[3]}} & way_select;

  // Every way read and clear of the walk falls in a visit, which is decoded
  // from flops alone for the ways' macro gates. A visit also covers the
  // settling cycle, a kept entry and a way blocked by T4.
  assign way_visit = {WAYS{phase_b & ((state_access == WALK_READ) | (state_access == WALK_CLEAR))}} & way_select;

  // entry read in the previous cycle
  logic [127:0] entry;
  logic         entry_old;
  logic         config_overwrite;

  always_comb begin
    entry = '0;
    for (int w = 0; w < WAYS; w++) begin
      entry = entry | ({128{way_select[w]}} & way_data[w]);
    end
  end

  assign entry_old = entry[127] & (entry[126] ^ epoch);
  assign config_overwrite = table_config_write & |(table_write & way_select) & (table_write_set == walker_set);

  // drain channel
  logic drain_take;
  logic set_move;
  logic marker_make;
  logic start_apply;
  logic running;

  assign drain_valid = (state == WALK_OFFER) | (state == WALK_MARKER);
  assign drain_take = drain_valid & drain_ready;
  assign marker_event = drain_take & (state == WALK_MARKER);
  assign set_move = phase_b & (state == WALK_NEXT);
  assign marker_make = set_move & (walker_set == 8'd255);
  assign start_apply = phase_b & (state == WALK_IDLE) & start_pending;
  assign walking = (state != WALK_IDLE) & (state != WALK_MARKER);
  assign running = start_pending | (state != WALK_IDLE);
  assign drain_busy = start_seen | running;
  assign overrun_event = start_seen & running;

  // A register read takes effect when its packet leaves the input buffer, but
  // a written start reaches the walker two edges after that. The status read
  // therefore shows a start still in drain_start or start_seen as a running
  // drain with the epoch that it will flip to, unless the start will be held
  // behind a running drain. A start in drain_start is held when another start
  // is in start_seen, or when a drain runs on past this cycle's marker.
  // overrun_next marks such a start, so that the count read can include it.
  logic start_will_hold;

  assign start_will_hold = start_seen | (running & ~(marker_event & ~start_held));
  assign status_busy = drain_busy | drain_start;
  assign status_epoch = epoch ^ ((start_pending & (state == WALK_IDLE)) | (start_seen & ~running)
                                 | (drain_start & ~start_will_hold));
  assign overrun_next = drain_start & start_will_hold;

  // walker sequence
  // The next state is formed once and loaded into the state register and two
  // copies. The copies serve the way access and the drain word's select, so
  // that neither waits on the state's full fanout.
  walk_state_e         state_next;
  logic [WAY_BITS-1:0] way_next;
  logic                settling_next;
  logic                keep_entry_next;
  logic                epoch_next;
  logic [23:0]         record_count_next;

  always_comb begin
    state_next = state;
    way_next = way;
    settling_next = settling;
    keep_entry_next = keep_entry;
    epoch_next = epoch;
    record_count_next = record_count;

    if (config_overwrite && (state == WALK_OFFER || state == WALK_CLEAR)) begin
      keep_entry_next = 1'b1;
    end
    case (state)
      WALK_IDLE: begin
        if (start_apply) begin
          state_next = WALK_READ;
          epoch_next = ~epoch;
          settling_next = 1'b1;
          record_count_next = '0;
        end
      end
      WALK_READ: begin
        if (phase_b && settling) begin
          settling_next = 1'b0;
        end
        if (way_granted) begin
          state_next = WALK_CHECK;
        end
      end
      WALK_CHECK: begin
        if (entry_old) begin
          state_next = WALK_OFFER;
        end else if (last_way) begin
          state_next = WALK_NEXT;
          way_next = '0;
        end else begin
          state_next = WALK_READ;
          way_next = way + 1'b1;
        end
      end
      WALK_OFFER: begin
        if (drain_ready) begin
          state_next = WALK_CLEAR;
          record_count_next = increment(record_count);
        end
      end
      WALK_CLEAR: begin
        if (way_granted || keep_entry) begin
          keep_entry_next = 1'b0;
          if (last_way) begin
            state_next = WALK_NEXT;
            way_next = '0;
          end else begin
            state_next = WALK_READ;
            way_next = way + 1'b1;
          end
        end
      end
      WALK_NEXT: begin
        if (marker_make) begin
          state_next = WALK_MARKER;
        end else if (set_move) begin
          state_next = WALK_READ;
          settling_next = 1'b1;
        end
      end
      default: begin
        if (drain_ready) begin
          state_next = WALK_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge cluster_clk) begin
    if (reset) begin
      state <= WALK_IDLE;
      way <= '0;
      settling <= 1'b0;
      keep_entry <= 1'b0;
      epoch <= 1'b0;
      moved <= 1'b0;
      record_count <= '0;
    end else begin
      state <= state_next;
      way <= way_next;
      settling <= settling_next;
      keep_entry <= keep_entry_next;
      epoch <= epoch_next;
      moved <= start_apply | set_move;
      record_count <= record_count_next;
    end
  end

  (* keep *) always_ff @(posedge cluster_clk) begin
    if (reset) begin
      state_access <= WALK_IDLE;
    end else begin
      state_access <= state_next;
    end
  end

  (* keep *) always_ff @(posedge cluster_clk) begin
    if (reset) begin
      state_word <= WALK_IDLE;
    end else begin
      state_word <= state_next;
    end
  end

  // set pointer, shared with the clear walk after reset
  logic [7:0] walker_set_next;

  assign walker_set_next = walker_set + {7'd0, clear_busy | set_move};

  always_ff @(posedge cluster_clk) begin
    if (reset) begin
      walker_set <= 8'd0;
      clear_busy <= 1'b1;
    end else begin
      walker_set <= walker_set_next;
      if (walker_set == 8'd255) begin
        clear_busy <= 1'b0;
      end
    end
  end

  // A start that arrives while a drain is busy is held and made into one
  // more drain when the marker is taken. Starts held together merge.
  always_ff @(posedge cluster_clk) begin
    if (reset) begin
      start_pending <= 1'b0;
      start_held <= 1'b0;
    end else begin
      if (start_seen && !running) begin
        start_pending <= 1'b1;
      end else if (start_apply) begin
        start_pending <= 1'b0;
      end else if (marker_event) begin
        start_pending <= start_held | start_seen;
      end
      if (marker_event) begin
        start_held <= 1'b0;
      end else if (overrun_event) begin
        start_held <= 1'b1;
      end
    end
  end

  // starvation count in phase B
  always_ff @(posedge cluster_clk) begin
    if (reset) begin
      starve_count <= '0;
    end else if (phase_b) begin
      if (!way_blocked) begin
        starve_count <= '0;
      end else if (!starve_count[3]) begin
        starve_count <= starve_count + 1'b1;
      end
    end
  end

  // drain number of the marker
  always_ff @(posedge cluster_clk) begin
    if (reset) begin
      drain_number <= '0;
    end else if (marker_make) begin
      drain_number <= drain_number + 1'b1;
    end
  end

  // Drain record or marker word. The gate opens in WALK_CHECK and on a marker,
  // which is made only in WALK_NEXT, so the state copy alone selects the word.
  logic word_clk;

  clock_gate u_word_gate (
    .clk        (clk),
    .enable     (cluster_enable & ((state == WALK_CHECK) | marker_make | reset)),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (state_word == WALK_NEXT) begin
      drain_word <= {RECORD_MARKER, 44'd0, ~epoch, drain_number + 1'b1, 16'd0, record_count, timestamp};
    end else begin
      drain_word <= {RECORD_DRAIN, entry[125], entry[123:0]};
    end
  end

  // the set moves on only after its last clear has been written
  always_ff @(posedge cluster_clk) begin
    if (!reset && !clear_busy && walker_set_next != walker_set) begin
      assert (state == WALK_NEXT && !keep_entry);
    end
  end

  // each leaf enable lies within the cluster enable
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!((state == WALK_CHECK) | marker_make) || cluster_enable);
    end
  end

endmodule
