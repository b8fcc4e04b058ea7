`timescale 1ns/1ps

module register_reads_tb;
  import tma_pkg::*;

  localparam int unsigned WAYS = 4;
  localparam int unsigned TIME_PRESCALE = 15;
  localparam int unsigned TICK_CYCLES = TIME_PRESCALE + 1;
  localparam int unsigned DRAIN_INTERVAL = 4;
  localparam int unsigned WATCHDOG_CYCLES = 400000;

  // clock and reset
  logic clk = 1'b0;
  logic reset = 1'b1;
  int unsigned cycle = 0;

  always #0.5 clk = ~clk;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // slot phase from the pair
  logic phase_b;

  // csr and walker
  // Every entry reads as invalid, so a drain makes a marker and no records.
  // The marker waits until the bench takes it, which picks the marker's cycle.
  logic         register_write = 1'b0;
  logic [7:0]   register_index = '0;
  logic [63:0]  register_write_data = '0;
  logic [63:0]  register_read_data;
  logic [127:0] way_data [WAYS];
  logic         drain_valid;
  logic         drain_ready;
  logic [127:0] drain_word;
  logic [23:0]  timestamp;
  logic         drain_start;
  logic         drain_busy;
  logic         clear_busy;
  logic         epoch;
  logic         overrun_event;
  logic         marker_event;
  logic         marker_offered;
  logic         marker_take = 1'b0;
  logic         markers_free = 1'b0;

  assign way_data = '{default: '0};
  assign marker_offered = drain_valid & (drain_word[127:125] == RECORD_MARKER);
  assign drain_ready = ~marker_offered | marker_take | markers_free;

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
    .host_down             (1'b0),
    .descriptor_event      (1'b0),
    .bad_packet_event      (1'b0),
    .unresolved_increment  (2'b00),
    .spill_event           (1'b0),
    .spill_drop_event      (1'b0),
    .overflow_event        (1'b0),
    .saturate_event        (1'b0),
    .discard_drain_event   (1'b0),
    .discard_spill_event   (1'b0),
    .discard_response_event(1'b0),
    .discard_marker_event  (1'b0),
    .table_active          (1'b0),
    .table_write           ('0),
    .table_config_write    (1'b0),
    .table_write_set       (8'd0),
    .way_data              (way_data),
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

  // checks
  int    failures = 0;
  string step = "reset";

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      $display("ERROR at cycle %0d, %s: %s", cycle, step, message);
    end
  endtask

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("ERROR at cycle %0d, %s: watchdog", cycle, step);
    $display("BENCH FAIL");
    $finish;
  end

  // Every task below starts and ends at a falling edge, except that a read
  // ends a quarter cycle later, where it samples the read data. Packets leave
  // ingress one to a slot, which begins with a phase-B cycle.
  task automatic next_slot();
    do @(negedge clk); while (!phase_b);
  endtask

  task automatic write_register(input logic [7:0] index, input logic [63:0] data);
    next_slot();
    register_write = 1'b1;
    register_index = index;
    register_write_data = data;
    @(negedge clk);
    register_write = 1'b0;
  endtask

  task automatic read_now(input logic [7:0] index, output logic [63:0] data);
    register_index = index;
    #0.25;
    data = register_read_data;
  endtask

  task automatic read_register(input logic [7:0] index, output logic [63:0] data);
    next_slot();
    read_now(index, data);
  endtask

  task automatic start_drain();
    write_register(REG_CONTROL, 64'h2);
  endtask

  task automatic wait_marker_offer();
    do @(negedge clk); while (!marker_offered);
  endtask

  task automatic take_marker();
    marker_take = 1'b1;
    #0.25;
    check(marker_event, "no marker was taken in the chosen cycle");
    @(negedge clk);
    marker_take = 1'b0;
  endtask

  // A read in the slot after a written start, while the start is in
  // drain_start, with the marker taken in the same cycle or left waiting.
  task automatic read_behind_start(input logic [7:0] index, input bit take, output logic [63:0] data);
    next_slot();
    marker_take = take;
    read_now(index, data);
    check(drain_start, "the written start is not in drain_start at the read");
    check(marker_event == take, take ? "the marker is not taken at the read" : "a marker is taken at the read");
    @(negedge clk);
    marker_take = 1'b0;
  endtask

  // Markers are taken as they come until status shows no drain running.
  task automatic settle();
    logic [63:0] data;
    markers_free = 1'b1;
    do read_register(REG_STATUS, data); while (data[0]);
    markers_free = 1'b0;
    @(negedge clk);
  endtask

  task automatic read_count(input logic [7:0] index, output logic [31:0] count);
    logic [63:0] data;
    read_register(index, data);
    count = data[31:0];
  endtask

  // The overrun count must hold the value of the read at the marker for the
  // next two slots, by when any overrun of that start has been counted.
  task automatic check_overruns_stay(input logic [31:0] expected);
    logic [31:0] count;
    for (int slot = 1; slot <= 2; slot++) begin
      read_count(REG_DRAIN_OVERRUN_COUNT, count);
      check(count == expected, $sformatf("overrun count %0d in slot %0d after the marker, %0d at the marker",
                                         count, slot, expected));
    end
  endtask

  // Once the drains have ended, the overrun count and the markers must be as
  // the case expects.
  task automatic check_after_drains(input logic [31:0] overruns_expected, input logic [31:0] drains_expected);
    logic [31:0] overruns;
    logic [31:0] drains;
    settle();
    read_count(REG_DRAIN_OVERRUN_COUNT, overruns);
    read_count(REG_DRAIN_COUNT, drains);
    check(overruns == overruns_expected,
          $sformatf("overrun count %0d after the drains, %0d expected", overruns, overruns_expected));
    check(drains == drains_expected, $sformatf("%0d markers after the drains, %0d expected", drains, drains_expected));
  endtask

  // The cycle after a timestamp tick, found from the timestamp moving on.
  task automatic wait_tick();
    logic [23:0] previous;
    previous = timestamp;
    do @(negedge clk); while (timestamp == previous);
  endtask

  logic [63:0] data;
  logic [31:0] overruns_before;
  logic [31:0] overruns_at_marker;
  logic [31:0] drains_before;
  logic        epoch_before;
  logic        epoch_at_marker;
  logic [23:0] marker_time;
  logic [23:0] start_time;
  bit          timer_started;

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;

    step = "clear walk";
    do read_register(REG_STATUS, data); while (data[17]);
    write_register(REG_TIME_PRESCALE, 64'(TIME_PRESCALE));

    // start at the marker, overrun count
    step = "overrun count read as a start meets the marker";
    read_count(REG_DRAIN_COUNT, drains_before);
    start_drain();
    wait_marker_offer();
    read_count(REG_DRAIN_OVERRUN_COUNT, overruns_before);
    start_drain();
    read_behind_start(REG_DRAIN_OVERRUN_COUNT, 1'b1, data);
    overruns_at_marker = data[31:0];
    check_overruns_stay(overruns_at_marker);
    check(overruns_at_marker == overruns_before,
          $sformatf("overrun count %0d at the marker, %0d before the start", overruns_at_marker, overruns_before));
    check_after_drains(overruns_before, drains_before + 2);

    // start at the marker, status
    step = "status read as a start meets the marker";
    start_drain();
    wait_marker_offer();
    read_register(REG_STATUS, data);
    epoch_before = data[1];
    start_drain();
    read_behind_start(REG_STATUS, 1'b1, data);
    epoch_at_marker = data[1];
    check(data[0], "status shows no drain running at the marker");
    check(epoch_at_marker != epoch_before, "status shows the epoch of the drain that ends at the marker");

    // the walk has begun once it leaves set 0
    do read_register(REG_STATUS, data); while (data[15:8] == 8'd0);
    check(data[0], "status shows no drain running in the new walk");
    check(data[1] == epoch_at_marker,
          $sformatf("epoch %0d in the new walk, %0d in the read at the marker", data[1], epoch_at_marker));
    wait_marker_offer();
    check(drain_word[80] == epoch_before,
          $sformatf("the new drain's marker gives epoch %0d for its entries, %0d expected", drain_word[80], epoch_before));
    settle();

    // start one cycle before the marker
    step = "start one cycle before the marker";
    read_count(REG_DRAIN_COUNT, drains_before);
    start_drain();
    wait_marker_offer();
    read_count(REG_DRAIN_OVERRUN_COUNT, overruns_before);
    start_drain();
    read_behind_start(REG_DRAIN_OVERRUN_COUNT, 1'b0, data);
    take_marker();
    overruns_at_marker = data[31:0];
    check(overruns_at_marker == overruns_before + 1,
          $sformatf("overrun count %0d at the read, %0d before the held start", overruns_at_marker, overruns_before));
    check_overruns_stay(overruns_at_marker);
    check_after_drains(overruns_at_marker, drains_before + 2);

    // start one cycle after the marker
    step = "start one cycle after the marker";
    read_count(REG_DRAIN_COUNT, drains_before);
    start_drain();
    wait_marker_offer();
    read_count(REG_DRAIN_OVERRUN_COUNT, overruns_before);
    start_drain();
    take_marker();
    read_now(REG_DRAIN_OVERRUN_COUNT, data);
    check(drain_start, "the written start is not in drain_start at the read");
    overruns_at_marker = data[31:0];
    check(overruns_at_marker == overruns_before,
          $sformatf("overrun count %0d at the read, %0d before the start", overruns_at_marker, overruns_before));
    check_overruns_stay(overruns_at_marker);
    check_after_drains(overruns_before, drains_before + 2);

    // A start that meets the marker behind one already held is held behind
    // the drain that the first makes, and each adds one overrun.
    step = "start at the marker behind a held start";
    read_count(REG_DRAIN_COUNT, drains_before);
    start_drain();
    wait_marker_offer();
    read_count(REG_DRAIN_OVERRUN_COUNT, overruns_before);
    start_drain();
    start_drain();
    read_behind_start(REG_DRAIN_OVERRUN_COUNT, 1'b1, data);
    overruns_at_marker = data[31:0];
    check(overruns_at_marker == overruns_before + 2,
          $sformatf("overrun count %0d at the marker, %0d before two held starts", overruns_at_marker,
                    overruns_before));
    check_overruns_stay(overruns_at_marker);
    check_after_drains(overruns_at_marker, drains_before + 3);

    // The count of before the drain stops one tick short of drain_interval,
    // and the first tick after the marker falls in the cycle that clears it.
    step = "timer at the marker";
    start_drain();
    write_register(REG_DRAIN_INTERVAL, 64'(DRAIN_INTERVAL));
    wait_marker_offer();
    wait_tick();
    marker_time = timestamp;
    take_marker();
    do @(negedge clk); while (timestamp != marker_time + 24'(DRAIN_INTERVAL - 1));
    start_drain();
    read_register(REG_STATUS, data);
    check(data[0] && timestamp == marker_time + 24'(DRAIN_INTERVAL - 1),
          "the written start did not come before the timer's next tick");
    wait_marker_offer();
    wait_tick();
    repeat (TICK_CYCLES - 2) @(negedge clk);
    marker_time = timestamp;
    take_marker();
    @(negedge clk);
    check(timestamp == marker_time + 24'd1, "no tick in the cycle after the marker");

    timer_started = 1'b0;
    while (!timer_started && timestamp <= marker_time + 24'(DRAIN_INTERVAL + 2)) begin
      read_register(REG_STATUS, data);
      timer_started = data[0];
      start_time = timestamp;
    end
    check(timer_started, $sformatf("no drain started within %0d ticks of the marker", DRAIN_INTERVAL + 2));
    check(!timer_started || start_time >= marker_time + 24'(DRAIN_INTERVAL),
          $sformatf("the timer started a drain %0d ticks after the marker, drain_interval %0d",
                    start_time - marker_time, DRAIN_INTERVAL));
    write_register(REG_DRAIN_INTERVAL, 64'd0);
    settle();

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
