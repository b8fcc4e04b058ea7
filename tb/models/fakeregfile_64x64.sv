module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

`ifdef READ_POISON
  // As in fakeram_256x128, the read data is poisoned at each fall of the
  // bench's host clock after a rise without a read.
  logic [63:0] poison;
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
    for (int i = 0; i < 2; i++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      poison[32*i +: 32] = state[63:32];
    end
  end

  always @(posedge rclk) begin
    read_edge = ren_in;
  end

  always @(negedge reedling_tma_tb.host_clk) begin
    if (!read_edge && !holds_data) begin
      rdata_out <= poison;
    end
    read_edge = 1'b0;
  end
`endif

endmodule
