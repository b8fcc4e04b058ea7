module agg_hash
  import tma_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,
  input  logic       upstream_busy,
  input  token_t     token_in,
  output request_t   request_out,
  output logic [1:0] unresolved_increment,
  output logic       busy
);

  // CRC-8, polynomial 0x07, initial value zero, bit 31 first
  function automatic logic [7:0] crc8(input logic [31:0] data);
    logic [7:0] crc;
    crc = '0;
    for (int i = 31; i >= 0; i--) begin
      crc = {crc[6:0], 1'b0} ^ ({8{crc[7] ^ data[i]}} & 8'h07);
    end
    return crc;
  endfunction

  // cluster gate
  logic gate_enable;
  logic cluster_clk;
  logic held;

  always_ff @(posedge clk) begin
    gate_enable <= reset | upstream_busy | token_in.valid | held;
  end

  // The leaf gates below take clk and AND this enable into their own, which
  // passes the same edges as a gate on cluster_clk with one gate stage fewer.
  clock_gate u_cluster_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (cluster_clk)
  );

  // The first token of a slot (source lookup or configuration) arrives in
  // phase A and is held for one cycle, in which the destination lookup of a
  // traffic slot arrives. Every level of the trie has the same latency, so
  // no phase input is needed here.
  logic first_token;
  logic config_token;

  assign first_token = token_in.valid & ~held;
  assign config_token = first_token & (token_in.operation != OP_LOOKUP);

  // first token fields
  logic        first_clk;
  operation_e  operation;
  logic [15:0] source_id;
  logic        source_fault;
  logic [15:0] length;

  clock_gate u_first_gate (
    .clk        (clk),
    .enable     (gate_enable & (first_token | reset)),
    .test_enable(scan_en),
    .gated_clk  (first_clk)
  );

  always_ff @(posedge first_clk) begin
    operation <= token_in.operation;
    source_id <= token_in.payload[63:48];
    source_fault <= token_in.fault;
    length <= token_in.payload[79:64];
  end

  // configuration fields
  logic         config_clk;
  logic         status;
  logic [1:0]   space;
  logic [15:0]  address;
  logic [15:0]  tag;
  logic [127:0] payload;

  clock_gate u_config_gate (
    .clk        (clk),
    .enable     (gate_enable & (config_token | reset)),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk) begin
    status <= token_in.status;
    space <= token_in.space;
    address <= token_in.address;
    tag <= token_in.tag;
    payload <= token_in.payload;
  end

  // destination and set, in the cycle after the first token
  logic        pair_clk;
  logic [15:0] destination_id;
  logic [7:0]  set;
  logic        lookup;

  assign lookup = operation == OP_LOOKUP;

  clock_gate u_pair_gate (
    .clk        (clk),
    .enable     (gate_enable & (held | reset)),
    .test_enable(scan_en),
    .gated_clk  (pair_clk)
  );

  // a configuration request takes its set from the address
  always_ff @(posedge pair_clk) begin
    destination_id <= token_in.payload[63:48];
    if (lookup) begin
      set <= crc8({source_id, token_in.payload[63:48]});
    end else begin
      set <= address[7:0];
    end
  end

  // slot control
  logic request_valid;

  always_ff @(posedge cluster_clk) begin
    if (reset) begin
      held <= 1'b0;
      request_valid <= 1'b0;
      unresolved_increment <= 2'd0;
    end else begin
      held <= first_token;
      request_valid <= held;
      if (held && lookup) begin
        unresolved_increment <= {source_fault & token_in.fault, source_fault ^ token_in.fault};
      end else begin
        unresolved_increment <= 2'd0;
      end
    end
  end

  assign busy = held;

  // request to the table
  assign request_out.valid = request_valid;
  assign request_out.operation = operation;
  assign request_out.set = set;
  assign request_out.key = {source_id, destination_id};
  assign request_out.length = length;
  assign request_out.status = status;
  assign request_out.space = space;
  assign request_out.address = address;
  assign request_out.tag = tag;
  assign request_out.payload = payload;

  // each leaf enable lies within the cluster enable
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!first_token || gate_enable);
      assert (!config_token || gate_enable);
      assert (!held || gate_enable);
    end
  end

endmodule
