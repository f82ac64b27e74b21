// -----------------------------------------------------------------------------
// scan_activity.sv : activity dump of the scan shift run
// -----------------------------------------------------------------------------

// Bound into the scan shift testbench, which stays as it is, for the power
// of the shift mode. The dump covers the whole run from time zero.
module scan_activity;

  string activity_file;

  initial begin
    if (!$value$plusargs("activity=%s", activity_file)) begin
      $fatal(1, "scan_activity: +activity is needed");
    end
    $dumpfile(activity_file);
    $dumpvars(0, scan_shift_tb.dut);
  end

endmodule

bind scan_shift_tb scan_activity u_activity ();
