// The top-level bench with the MBIST controller's broadcast held to the solid background
`timescale 1ns / 1ps

module solid_background_tb;

  duckweed_tb bench ();

  // The controller still steps through its seven backgrounds, so the run keeps its
  // length, but every collar writes and expects all zeros or all ones.
  initial begin
    force bench.dut.u_mbist_controller.mbist_background = 3'd0;
  end

endmodule
