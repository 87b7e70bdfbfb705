// ============================================================================
// power_window.sv : activity of the workload's load and idle windows
// ============================================================================

`timescale 1ns / 1ps

module power_window;

  usedom_cdr_tb bench ();

  // --------------------------------------------------------------------------
  // Windows
  // --------------------------------------------------------------------------
  // The window times are those that the workload run printed on the RTL, so
  // the dump is one file, switched off between the load and idle windows.
  real   load_start_ns;
  real   load_end_ns;
  real   idle_start_ns;
  real   idle_end_ns;
  string dump_file;

  initial begin
    if (!$value$plusargs("load_start_ns=%f", load_start_ns)
        || !$value$plusargs("load_end_ns=%f", load_end_ns)
        || !$value$plusargs("idle_start_ns=%f", idle_start_ns)
        || !$value$plusargs("idle_end_ns=%f", idle_end_ns)
        || !$value$plusargs("dump=%s", dump_file))
      $fatal(1, "power windows or dump file not given");
    if (!(load_start_ns < load_end_ns && load_end_ns <= idle_start_ns && idle_start_ns < idle_end_ns))
      $fatal(1, "power windows out of order");

    $dumpfile(dump_file);
    #(load_start_ns);
    $dumpvars(1, bench.dut);
    #(load_end_ns - load_start_ns);
    $dumpoff;
    #(idle_start_ns - load_end_ns);
    $dumpon;
    #(idle_end_ns - idle_start_ns);
    $dumpoff;
  end

endmodule
