`timescale 1ns/1ps
// ===========================================================================
// activity_window.sv -- testbench run cut at the end of its load window
// ===========================================================================

module activity_window;

  ferret_iser_tb bench ();

  initial begin : window
    real end_ns;
    if (!$value$plusargs("window_end_ns=%f", end_ns)) begin
      $display("WINDOW FAIL: no window_end_ns");
      $finish;
    end
    #(end_ns);
    $display("WINDOW END %0.3f ns", $realtime);
    $finish;
  end

endmodule
