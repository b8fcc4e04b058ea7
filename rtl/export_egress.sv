module export_egress (
  input  logic         host_clk,
  input  logic         host_reset,
  input  logic         reset_n_async,
  input  logic         scan_en,

  input  logic         queue_stop,
  input  logic         queue_valid,
  output logic         queue_ready,
  input  logic [127:0] queue_data,

  output logic         export_valid,
  input  logic         export_ready,
  output logic [127:0] export_data
);

  logic         output_valid;
  logic [127:0] output_data;
  logic         spare_valid;
  logic [127:0] spare_data;
  logic         taken;
  logic         output_free;
  logic [1:0]   words_after;

  assign taken = output_valid & export_ready;
  assign output_free = ~output_valid | taken;

  // A word read now arrives next cycle and must find a register free even
  // if the host takes nothing then.
  assign words_after = 2'(output_valid) + 2'(spare_valid) + 2'(queue_valid) - 2'(taken);
  assign queue_ready = words_after <= 2'd1;

  // gate
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = host_reset | queue_stop | queue_valid | output_valid | spare_valid;

  clock_gate u_gate (
    .clk        (host_clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // valid bits
  always_ff @(posedge gated_clk) begin
    if (host_reset | queue_stop) begin
      output_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (output_free) begin
      output_valid <= spare_valid | queue_valid;
      spare_valid <= spare_valid & queue_valid;
    end else begin
      spare_valid <= spare_valid | queue_valid;
    end
  end

  // data
  always_ff @(posedge gated_clk) begin
    if (output_free & (spare_valid | queue_valid)) begin
      output_data <= spare_valid ? spare_data : queue_data;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (queue_valid & (spare_valid | ~output_free)) begin
      spare_data <= queue_data;
    end
  end

  assign export_valid = output_valid & reset_n_async;
  assign export_data = output_data;

endmodule
