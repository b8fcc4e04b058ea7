`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD_NS = 0.909;
  localparam real HOST_PERIOD_NS = 2.5;
  localparam real RESET_NS = 10.0;
  localparam int SETTLE_CYCLES = 400;

  logic clk = 1'b0;
  logic host_clk = 1'b0;
  logic rst_n;
  logic host_rst_n;
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [127:0] desc_data = '0;
  logic export_valid;
  logic export_ready = 1'b1;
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

  always #(CORE_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #0.37;
    forever #(HOST_PERIOD_NS / 2.0) host_clk = ~host_clk;
  end

  // watched signals: the top's control outputs and the valid bits on the export path
  string phase_name = "power-up";
  bit watching = 1'b0;
  int samples = 0;
  int unknown_samples = 0;
  int errors = 0;
  int ready_after = 0;
  int words_seen = 0;

  task automatic judge(input string name, input logic value);
    if ($isunknown(value)) begin
      unknown_samples++;
      if (unknown_samples <= 10) begin
        $display("UNKNOWN %s at %0.3f ns after %s", name, $realtime, phase_name);
      end
    end
  endtask

  always @(negedge clk) begin
    if (watching) begin
      samples++;
      judge("desc_ready", desc_ready);
      judge("scan_out", ^scan_out);
      judge("table spill or overflow valid", dut.pipe_record.valid);
      judge("table response valid", dut.response.valid);
      judge("drain valid", dut.drain_valid);
      judge("queue write", dut.queue_write);
    end
  end

  always @(negedge host_clk) begin
    if (watching) begin
      samples++;
      judge("export_valid", export_valid);
      judge("queue read valid", dut.egress_valid);
      judge("egress output valid", dut.u_export_egress.output_valid);
      judge("egress spare valid", dut.u_export_egress.spare_valid);
      if (export_valid === 1'b1) begin
        words_seen++;
      end
    end
  end

  // one register read of the identity, so that the export path carries a word
  task automatic read_identity();
    int wait_cycles;
    wait_cycles = 0;
    while (desc_ready !== 1'b1 && wait_cycles < SETTLE_CYCLES) begin
      @(negedge clk);
      wait_cycles++;
    end
    ready_after = desc_ready === 1'b1 ? wait_cycles : -1;
    desc_data = {2'b10, 2'd0, 12'd0, 16'h0000, 16'h1234, 16'd0, 64'd0};
    desc_valid = 1'b1;
    @(posedge clk);
    while (desc_ready !== 1'b1 && wait_cycles < SETTLE_CYCLES) begin
      @(posedge clk);
      wait_cycles++;
    end
    @(negedge clk);
    desc_valid = 1'b0;
  endtask

  task automatic settle(input string name);
    int words_before;
    int unknown_before;
    words_before = words_seen;
    unknown_before = unknown_samples;
    phase_name = name;
    read_identity();
    repeat (SETTLE_CYCLES) @(negedge clk);
    $display("RESET %s: unknown %0d, desc_ready rose after %0d cycles, export_valid high in %0d host cycles",
             name, unknown_samples - unknown_before, ready_after, words_seen - words_before);
    if (ready_after < 0) begin
      $display("ERROR desc_ready never rose after %s", name);
      errors++;
    end
    if (words_seen == words_before) begin
      $display("ERROR no export word after %s", name);
      errors++;
    end
  endtask

  initial begin
    // every register and macro word starts unknown, and so do the resets
    rst_n = 1'bx;
    host_rst_n = 1'bx;
    #0.1;
    rst_n = 1'b0;
    host_rst_n = 1'b0;
    #(RESET_NS);
    host_rst_n = 1'b1;
    #1.3;
    rst_n = 1'b1;
    watching = 1'b1;
    settle("both resets");

    #0.2;
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    settle("core reset");

    #0.6;
    host_rst_n = 1'b0;
    #(RESET_NS);
    host_rst_n = 1'b1;
    settle("host reset");

    $display("SUMMARY samples %0d unknown %0d errors %0d", samples, unknown_samples, errors);
    $finish;
  end

endmodule
