`timescale 1ns/1ps

module activity_window;

  real from_ns;
  real to_ns;
  string dump_file;

  initial begin
    if (!$value$plusargs("activity_from_ns=%f", from_ns) || !$value$plusargs("activity_to_ns=%f", to_ns) ||
        !$value$plusargs("activity_file=%s", dump_file) || to_ns <= from_ns) begin
      $error("ACTIVITY FAIL: give +activity_from_ns, +activity_to_ns and +activity_file");
      $finish;
    end
    #(from_ns);
    $dumpfile(dump_file);
    $dumpvars(0, xpic_tb.dut);
    #(to_ns - from_ns);
    $dumpflush;
    $display("ACTIVITY WINDOW %0.0f to %0.0f ns", from_ns, to_ns);
    $finish;
  end

endmodule
