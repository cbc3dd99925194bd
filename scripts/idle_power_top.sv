// ===========================================================================
// idle_power_top.sv: testbench run that can stop at a set time
// ===========================================================================
`timescale 1ns/1ps

module idle_power_top;

  inkster_fhi_tb bench ();

  // The simulator counts activity up to the end of the run, so the run ends
  // where the measurement window ends
  initial begin
    longint window_end_ps;
    if ($value$plusargs("window_end_ps=%d", window_end_ps)) begin
      #(window_end_ps * 1ps);
      $display("idle_power_top: window closed at %0d ps", window_end_ps);
      $finish;
    end
  end

endmodule
