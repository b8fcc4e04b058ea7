module register_pair
  import tma_pkg::*;
#(
  parameter int unsigned WAYS = 4
) (
  input  logic            clk,
  input  logic            reset,
  output logic            phase_b,

  input  logic            register_write,
  input  logic [7:0]      register_index,
  input  logic [63:0]     register_write_data,
  output logic [63:0]     register_read_data,

  input  logic            host_down,
  input  logic            descriptor_event,
  input  logic            bad_packet_event,
  input  logic [1:0]      unresolved_increment,
  input  logic            spill_event,
  input  logic            spill_drop_event,
  input  logic            overflow_event,
  input  logic            saturate_event,
  input  logic            discard_drain_event,
  input  logic            discard_spill_event,
  input  logic            discard_response_event,
  input  logic            discard_marker_event,

  input  logic            table_active,
  input  logic [WAYS-1:0] table_write,
  input  logic            table_config_write,
  input  logic [7:0]      table_write_set,
  input  logic [127:0]    way_data [WAYS],
  output logic            drain_valid,
  input  logic            drain_ready,
  output logic [127:0]    drain_word,

  output logic [23:0]     timestamp,
  output logic            drain_start,
  output logic            drain_busy,
  output logic            clear_busy,
  output logic            epoch,
  output logic            overrun_event,
  output logic            marker_event
);

  // phase flop, as in desc_ingress
  always_ff @(posedge clk) begin
    if (reset) begin
      phase_b <= 1'b0;
    end else begin
      phase_b <= ~phase_b;
    end
  end

  // registers
  logic        root_bank;
  logic [63:0] write_high;
  logic        status_busy;
  logic        status_epoch;
  logic        overrun_next;
  logic [7:0]  walker_set;

  csr #(
    .WAYS(WAYS)
  ) u_csr (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (1'b0),
    .register_write        (register_write),
    .register_index        (register_index),
    .register_write_data   (register_write_data),
    .register_read_data    (register_read_data),
    .root_bank             (root_bank),
    .write_high            (write_high),
    .timestamp             (timestamp),
    .drain_start           (drain_start),
    .drain_busy            (drain_busy),
    .status_busy           (status_busy),
    .status_epoch          (status_epoch),
    .walker_set            (walker_set),
    .host_down             (host_down),
    .clear_busy            (clear_busy),
    .descriptor_event      (descriptor_event),
    .bad_packet_event      (bad_packet_event),
    .unresolved_increment  (unresolved_increment),
    .spill_event           (spill_event),
    .spill_drop_event      (spill_drop_event),
    .overflow_event        (overflow_event),
    .saturate_event        (saturate_event),
    .overrun_event         (overrun_event),
    .overrun_next          (overrun_next),
    .marker_event          (marker_event),
    .discard_drain_event   (discard_drain_event),
    .discard_spill_event   (discard_spill_event),
    .discard_response_event(discard_response_event),
    .discard_marker_event  (discard_marker_event)
  );

  // The walker's cluster gate is made as agg_table makes it. The table's own
  // terms (upstream_busy, request_in.valid, t2_valid, t3_valid, t4_response)
  // only ever open the gate, so table_active stands for them.
  logic gate_enable;
  logic cluster_clk;

  always_ff @(posedge clk) begin
    gate_enable <= reset | table_active | drain_start | clear_busy | drain_busy;
  end

  clock_gate u_cluster_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(1'b0),
    .gated_clk  (cluster_clk)
  );

  // walker
  logic [WAYS-1:0] way_read;
  logic [WAYS-1:0] way_clear;
  logic [WAYS-1:0] way_visit;
  logic [WAYS-1:0] starved_way;
  logic            walking;
  logic            moved;

  agg_walker #(
    .WAYS(WAYS)
  ) u_walker (
    .clk               (clk),
    .cluster_clk       (cluster_clk),
    .cluster_enable    (gate_enable),
    .reset             (reset),
    .scan_en           (1'b0),
    .phase_b           (phase_b),
    .drain_start       (drain_start),
    .table_write       (table_write),
    .table_config_write(table_config_write),
    .table_write_set   (table_write_set),
    .way_data          (way_data),
    .timestamp         (timestamp),
    .drain_valid       (drain_valid),
    .drain_ready       (drain_ready),
    .drain_word        (drain_word),
    .way_read          (way_read),
    .way_clear         (way_clear),
    .way_visit         (way_visit),
    .starved_way       (starved_way),
    .walking           (walking),
    .moved             (moved),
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

endmodule
