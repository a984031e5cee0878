// ============================================================================
// bench_log_pkg.sv   Testbench error count and messages
// ============================================================================

`timescale 1ns/1ps

package bench_log_pkg;

  int errors = 0;
  int error_limit = 30;

  function automatic void error(string message);
    errors++;
    if (errors <= error_limit)
      $display("[%0.3f us] ERROR %s", $realtime / 1000.0, message);
    if (errors == error_limit)
      $display("[%0.3f us] further errors are counted but not printed", $realtime / 1000.0);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f us] %s", $realtime / 1000.0, message);
  endfunction

endpackage
