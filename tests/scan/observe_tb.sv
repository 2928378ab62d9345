// One capture in test mode, fault-free and with one net stuck at the opposite of its
// fault-free value, and the two unloads compared bit by bit
`timescale 1ns / 1ps

module observe_tb;

  // Shift and capture at the tester's 100 MHz
  localparam int PERIOD = 10;

  logic               clock = 1'b0;
  logic               scan_en = 1'b1;
  logic [`CHAINS-1:0] scan_in = '0;
  wire  [`CHAINS-1:0] scan_out;

  int longest;
  bit [31:0] lfsr [`CHAINS];
  bit unload [2][`CHAINS][$];

  `DUT dut (
    .clk_core   (clock),
`ifdef FABRIC_CLOCK
    .clk_fabric (clock),
`endif
    .test_mode  (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Access to the net under test, written by observe.py
  `include "fault_net.svh"

  function automatic bit next_bit(int chain);
    bit out = lfsr[chain][0];
    lfsr[chain] = (lfsr[chain] >> 1) ^ (out ? 32'h80200003 : 32'h0);
    return out;
  endfunction

  task automatic pulse();
    #(PERIOD / 2) clock = 1'b1;
    #(PERIOD / 2) clock = 1'b0;
  endtask

  // Load, capture and unload, with the net stuck or free during the capture
  task automatic capture(int run);
    bit value;
    for (int c = 0; c < `CHAINS; c++)
      lfsr[c] = 32'h1D1A_A0B3 ^ (32'(c) * 32'h9E37_79B9);
    scan_en = 1'b1;
    for (int cycle = 0; cycle < longest; cycle++) begin
      for (int c = 0; c < `CHAINS; c++)
        scan_in[c] = next_bit(c);
      pulse();
    end

    scan_en = 1'b0;
    #1;
    value = fault_value();
    if (run == 1)
      fault_stick(!value);
    $display("observe: run %0d, net %s is %0d in the fault-free capture", run, FAULT_NAME, value);
    pulse();
    if (run == 1)
      fault_free();

    scan_en = 1'b1;
    for (int cycle = 0; cycle < longest; cycle++) begin
      #1;
      for (int c = 0; c < `CHAINS; c++)
        unload[run][c].push_back(scan_out[c]);
      scan_in = '0;
      pulse();
    end
  endtask

  initial begin
    int differences;
    if (!$value$plusargs("longest=%d", longest))
      $fatal(1, "observe: no +longest=N");
    capture(0);
    capture(1);
    differences = 0;
    for (int c = 0; c < `CHAINS; c++)
      for (int cycle = 0; cycle < longest; cycle++)
        if (unload[0][c][cycle] !== unload[1][c][cycle]) begin
          $display("DIFFERENCE chain %0d unload cycle %0d", c, cycle);
          differences++;
        end
    $display("observe: %0d bits of the unload differ", differences);
    $finish;
  end

endmodule
