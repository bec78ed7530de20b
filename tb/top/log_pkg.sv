// Run folder log files shared by the testbench modules

`timescale 1ps/1ps

package log_pkg;

  int sent_fd = 0;
  int uplink_fd = 0;
  int events_fd = 0;
  int gigabit_fd = 0;
  int trace_fd = 0;
  int crossing_fd = 0;
  int check_errors = 0;
  int check_passes = 0;

  function automatic void event_line(string text);
    if (events_fd != 0) begin
      $fdisplay(events_fd, "%0d %s", $time, text);
      $fflush(events_fd);
    end
  endfunction

  function automatic void check(bit condition, string what);
    if (condition) check_passes++;
    else begin
      check_errors++;
      $display("[%0t ps] CHECK FAILED: %s", $time, what);
      event_line($sformatf("check_failed %s", what));
    end
  endfunction

endpackage
