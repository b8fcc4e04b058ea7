module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  // a write stores the word exactly and leaves the output undefined
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  always @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

`ifdef READ_POISON
  // X is a number in a Verilator build, and a gated macro keeps its read data,
  // so a late use of read data would pass unseen. The model therefore poisons
  // its read data at each fall of the bench's core clock after a rise without
  // a read. It waits for the fall because the macro clock rises in the same
  // time step as the core clock. Only the project's bench defines READ_POISON.
  // Sign-off and the Icarus checks elaborate the model with no bench above it,
  // where the reference to the bench's clock cannot resolve.
  logic [127:0] poison;
  bit read_edge = 1'b0;
  bit holds_data = 1'b0;

  // The power workloads keep the held data, as the macros do, so that their
  // activity is the silicon's.
  initial begin
    string test;
    if ($value$plusargs("test=%s", test)) begin
      holds_data = test inside {"full", "quarter", "idle"};
    end
  end

  // poison word, fixed for the seed and the instance
  initial begin
    string path;
    int unsigned seed;
    logic [63:0] state;
    path = $sformatf("%m");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    state = {seed, ~seed};
    foreach (path[i]) begin
      state = state * 64'd31 + 64'(path[i]);
    end
    for (int i = 0; i < 4; i++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      poison[32*i +: 32] = state[63:32];
    end
  end

  always @(posedge clk) begin
    read_edge = ce_in && !we_in;
  end

  always @(negedge reedling_tma_tb.clk) begin
    if (!read_edge && !holds_data) begin
      rd_out <= poison;
    end
    read_edge = 1'b0;
  end
`endif

endmodule
