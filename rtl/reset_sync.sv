module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_en,
  output logic reset_out_n
);

  logic first_q;
  logic second_q;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q <= 1'b1;
      second_q <= first_q;
    end
  end

  // shift holds the reset inactive so the chains load every flop
  assign reset_out_n = second_q | scan_en;

endmodule
