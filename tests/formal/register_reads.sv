module register_reads
  import tma_pkg::*;
#(
  parameter int unsigned WAYS = 4
) (
  input logic            clk,
  input logic            register_write,
  input logic [7:0]      register_index,
  input logic [63:0]     register_write_data,
  input logic            host_down,
  input logic            descriptor_event,
  input logic            bad_packet_event,
  input logic [1:0]      unresolved_increment,
  input logic            spill_event,
  input logic            spill_drop_event,
  input logic            overflow_event,
  input logic            saturate_event,
  input logic            discard_drain_event,
  input logic            discard_spill_event,
  input logic            discard_response_event,
  input logic            discard_marker_event,
  input logic [WAYS-1:0] table_write,
  input logic            table_config_write,
  input logic [7:0]      table_write_set,
  input logic [127:0]    way_words [WAYS],
  input logic            drain_ready,
  input logic            table_active
);

  // reset for the first four cycles
  logic [2:0] reset_count = '0;
  logic       reset;

  assign reset = ~reset_count[2];

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_count <= reset_count + 3'd1;
    end
  end

  // slot phase from the pair
  logic phase_b;

  // A register write leaves ingress in a phase-B cycle, and ingress holds its
  // index and data through the cycle after.
  logic        write_previous = 1'b0;
  logic [7:0]  index_previous;
  logic [63:0] data_previous;

  always_ff @(posedge clk) begin
    write_previous <= register_write;
    index_previous <= register_index;
    data_previous <= register_write_data;
    assume (phase_b || !register_write);
    if (write_previous) begin
      assume (register_index == index_previous);
      assume (register_write_data == data_previous);
    end
  end

  // csr and walker
  logic [63:0]  register_read_data;
  logic [23:0]  timestamp;
  logic         drain_start;
  logic         drain_busy;
  logic         clear_busy;
  logic         epoch;
  logic         overrun_event;
  logic         marker_event;
  logic         drain_valid;
  logic [127:0] drain_word;

  register_pair #(
    .WAYS(WAYS)
  ) u_pair (
    .clk                   (clk),
    .reset                 (reset),
    .phase_b               (phase_b),
    .register_write        (register_write),
    .register_index        (register_index),
    .register_write_data   (register_write_data),
    .register_read_data    (register_read_data),
    .host_down             (host_down),
    .descriptor_event      (descriptor_event),
    .bad_packet_event      (bad_packet_event),
    .unresolved_increment  (unresolved_increment),
    .spill_event           (spill_event),
    .spill_drop_event      (spill_drop_event),
    .overflow_event        (overflow_event),
    .saturate_event        (saturate_event),
    .discard_drain_event   (discard_drain_event),
    .discard_spill_event   (discard_spill_event),
    .discard_response_event(discard_response_event),
    .discard_marker_event  (discard_marker_event),
    .table_active          (table_active),
    .table_write           (table_write),
    .table_config_write    (table_config_write),
    .table_write_set       (table_write_set),
    .way_data              (way_words),
    .drain_valid           (drain_valid),
    .drain_ready           (drain_ready),
    .drain_word            (drain_word),
    .timestamp             (timestamp),
    .drain_start           (drain_start),
    .drain_busy            (drain_busy),
    .clear_busy            (clear_busy),
    .epoch                 (epoch),
    .overrun_event         (overrun_event),
    .marker_event          (marker_event)
  );

  // reads and starts
  localparam logic [2:0] WALK_IDLE = 3'd0;
  localparam logic [2:0] WALK_MARKER = 3'd6;

  logic        status_reading;
  logic        busy_read;
  logic        epoch_read;
  logic        overrun_reading;
  logic [31:0] overrun_read;
  logic        start_entering;
  logic        start_seen;
  logic        start_pending;
  logic        drain_running;

  assign status_reading = ~reset & (register_index == REG_STATUS);
  assign busy_read = register_read_data[0];
  assign epoch_read = register_read_data[1];
  assign overrun_reading = ~reset & (register_index == REG_DRAIN_OVERRUN_COUNT);
  assign overrun_read = register_read_data[31:0];
  assign start_entering = u_pair.u_csr.drain_start_next;
  assign start_seen = u_pair.u_walker.start_seen;
  assign start_pending = u_pair.u_walker.start_pending;
  assign drain_running = u_pair.u_walker.state != WALK_IDLE;

  // Walker facts that no read shows, asserted so that induction need not
  // start from states that reset never reaches.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (u_pair.u_walker.state <= WALK_MARKER);
      assert (!start_pending || !drain_running);
      assert (!u_pair.u_walker.start_held || start_pending || drain_running);
    end
  end

  // The timer starts no drain while one runs or a start is on its way, nor in
  // the cycle that clears its count at a marker.
  always_ff @(posedge clk) begin
    if (!reset && u_pair.u_csr.timer_due) begin
      assert (!drain_start && !drain_busy && !u_pair.u_csr.marker_seen);
    end
  end

  // status bit 0
  always_ff @(posedge clk) begin
    if (status_reading) begin
      assert (busy_read == (drain_start | start_seen | start_pending | drain_running));
    end
  end

  // Every start in flight at a read at r has flipped the epoch by r + 4. A
  // start that enters drain_start at r + 1 can flip it by then too, and so can
  // a start that a marker taken at r + 1 or r + 2 releases. A read in a
  // marker's own cycle is left out only where a start is held behind that
  // drain, since such a start shows no flip until the marker has been taken.
  logic [3:0] epoch_armed = '0;
  logic       epoch_promised [4];
  logic       start_behind_marker;

  assign start_behind_marker = marker_event & (u_pair.u_walker.start_held | u_pair.u_walker.overrun_event);

  always_ff @(posedge clk) begin
    epoch_armed <= {epoch_armed[2], epoch_armed[1] & ~marker_event, epoch_armed[0] & ~marker_event,
                    status_reading & ~start_entering & ~start_behind_marker};
    epoch_promised[0] <= epoch_read;
    for (int i = 1; i < 4; i++) begin
      epoch_promised[i] <= epoch_promised[i - 1];
    end
    if (epoch_armed[3]) begin
      assert (epoch == epoch_promised[3]);
    end
  end

  // A start in drain_start at r has its overrun in counter 6 by r + 3, and a
  // start that enters at r + 1 reaches the counter at r + 4 at the earliest,
  // so this read needs no condition on later starts.
  logic [2:0]  overrun_armed = '0;
  logic [31:0] overrun_promised [3];

  always_ff @(posedge clk) begin
    overrun_armed <= {overrun_armed[1:0], overrun_reading};
    overrun_promised[0] <= overrun_read;
    for (int i = 1; i < 3; i++) begin
      overrun_promised[i] <= overrun_promised[i - 1];
    end
    if (overrun_armed[2]) begin
      assert (u_pair.u_csr.counter[6] == overrun_promised[2]);
    end
  end

  // At most one start enters drain_start in a cycle, so from one read to the
  // next the count stays or grows by one, and wraps as the counter does.
  always_ff @(posedge clk) begin
    if (overrun_armed[0] && overrun_reading) begin
      assert (overrun_read == overrun_promised[0] || overrun_read == overrun_promised[0] + 32'd1);
    end
  end

endmodule
