module reedling_tma
  import tma_pkg::*;
#(
  parameter int unsigned WAYS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         host_clk,
  input  logic         host_rst_n,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  output logic         export_valid,
  input  logic         export_ready,
  output logic [127:0] export_data,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // reset synchronizers
  logic core_reset_n;
  logic host_reset_n;
  logic core_reset;
  logic host_reset;

  reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_in_n (rst_n),
    .scan_en    (scan_en),
    .reset_out_n(core_reset_n)
  );

  reset_sync u_host_reset_sync (
    .clk        (host_clk),
    .reset_in_n (host_rst_n),
    .scan_en    (scan_en),
    .reset_out_n(host_reset_n)
  );

  assign core_reset = ~core_reset_n;
  assign host_reset = ~host_reset_n;

  // chains are stitched by the flow
  assign scan_out = '0;

  // ingress
  logic         phase_b;
  logic         issue_next;
  token_t       trie_token [LEVELS+1];
  logic [7:0]   trie_sram_address [LEVELS+1];
  logic         trie_sram_enable [LEVELS+1];
  logic         trie_sram_clock_enable [LEVELS+1];
  logic         trie_sram_write [LEVELS+1];
  logic [127:0] trie_sram_write_data [LEVELS+1];
  logic [LEVELS-1:0] level_busy;

  logic         register_write;
  logic [7:0]   register_index;
  logic [63:0]  register_write_data;
  logic [63:0]  register_read_data;
  logic         root_bank;
  logic [63:0]  write_high;
  logic         read_credit;
  logic         read_reserve;
  logic         clear_busy;
  logic         descriptor_event;
  logic         bad_packet_event;

  desc_ingress #(
    .WAYS(WAYS)
  ) u_desc_ingress (
    .clk                (clk),
    .reset              (core_reset),
    .reset_n_async      (core_reset_n),
    .scan_en            (scan_en),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready),
    .desc_data          (desc_data),
    .phase_b            (phase_b),
    .issue_next         (issue_next),
    .token_out          (trie_token[0]),
    .sram_address       (trie_sram_address[0]),
    .sram_enable        (trie_sram_enable[0]),
    .sram_write         (trie_sram_write[0]),
    .sram_write_data    (trie_sram_write_data[0]),
    .register_write     (register_write),
    .register_index     (register_index),
    .register_write_data(register_write_data),
    .register_read_data (register_read_data),
    .root_bank          (root_bank),
    .write_high         (write_high),
    .read_credit        (read_credit),
    .read_reserve       (read_reserve),
    .clear_busy         (clear_busy),
    .descriptor_event   (descriptor_event),
    .bad_packet_event   (bad_packet_event)
  );

  // the level-0 enable is a flop in ingress, early enough for its macro gate
  assign trie_sram_clock_enable[0] = trie_sram_enable[0];

  // Trie clusters, levels 0 to 3 and 4 to 7, one gate each. The levels' leaf
  // gates take clk and AND the cluster's enable into their own.
  logic [1:0] trie_gate_enable;
  logic [1:0] trie_clk;

  always_ff @(posedge clk) begin
    trie_gate_enable[0] <= core_reset | issue_next | (|level_busy[3:0]);
    trie_gate_enable[1] <= core_reset | (|level_busy[7:3]);
  end

  for (genvar cluster = 0; cluster < 2; cluster++) begin : u_trie_gate
    clock_gate u_gate (
      .clk        (clk),
      .enable     (trie_gate_enable[cluster]),
      .test_enable(scan_en),
      .gated_clk  (trie_clk[cluster])
    );
  end

  // trie levels
  for (genvar level = 0; level < LEVELS; level++) begin : u_trie_level
    trie_level #(
      .LEVEL(level)
    ) u_level (
      .clk                 (clk),
      .cluster_clk         (trie_clk[level / 4]),
      .cluster_enable      (trie_gate_enable[level / 4]),
      .reset               (core_reset),
      .scan_en             (scan_en),
      .token_in            (trie_token[level]),
      .sram_address        (trie_sram_address[level]),
      .sram_enable         (trie_sram_enable[level]),
      .sram_clock_enable   (trie_sram_clock_enable[level]),
      .sram_write          (trie_sram_write[level]),
      .sram_write_data     (trie_sram_write_data[level]),
      .token_out           (trie_token[level+1]),
      .next_sram_address   (trie_sram_address[level+1]),
      .next_sram_enable    (trie_sram_enable[level+1]),
      .next_sram_clock_enable(trie_sram_clock_enable[level+1]),
      .next_sram_write     (trie_sram_write[level+1]),
      .next_sram_write_data(trie_sram_write_data[level+1]),
      .busy                (level_busy[level])
    );
  end

  // hash
  request_t   table_request;
  logic [1:0] unresolved_increment;
  logic       hash_busy;

  agg_hash u_hash (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .upstream_busy       (level_busy[LEVELS-1]),
    .token_in            (trie_token[LEVELS]),
    .request_out         (table_request),
    .unresolved_increment(unresolved_increment),
    .busy                (hash_busy)
  );

  // table
  response_t    response;
  record_t      pipe_record;
  logic         drain_valid;
  logic         drain_ready;
  logic [127:0] drain_word;
  logic         record_room;
  logic [23:0]  timestamp;
  logic         drain_start;
  logic         drain_busy;
  logic         status_busy;
  logic         status_epoch;
  logic [7:0]   walker_set;
  logic         spill_event;
  logic         overflow_event;
  logic         saturate_event;
  logic         overrun_event;
  logic         overrun_next;
  logic         marker_event;

  agg_table #(
    .WAYS(WAYS)
  ) u_table (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .phase_b       (phase_b),
    .upstream_busy (hash_busy),
    .request_in    (table_request),
    .timestamp     (timestamp),
    .drain_start   (drain_start),
    .record_room   (record_room),
    .response_out  (response),
    .record_out    (pipe_record),
    .drain_valid   (drain_valid),
    .drain_ready   (drain_ready),
    .drain_word    (drain_word),
    .clear_busy    (clear_busy),
    .drain_busy    (drain_busy),
    .status_busy   (status_busy),
    .status_epoch  (status_epoch),
    .walker_set    (walker_set),
    .spill_event   (spill_event),
    .overflow_event(overflow_event),
    .saturate_event(saturate_event),
    .overrun_event (overrun_event),
    .overrun_next  (overrun_next),
    .marker_event  (marker_event)
  );

  // export write side
  logic         queue_write;
  logic [127:0] queue_write_data;
  logic [6:0]   queue_free;
  logic         host_down;
  logic         spill_drop_event;
  logic         discard_drain_event;
  logic         discard_spill_event;
  logic         discard_response_event;
  logic         discard_marker_event;

  export_arbiter u_export_arbiter (
    .clk                   (clk),
    .reset                 (core_reset),
    .scan_en               (scan_en),
    .response_in           (response),
    .record_in             (pipe_record),
    .drain_valid           (drain_valid),
    .drain_ready           (drain_ready),
    .drain_word            (drain_word),
    .read_reserve          (read_reserve),
    .read_credit           (read_credit),
    .record_room           (record_room),
    .queue_write           (queue_write),
    .queue_write_data      (queue_write_data),
    .queue_free            (queue_free),
    .host_down             (host_down),
    .spill_drop_event      (spill_drop_event),
    .discard_drain_event   (discard_drain_event),
    .discard_spill_event   (discard_spill_event),
    .discard_response_event(discard_response_event),
    .discard_marker_event  (discard_marker_event)
  );

  // export queue and host side
  logic         egress_valid;
  logic         egress_ready;
  logic [127:0] egress_data;
  logic         egress_stop;

  export_queue u_export_queue (
    .clk             (clk),
    .core_reset      (core_reset),
    .host_clk        (host_clk),
    .host_reset      (host_reset),
    .scan_en         (scan_en),
    .write_enable    (queue_write),
    .write_data      (queue_write_data),
    .free_words      (queue_free),
    .host_down       (host_down),
    .read_valid      (egress_valid),
    .read_ready      (egress_ready),
    .read_data       (egress_data),
    .read_stop       (egress_stop)
  );

  export_egress u_export_egress (
    .host_clk     (host_clk),
    .host_reset   (host_reset),
    .reset_n_async(host_reset_n),
    .scan_en      (scan_en),
    .queue_stop   (egress_stop),
    .queue_valid  (egress_valid),
    .queue_ready  (egress_ready),
    .queue_data   (egress_data),
    .export_valid (export_valid),
    .export_ready (export_ready),
    .export_data  (export_data)
  );

  // registers and counters
  csr #(
    .WAYS(WAYS)
  ) u_csr (
    .clk                   (clk),
    .reset                 (core_reset),
    .scan_en               (scan_en),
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

endmodule
