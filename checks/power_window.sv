`timescale 1ns/1ps

// Ends the power run at the close of its window, so that the activity file
// covers the window alone. The window opens at the simulator's activity start.
module power_window;
  real close_ns;

  initial begin
    if (!$value$plusargs("power_to_ns=%f", close_ns)) begin
      $error("power_window: no +power_to_ns");
      $finish;
    end
    #(close_ns);
    $display("POWER window closed at %0.3f ns", $realtime);
    $finish;
  end
endmodule
