`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int LONGEST = 4096;
  localparam real PERIOD_NS = 10.0;

  // shift mode: scan_en high, resets released, both clocks at 10 ns
  logic clk = 1'b0;
  logic host_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic desc_ready;
  logic export_valid;
  logic [127:0] export_data;

  reedling_tma dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .host_clk    (host_clk),
    .host_rst_n  (1'b1),
    .desc_valid  (1'b0),
    .desc_ready  (desc_ready),
    .desc_data   (128'd0),
    .export_valid(export_valid),
    .export_ready(1'b0),
    .export_data (export_data),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always begin
    #(PERIOD_NS / 2.0);
    clk = ~clk;
    host_clk = ~host_clk;
  end

  int length [CHAINS];
  int inverting [CHAINS];
  bit pattern [CHAINS][LONGEST * 2];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int longest;
  int shifts;
  logic [31:0] random_state;

  initial begin
    int value;
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), value)) begin
        $display("ERROR no length for chain %0d", i);
        $finish;
      end
      length[i] = value;
      inverting[i] = 1;
      if ($value$plusargs($sformatf("inverting%0d=%%d", i), value)) begin
        inverting[i] = value;
      end
      if (length[i] < 1 || length[i] > LONGEST) begin
        $display("ERROR chain %0d length %0d is out of range", i, length[i]);
        $finish;
      end
      longest = length[i] > longest ? length[i] : longest;
      checked[i] = 0;
      mismatches[i] = 0;
      first_mismatch[i] = -1;
    end

    // pseudo-random bits from a fixed seed, a different run for each chain
    random_state = 32'h1D87_2B41;
    shifts = longest + 256;
    for (int k = 0; k < shifts; k++) begin
      for (int i = 0; i < CHAINS; i++) begin
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        pattern[i][k] = random_state[0];
      end
    end

    // Bit k enters at edge k. After edge k the chain's last flop shows bit k - length + 1,
    // inverted once for every QN on the way when the chain inverts.
    for (int k = 0; k <= shifts; k++) begin
      @(negedge clk);
      if (k > 0) begin
        for (int i = 0; i < CHAINS; i++) begin
          int entered;
          logic expected;
          entered = k - length[i];
          if (entered >= 0) begin
            expected = pattern[i][entered] ^ (inverting[i] != 0 && length[i] % 2 == 1);
            checked[i]++;
            if (scan_out[i] !== expected) begin
              mismatches[i]++;
              if (first_mismatch[i] < 0) begin
                first_mismatch[i] = k - 1;
              end
            end
          end
        end
      end
      if (k < shifts) begin
        for (int i = 0; i < CHAINS; i++) begin
          scan_in[i] = pattern[i][k];
        end
      end
    end

    for (int i = 0; i < CHAINS; i++) begin
      $display("CHAIN %0d length %0d checked %0d mismatches %0d first %0d", i, length[i], checked[i],
               mismatches[i], first_mismatch[i]);
    end
    $display("DONE %0d shifts", shifts);
    $finish;
  end

endmodule
