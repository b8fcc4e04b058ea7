// enable cycles of one macro port, with the spans in which it was active
module macro_enable_counter (
  input logic clk,
  input logic enable
);

  localparam real SPAN_GAP_NS = 100.0;

  longint cycles = 0;
  real span_first = -1.0;
  real span_last = -1.0;
  longint span_cycles = 0;

  function automatic void close_span();
    if (span_cycles > 0) begin
      $display("SPAN %m %0.3f %0.3f %0d", span_first, span_last, span_cycles);
    end
  endfunction

  always @(posedge clk) begin
    if (enable === 1'b1) begin
      cycles++;
      if (span_cycles > 0 && $realtime - span_last > SPAN_GAP_NS) begin
        close_span();
        span_cycles = 0;
      end
      if (span_cycles == 0) begin
        span_first = $realtime;
      end
      span_last = $realtime;
      span_cycles++;
    end
  end

  final begin
    close_span();
    $display("ENABLES %m %0d", cycles);
  end

endmodule

// trie level: a lookup that continues at this level, or a configuration access of its word
module trie_enable_judge
  import tma_pkg::*;
#(
  parameter int unsigned LEVEL = 0
) (
  input logic   clk,
  input logic   reset,
  input token_t token_in,
  input logic   enable,
  input logic   write
);

  bit armed = 1'b0;
  longint needed = 0;
  longint violations = 0;

  logic lookup_need;
  logic config_need;
  logic write_need;

  assign lookup_need = token_in.valid & (token_in.operation == OP_LOOKUP) & ~token_in.resolved;
  assign config_need = token_in.valid & (token_in.space == SPACE_TRIE)
                     & ((token_in.operation == OP_WRITE) | (token_in.operation == OP_READ))
                     & (token_in.address[10:8] == 3'(LEVEL));
  assign write_need = config_need & (token_in.operation == OP_WRITE);

  // judged from the first reset on, where unknown pins are let pass until the reset has acted
  always @(posedge clk) begin
    if (reset === 1'b1) begin
      armed = 1'b1;
    end
    if (armed && enable !== 1'b0 && !(reset === 1'b1 && $isunknown({enable, write}))) begin
      if (enable === 1'b1 && (lookup_need | config_need) === 1'b1 && write === write_need) begin
        needed++;
      end else begin
        violations++;
        if (violations <= 5) begin
          $display("VIOLATION %m at %0.3f ns: enable %b write %b, token valid %b operation %0d resolved %b",
                   $realtime, enable, write, token_in.valid, token_in.operation, token_in.resolved);
        end
      end
    end
  end

  final begin
    $display("JUDGED %m needed %0d violations %0d", needed, violations);
  end

endmodule

// table ways: a request's T1 read, a T4 write, a walker read or clear, and the clear walk
module table_enable_judge
  import tma_pkg::*;
#(
  parameter int unsigned WAYS = 4
) (
  input logic       clk,
  input logic       reset,
  input request_t   request_in,
  input record_t    record_out,
  input logic       epoch,
  input logic [7:0] walker_set,
  input logic       clear_busy,
  input logic       drain_busy
);

  // the ways' pins, reached through the table's generate blocks
  logic [WAYS-1:0] enable;
  logic [WAYS-1:0] write;
  logic [7:0]      address [WAYS];
  logic [127:0]    write_data [WAYS];
  logic [127:0]    read_data [WAYS];

  for (genvar w = 0; w < WAYS; w++) begin : pins
    assign enable[w] = way[w].u_sram.enable;
    assign write[w] = way[w].u_sram.write;
    assign address[w] = way[w].u_sram.address;
    assign write_data[w] = way[w].u_sram.write_data;
    assign read_data[w] = way[w].u_sram.read_data;
  end

  bit armed = 1'b0;
  longint needed = 0;
  longint violations = 0;
  longint reset_clears = 0;

  // requests at T2, T3 and T4, and the walker's position two cycles back
  request_t   at_t2;
  request_t   at_t3;
  request_t   at_t4;
  logic       epoch_before [2];
  logic [7:0] set_before [2];

  // per drain: ways read and entries still to be cleared; per clear walk: sets written
  bit         read_done [256][WAYS];
  bit         clear_pending [256][WAYS];
  bit         clear_walk_done [256][WAYS];
  bit         walker_read_last [WAYS];
  logic [7:0] walker_read_set [WAYS];
  logic       epoch_seen;

  function automatic void flag(input int w, input string what);
    violations++;
    if (violations <= 5) begin
      $display("VIOLATION %m way %0d at %0.3f ns: %s", w, $realtime, what);
    end
  endfunction

  always @(posedge clk) begin
    bit t4_lookup_write;
    bit t4_write_used;

    // a walker read of the last cycle shows whether its entry was old and valid
    for (int w = 0; w < WAYS; w++) begin
      if (walker_read_last[w]) begin
        if (read_data[w][127] === 1'b1 && read_data[w][126] !== epoch) begin
          clear_pending[walker_read_set[w]][w] = 1'b1;
        end
        walker_read_last[w] = 1'b0;
      end
    end

    // a new drain starts with every way unread
    if (epoch !== epoch_seen) begin
      for (int s = 0; s < 256; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          read_done[s][w] = 1'b0;
        end
      end
      epoch_seen = epoch;
    end

    // A lookup at T4 needs one write, unless it left as a spill record or its write is skipped
    // for the next request of the same key, with neither epoch nor walker set moved since T2.
    t4_lookup_write = at_t4.valid && at_t4.operation == OP_LOOKUP
                      && !(record_out.valid === 1'b1 && record_out.overflow === 1'b0)
                      && !(at_t2.valid && at_t2.operation == OP_LOOKUP && at_t2.key == at_t4.key
                           && epoch === epoch_before[1] && walker_set === set_before[1]);
    t4_write_used = 1'b0;

    if (reset === 1'b1) begin
      armed = 1'b1;
    end
    if (armed) begin
      for (int w = 0; w < WAYS; w++) begin
        bit read_need;
        bit config_write;
        if (enable[w] === 1'b0 || (reset === 1'b1 && $isunknown({enable[w], write[w], write_data[w][127]}))) begin
          continue;
        end
        if (enable[w] !== 1'b1 || $isunknown(write[w])) begin
          flag(w, "enable or write unknown");
          continue;
        end
        read_need = request_in.valid === 1'b1
                    && (request_in.operation == OP_LOOKUP
                        || (request_in.operation == OP_READ && request_in.space == SPACE_TABLE
                            && request_in.address[9:8] == 2'(w)));
        config_write = at_t4.valid && at_t4.operation == OP_WRITE && at_t4.space == SPACE_TABLE
                       && at_t4.address[9:8] == 2'(w) && address[w] == at_t4.set;
        if (!write[w]) begin
          if (read_need) begin
            needed++;
          end else if (drain_busy === 1'b1 && address[w] == walker_set && !read_done[address[w]][w]) begin
            read_done[address[w]][w] = 1'b1;
            walker_read_last[w] = 1'b1;
            walker_read_set[w] = address[w];
            needed++;
          end else begin
            flag(w, $sformatf("read of set %0d that nothing needs", address[w]));
          end
        end else if (config_write) begin
          needed++;
        end else if (t4_lookup_write && !t4_write_used && write_data[w][127] === 1'b1
                     && write_data[w][123:92] == at_t4.key && address[w] == at_t4.set) begin
          t4_write_used = 1'b1;
          needed++;
        end else if (clear_busy === 1'b1 && write_data[w][127] === 1'b0) begin
          // writes held at set 0 while the reset lasts belong to the clear walk that follows
          if (reset === 1'b1) begin
            reset_clears++;
            needed++;
          end else if (!clear_walk_done[address[w]][w]) begin
            clear_walk_done[address[w]][w] = 1'b1;
            needed++;
          end else begin
            flag(w, $sformatf("clear walk writes set %0d again", address[w]));
          end
        end else if (write_data[w][127] === 1'b0 && address[w] == walker_set && clear_pending[address[w]][w]) begin
          clear_pending[address[w]][w] = 1'b0;
          needed++;
        end else begin
          flag(w, $sformatf("write of set %0d that nothing needs", address[w]));
        end
      end
    end

    if (reset === 1'b1) begin
      for (int s = 0; s < 256; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          clear_walk_done[s][w] = 1'b0;
          clear_pending[s][w] = 1'b0;
        end
      end
    end

    // move the requests on by one cycle
    at_t4 = at_t3;
    at_t3 = at_t2;
    at_t2 = request_in.valid === 1'b1 ? request_in : '0;
    epoch_before[1] = epoch_before[0];
    epoch_before[0] = epoch;
    set_before[1] = set_before[0];
    set_before[0] = walker_set;
  end

  final begin
    $display("JUDGED %m needed %0d violations %0d (clear writes while reset was held %0d)",
             needed, violations, reset_clears);
  end

endmodule

// export queue: a queue write, or a queue read whose word the egress takes
module queue_enable_judge (
  input logic       clk,
  input logic       host_clk,
  input logic       core_reset,
  input logic       host_reset,
  input logic       write_enable,
  input logic       host_down,
  input logic       read_stop,
  input logic       read_ready,
  input logic [6:0] read_pointer_gray,
  input logic [6:0] write_pointer_synced
);

  logic [1:0] bank_write;
  logic [1:0] bank_read;

  for (genvar b = 0; b < 2; b++) begin : pins
    assign bank_write[b] = bank[b].u_regfile.write_enable;
    assign bank_read[b] = bank[b].u_regfile.read_enable;
  end

  bit core_armed = 1'b0;
  bit host_armed = 1'b0;
  longint needed = 0;
  longint violations = 0;

  function automatic void flag(input int b, input string what);
    violations++;
    if (violations <= 5) begin
      $display("VIOLATION %m bank %0d at %0.3f ns: %s", b, $realtime, what);
    end
  endfunction

  always @(posedge clk) begin
    if (core_reset === 1'b1) begin
      core_armed = 1'b1;
    end
    if (core_armed) begin
      for (int b = 0; b < 2; b++) begin
        if (bank_write[b] === 1'b0 || (core_reset === 1'b1 && $isunknown(bank_write[b]))) begin
          continue;
        end
        if (bank_write[b] === 1'b1 && write_enable === 1'b1 && host_down === 1'b0) begin
          needed++;
        end else begin
          flag(b, "write with no word to store");
        end
      end
    end
  end

  always @(posedge host_clk) begin
    if (host_reset === 1'b1) begin
      host_armed = 1'b1;
    end
    if (host_armed) begin
      for (int b = 0; b < 2; b++) begin
        if (bank_read[b] === 1'b0 || (host_reset === 1'b1 && $isunknown(bank_read[b]))) begin
          continue;
        end
        if (bank_read[b] === 1'b1 && read_stop === 1'b0 && read_ready === 1'b1
            && read_pointer_gray !== write_pointer_synced) begin
          needed++;
        end else begin
          flag(b, "read of no word, or of a word that the egress cannot take");
        end
      end
    end
  end

  final begin
    $display("JUDGED %m needed %0d violations %0d", needed, violations);
  end

endmodule

bind sram_256x128 macro_enable_counter u_enable_count (
  .clk   (clk),
  .enable(enable)
);

bind regfile_64x64 macro_enable_counter u_write_count (
  .clk   (write_clk),
  .enable(write_enable)
);

bind regfile_64x64 macro_enable_counter u_read_count (
  .clk   (read_clk),
  .enable(read_enable)
);

bind trie_level trie_enable_judge #(
  .LEVEL(LEVEL)
) u_enable_judge (
  .clk     (clk),
  .reset   (reset),
  .token_in(token_in),
  .enable  (u_sram.enable),
  .write   (u_sram.write)
);

bind agg_table table_enable_judge #(
  .WAYS(WAYS)
) u_enable_judge (
  .clk       (clk),
  .reset     (reset),
  .request_in(request_in),
  .record_out(record_out),
  .epoch     (epoch),
  .walker_set(walker_set),
  .clear_busy(clear_busy),
  .drain_busy(drain_busy)
);

bind export_queue queue_enable_judge u_enable_judge (
  .clk                 (clk),
  .host_clk            (host_clk),
  .core_reset          (core_reset),
  .host_reset          (host_reset),
  .write_enable        (write_enable),
  .host_down           (host_down),
  .read_stop           (read_stop),
  .read_ready          (read_ready),
  .read_pointer_gray   (read_pointer_gray),
  .write_pointer_synced(write_pointer_synced)
);
