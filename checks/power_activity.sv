`timescale 1ns/1ps

// The simulator's SAIF writer counts from $dumpvars to the end of the run and ignores $dumpoff,
// so the run ends with the workload's window.
module power_activity_window;

  real from_ns;
  real to_ns;
  string file_name;

  initial begin
    if ($value$plusargs("activity_from_ns=%f", from_ns) && $value$plusargs("activity_to_ns=%f", to_ns)
        && $value$plusargs("activity_file=%s", file_name)) begin
      #(from_ns - $realtime);
      $dumpfile(file_name);
      $dumpvars;
      #(to_ns - from_ns);
      $display("ACTIVITY %0.3f %0.3f", from_ns, to_ns);
      $finish;
    end
  end

endmodule

bind reedling_tma_tb power_activity_window u_power_activity_window ();
