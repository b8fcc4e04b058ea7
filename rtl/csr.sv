module csr
  import tma_pkg::*;
#(
  parameter int unsigned WAYS = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        register_write,
  input  logic [7:0]  register_index,
  input  logic [63:0] register_write_data,
  output logic [63:0] register_read_data,

  output logic        root_bank,
  output logic [63:0] write_high,
  output logic [23:0] timestamp,
  output logic        drain_start,

  input  logic        drain_busy,
  input  logic        status_busy,
  input  logic        status_epoch,
  input  logic [7:0]  walker_set,
  input  logic        host_down,
  input  logic        clear_busy,

  input  logic        descriptor_event,
  input  logic        bad_packet_event,
  input  logic [1:0]  unresolved_increment,
  input  logic        spill_event,
  input  logic        spill_drop_event,
  input  logic        overflow_event,
  input  logic        saturate_event,
  input  logic        overrun_event,
  input  logic        overrun_next,
  input  logic        marker_event,
  input  logic        discard_drain_event,
  input  logic        discard_spill_event,
  input  logic        discard_response_event,
  input  logic        discard_marker_event
);

  localparam int unsigned COUNTERS = 13;
  localparam logic [63:0] IDENTITY = 64'h524D_5441_0000_0000;
  localparam logic [3:0]  REGISTER_REVISION = 4'd1;
  localparam logic [15:0] TIME_PRESCALE_RESET = 16'd1099;

  // prescaler on the ungated clock
  logic [15:0] time_prescale;
  logic [15:0] prescale_count;
  logic        prescale_wrap;
  logic        tick;

  assign prescale_wrap = prescale_count >= time_prescale;

  always_ff @(posedge clk) begin
    if (reset) begin
      prescale_count <= '0;
      tick <= 1'b0;
    end else begin
      prescale_count <= prescale_wrap ? '0 : prescale_count + 16'd1;
      tick <= prescale_wrap;
    end
  end

  // Events and register writes are captured for one cycle and applied at
  // the next edge, so every gate enable below comes from a flop. Ingress holds
  // register_index and register_write_data through that second cycle.
  logic [COUNTERS-1:0] count_event;
  logic [1:0]          unresolved_q;
  logic                control_load;
  logic                drain_interval_load;
  logic                time_prescale_load;
  logic                write_high_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_event <= '0;
      unresolved_q <= '0;
      control_load <= 1'b0;
      drain_interval_load <= 1'b0;
      time_prescale_load <= 1'b0;
      write_high_load <= 1'b0;
    end else begin
      count_event[0] <= descriptor_event;
      count_event[1] <= |unresolved_increment;
      count_event[2] <= spill_event;
      count_event[3] <= spill_drop_event;
      count_event[4] <= overflow_event;
      count_event[5] <= saturate_event;
      count_event[6] <= overrun_event;
      count_event[7] <= marker_event;
      count_event[8] <= discard_drain_event;
      count_event[9] <= discard_spill_event;
      count_event[10] <= discard_response_event;
      count_event[11] <= discard_marker_event;
      count_event[12] <= bad_packet_event;
      unresolved_q <= unresolved_increment;
      control_load <= register_write & (register_index == REG_CONTROL);
      drain_interval_load <= register_write & (register_index == REG_DRAIN_INTERVAL);
      time_prescale_load <= register_write & (register_index == REG_TIME_PRESCALE);
      write_high_load <= register_write & (register_index == REG_WRITE_HIGH);
    end
  end

  // cluster gate
  logic        cluster_enable;
  logic        cluster_clk;
  logic        drain_start_next;
  logic        timer_due;

  always_ff @(posedge clk) begin
    cluster_enable <= reset | register_write | descriptor_event | bad_packet_event
                    | (|unresolved_increment) | spill_event | spill_drop_event
                    | overflow_event | saturate_event | overrun_event | marker_event
                    | discard_drain_event | discard_spill_event | discard_response_event
                    | discard_marker_event | prescale_wrap | drain_start_next;
  end

  // The leaf gates below take clk and AND this enable into their own, which
  // passes the same edges as a gate on cluster_clk with one gate stage fewer.
  clock_gate u_cluster_gate (
    .clk        (clk),
    .enable     (cluster_enable),
    .test_enable(scan_en),
    .gated_clk  (cluster_clk)
  );

  // control, drain start and lost spill flag
  logic timer_held;
  logic marker_seen;
  logic spill_drop_seen;
  logic spill_lost_clear;
  logic spill_lost;

  assign marker_seen = count_event[7];
  assign spill_drop_seen = count_event[3];
  assign spill_lost_clear = control_load & register_write_data[2];

  assign drain_start_next = (control_load & register_write_data[1]) | timer_due;

  always_ff @(posedge cluster_clk) begin
    if (reset) begin
      root_bank <= 1'b0;
      drain_start <= 1'b0;
      timer_held <= 1'b0;
      spill_lost <= 1'b0;
    end else begin
      if (control_load) begin
        root_bank <= register_write_data[0];
      end
      drain_start <= drain_start_next;
      if (timer_due) begin
        timer_held <= 1'b1;
      end else if (marker_seen) begin
        timer_held <= 1'b0;
      end

      // A loss in the cycle of a clearing write is kept, so that no lost
      // spill goes unreported.
      if (spill_drop_seen) begin
        spill_lost <= 1'b1;
      end else if (spill_lost_clear) begin
        spill_lost <= 1'b0;
      end
    end
  end

  // settings
  logic [23:0] drain_interval;
  logic        drain_interval_clk;
  logic        time_prescale_clk;
  logic        write_high_clk;

  clock_gate u_drain_interval_gate (
    .clk        (clk),
    .enable     (cluster_enable & (reset | drain_interval_load)),
    .test_enable(scan_en),
    .gated_clk  (drain_interval_clk)
  );

  always_ff @(posedge drain_interval_clk) begin
    if (reset) begin
      drain_interval <= '0;
    end else if (drain_interval_load) begin
      drain_interval <= register_write_data[23:0];
    end
  end

  clock_gate u_time_prescale_gate (
    .clk        (clk),
    .enable     (cluster_enable & (reset | time_prescale_load)),
    .test_enable(scan_en),
    .gated_clk  (time_prescale_clk)
  );

  always_ff @(posedge time_prescale_clk) begin
    if (reset) begin
      time_prescale <= TIME_PRESCALE_RESET;
    end else if (time_prescale_load) begin
      time_prescale <= register_write_data[15:0];
    end
  end

  clock_gate u_write_high_gate (
    .clk        (clk),
    .enable     (cluster_enable & (reset | write_high_load)),
    .test_enable(scan_en),
    .gated_clk  (write_high_clk)
  );

  always_ff @(posedge write_high_clk) begin
    if (reset) begin
      write_high <= '0;
    end else if (write_high_load) begin
      write_high <= register_write_data;
    end
  end

  // timestamp
  logic timestamp_clk;

  clock_gate u_timestamp_gate (
    .clk        (clk),
    .enable     (cluster_enable & (reset | tick)),
    .test_enable(scan_en),
    .gated_clk  (timestamp_clk)
  );

  always_ff @(posedge timestamp_clk) begin
    if (reset) begin
      timestamp <= '0;
    end else begin
      timestamp <= timestamp + 24'(tick);
    end
  end

  // The interval timer counts ticks since the last marker while no drain
  // runs. After it fires it holds until the marker, because drain_busy rises
  // a few cycles later and ticks can be one cycle apart. A start still in
  // drain_start also stops it, and so does the cycle that clears the count
  // at a marker, so that the timer never starts a drain behind a written start
  // or from the count of before the drain.
  logic [23:0] interval_count;
  logic [24:0] interval_next;
  logic        timer_counting;
  logic        interval_clk;

  assign timer_counting = tick & ~drain_busy & ~drain_start & ~marker_seen & ~timer_held;
  assign interval_next = {1'b0, interval_count} + 25'd1;
  assign timer_due = timer_counting & (drain_interval != '0) & (interval_next >= {1'b0, drain_interval});

  clock_gate u_interval_gate (
    .clk        (clk),
    .enable     (cluster_enable & (reset | tick | marker_seen)),
    .test_enable(scan_en),
    .gated_clk  (interval_clk)
  );

  always_ff @(posedge interval_clk) begin
    if (reset | marker_seen) begin
      interval_count <= '0;
    end else if (timer_counting) begin
      interval_count <= interval_next[23:0];
    end
  end

  // each leaf enable lies within the cluster enable
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!drain_interval_load || cluster_enable);
      assert (!time_prescale_load || cluster_enable);
      assert (!write_high_load || cluster_enable);
      assert (!tick || cluster_enable);
      assert (!marker_seen || cluster_enable);
    end
  end

  // counters, 0x08 to 0x14 in index order
  logic [31:0] counter [COUNTERS];

  for (genvar k = 0; k < COUNTERS; k++) begin : u_counter
    logic [1:0]  increment;
    logic        counter_clk;
    logic [31:0] count;

    if (k == 1) begin : g_unresolved
      assign increment = unresolved_q;
    end else begin : g_single
      // The gate opens only on an event or reset, so the count adds a constant one and the
      // event register stays off the carry chain.
      assign increment = 2'd1;
    end

    clock_gate u_gate (
      .clk        (clk),
      .enable     (cluster_enable & (reset | count_event[k])),
      .test_enable(scan_en),
      .gated_clk  (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (reset) begin
        count <= '0;
      end else begin
        count <= count + 32'(increment);
      end
    end

    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (!count_event[k] || cluster_enable);
      end
    end

    assign counter[k] = count;
  end

  // An overrun reaches its counter up to three edges after the start that
  // caused it, so the read adds the overruns still on their way.
  logic [1:0]  overrun_coming;
  logic [31:0] overrun_count_read;

  assign overrun_coming = 2'(count_event[6]) + 2'(overrun_event) + 2'(overrun_next);
  assign overrun_count_read = counter[6] + 32'(overrun_coming);

  // register read
  always_comb begin
    register_read_data = '0;
    case (register_index)
      REG_IDENTITY: register_read_data = IDENTITY | (64'(REGISTER_REVISION) << 4) | 64'(WAYS);
      REG_CONTROL: register_read_data[0] = root_bank;
      REG_DRAIN_INTERVAL: register_read_data[23:0] = drain_interval;
      REG_TIME_PRESCALE: register_read_data[15:0] = time_prescale;
      REG_TIMESTAMP: register_read_data[23:0] = timestamp;
      REG_WRITE_HIGH: register_read_data = write_high;
      REG_STATUS: begin
        register_read_data[0] = status_busy;
        register_read_data[1] = status_epoch;
        register_read_data[15:8] = walker_set;
        register_read_data[16] = host_down;
        register_read_data[17] = clear_busy;
        register_read_data[18] = spill_lost;
      end
      default: begin
        for (int k = 0; k < COUNTERS; k++) begin
          if (register_index == REG_DESCRIPTOR_COUNT + 8'(k)) begin
            register_read_data[31:0] = (k == 6) ? overrun_count_read : counter[k];
          end
        end
      end
    endcase
  end

endmodule
