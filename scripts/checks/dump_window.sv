// ----------------------------------------------------------------------------
// dump_window.sv : activity dump of one time window
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// Compiled as a second top beside a testbench. The dump starts at
// +dump_begin_ns and the run ends at +dump_end_ns, so the file covers the
// window alone.
module dump_window;

  real   begin_ns;
  real   end_ns;
  string file_name = "activity.vcd";

  initial begin
    if (!$value$plusargs("dump_begin_ns=%f", begin_ns) || !$value$plusargs("dump_end_ns=%f", end_ns)
        || end_ns <= begin_ns) begin
      $error("dump_window: +dump_begin_ns and +dump_end_ns must give a window");
      $finish;
    end
    void'($value$plusargs("dump_file=%s", file_name));
    #(begin_ns);
    $dumpfile(file_name);
    $dumpvars(0, `DUMP_SCOPE);
    #(end_ns - begin_ns);
    $dumpflush;
    $display("DUMP_WINDOW PASS begin_ns %0.1f end_ns %0.1f", begin_ns, end_ns);
    $finish;
  end

endmodule
