// ============================================================================
// power_window.sv : design activity from time zero to a window edge
// ============================================================================

module power_window;

  timeunit 1ns;
  timeprecision 1ps;

  maize_mre_tb bench ();

  // The activity file counts from time zero, because the simulator's count
  // of a window opened later takes every bit as low before the window. A
  // window is the difference of two such files, one to each of its edges.
  // Without +activity_end_ns the bench runs to its own end unrecorded.
  initial begin
    real   end_ns;
    string activity_file;

    if ($value$plusargs("activity_end_ns=%f", end_ns)) begin
      if (!$value$plusargs("activity_file=%s", activity_file)) begin
        $fatal(1, "power_window: +activity_end_ns needs +activity_file");
      end
      $dumpfile(activity_file);
      $dumpvars(0, bench.dut);

      #(end_ns * 1ns);
      $display("power_window: activity from 0 to %0.1f ns in %s", end_ns, activity_file);
      $finish;
    end
  end

endmodule
