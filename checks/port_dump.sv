`timescale 1ns/1ps

// Dumps the ports of the design under test, or of its first lane with
// +dump_lane, over the power window of a bench run, as the activity that
// synthesis weighs power by.
module port_dump;
  real from_ns;
  real to_ns;
  string file;

  initial begin
    if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)
        || !$value$plusargs("dump_file=%s", file)) begin
      $error("port_dump: needs +dump_from_ns, +dump_to_ns and +dump_file");
      $finish;
    end
    #(from_ns);
    $dumpfile(file);
    if ($test$plusargs("dump_lane")) $dumpvars(1, chest_tb.dut.g_lane[0].u_lane);
    else $dumpvars(1, chest_tb.dut);
    #(to_ns - from_ns);
    $display("DUMP ports from %0.3f to %0.3f ns", from_ns, $realtime);
    $finish;
  end
endmodule
