// Scan shift through every chain, against the lengths and inversions of the chain map
`timescale 1ns / 1ps

module shift_tb;

  // Shift at the tester's 100 MHz. The pattern runs this far beyond the longest chain,
  // which leaves enough bits to find the length of a chain that misses its own.
  localparam int PERIOD = 10;
  localparam int EXTRA = 200;

  logic               clock = 1'b0;
  logic [`CHAINS-1:0] scan_in = '0;
  wire  [`CHAINS-1:0] scan_out;

  int length [`CHAINS];
  bit inverting [`CHAINS];
  bit sent [`CHAINS][$];
  bit received [`CHAINS][$];

  `DUT dut (
    .clk_core   (clock),
`ifdef FABRIC_CLOCK
    .clk_fabric (clock),
`endif
`ifdef TEST_MODE
    .test_mode  (1'b1),
`endif
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Pattern
  // One 32-bit Galois LFSR a chain, seeded apart
  bit [31:0] lfsr [`CHAINS];

  function automatic string polarity(bit inverted);
    return inverted ? "inverting" : "not inverting";
  endfunction

  function automatic bit next_bit(int chain);
    bit out = lfsr[chain][0];
    lfsr[chain] = (lfsr[chain] >> 1) ^ (out ? 32'h80200003 : 32'h0);
    return out;
  endfunction

  // Delay and inversion at which a chain's output matches the pattern, or -1
  function automatic int delivered(int chain, int cycles, output bit inverted);
    for (int delay = 1; delay + EXTRA / 2 <= cycles; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit match = 1'b1;
        for (int cycle = delay; cycle < cycles && match; cycle++) begin
          match = received[chain][cycle] == (sent[chain][cycle - delay] ^ flip[0]);
        end
        if (match) begin
          inverted = flip[0];
          return delay;
        end
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  initial begin
    string path;
    int file;
    int longest;
    int cycles;
    int failing;
    int count;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "shift: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "shift: cannot open %s", path);
    end
    longest = 0;
    for (int chain = 0; chain < `CHAINS; chain++) begin
      int flip;
      count = $fscanf(file, "%d %d", length[chain], flip);
      if (count != 2 || length[chain] < 1) begin
        $fatal(1, "shift: %s: no length and inversion for chain %0d", path, chain);
      end
      inverting[chain] = flip != 0;
      longest = length[chain] > longest ? length[chain] : longest;
      lfsr[chain] = 32'h1d1aa0b3 ^ (chain * 32'h9e3779b9);
    end
    $fclose(file);
    cycles = longest + EXTRA;

    // Low phase first: the clock gates open on scan_en and the lockup latches pass
    #(PERIOD / 2);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < `CHAINS; chain++) begin
        scan_in[chain] = next_bit(chain);
        sent[chain].push_back(scan_in[chain]);
      end
      #(PERIOD / 4);
      for (int chain = 0; chain < `CHAINS; chain++) begin
        received[chain].push_back(scan_out[chain]);
      end
      #(PERIOD / 4) clock = 1'b1;
      #(PERIOD / 2) clock = 1'b0;
    end

    // Checks
    // After N shifts a chain of N flops shows the first bit shifted in.
    failing = 0;
    for (int chain = 0; chain < `CHAINS; chain++) begin
      int errors;
      int delay;
      bit inverted;
      errors = 0;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (received[chain][cycle] != (sent[chain][cycle - length[chain]] ^ inverting[chain])) begin
          errors++;
        end
      end
      if (errors == 0) begin
        $display("PASS chain %0d: %0d flops, %s", chain, length[chain], polarity(inverting[chain]));
        continue;
      end
      failing++;
      delay = delivered(chain, cycles, inverted);
      if (delay < 0) begin
        $display("FAIL chain %0d: %0d of %0d bits wrong, and the pattern comes out at no length",
                 chain, errors, cycles - length[chain]);
      end else begin
        $display("FAIL chain %0d: delivers after %0d shifts, %s; the chain map gives %0d, %s",
                 chain, delay, polarity(inverted), length[chain], polarity(inverting[chain]));
      end
    end
    $display("shift: %0d chains, %0d failing, %0d shifts", `CHAINS, failing, cycles);
    if (failing != 0) begin
      $fatal(1, "shift: %0d chains failing", failing);
    end
    $finish;
  end

endmodule
