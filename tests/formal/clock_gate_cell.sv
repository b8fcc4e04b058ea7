// The kit's model of this cell is built on a user primitive and timing checks,
// which yosys cannot read. This one keeps its function, a latch open while the
// clock is low and an AND after it.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
