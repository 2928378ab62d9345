// Control outputs of duckweed_stage after a reset of minimum length
`timescale 1ns / 1ps

module duckweed_stage_reset_tb;

  // rst_n follows the top's synchronised core reset, which is low for as many cycles as
  // rst_core_n, at least 8 (Duckweed-INA interface specification, section Resets).
  localparam realtime CORE_PERIOD = 0.94118;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 40;
  localparam int BUS_LATENCY = 1;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic bus_in_valid = 1'bx;
  int   edges = 0;

  wire       vec_out_valid;
  wire       bus_out_valid;
  wire [3:0] mbist_fail;
  wire [511:0] bus_out_data;
  wire [1119:0] vec_out_data;
  wire [31:0] scan_out;

  duckweed_stage dut (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .stage_index      (2'd0),
    .vec_in_valid     (1'b0),
    .vec_in_data      ('0),
    .vec_out_valid    (vec_out_valid),
    .vec_out_data     (vec_out_data),
    .bus_in_valid     (bus_in_valid),
    .bus_in_data      ('0),
    .bus_out_valid    (bus_out_valid),
    .bus_out_data     (bus_out_data),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out),
    .mbist_enable     (1'b0),
    .mbist_read       (1'b0),
    .mbist_write      (1'b0),
    .mbist_address    (7'd0),
    .mbist_background (3'd0),
    .mbist_invert     (1'b0),
    .mbist_clear      (1'b0),
    .mbist_fail       (mbist_fail)
  );

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always @(posedge clk_core) edges++;

  // Checks
  // Each output is sampled at every falling edge of its clock from the moment it must be
  // known: the reset outputs from the release, the bus valid one register after the bus
  // input is driven.
  localparam int OUTPUTS = 6;
  string names [OUTPUTS] = '{"vec_out_valid", "bus_out_valid", "mbist_fail[0]", "mbist_fail[1]",
                             "mbist_fail[2]", "mbist_fail[3]"};
  int samples [OUTPUTS];
  int unknown [OUTPUTS];

  task automatic sample(int index, logic value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        $display("UNKNOWN %s = %b at %0t ps", names[index], value, $time);
      end
      unknown[index]++;
    end
  endtask

  // Reset and the bus input
  // The bus register has no reset, so its input stays unknown until the reset is released.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_n = 1'b1;
    bus_in_valid = 1'b0;
  end

  always @(negedge clk_core) begin
    if (rst_n) begin
      bus_in_valid <= $urandom_range(1);
    end
  end

  initial begin
    int released;
    foreach (samples[index]) begin
      samples[index] = 0;
      unknown[index] = 0;
    end
    wait (rst_n);
    released = edges;
    repeat (CHECK_CYCLES) begin
      @(negedge clk_core);
      sample(0, vec_out_valid);
      if (edges - released >= BUS_LATENCY) begin
        sample(1, bus_out_valid);
      end
      for (int m = 0; m < 4; m++) begin
        sample(2 + m, mbist_fail[m]);
      end
    end
    report();
    $finish;
  end

  task automatic report();
    int failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (samples[index] == 0 || unknown[index] != 0) begin
        $display("FAIL %s: unknown in %0d of %0d samples", names[index], unknown[index], samples[index]);
        failed++;
      end else begin
        $display("PASS %s: known in %0d samples", names[index], samples[index]);
      end
    end
    $display("reset: duckweed_stage: %0d control outputs checked, %0d unknown", OUTPUTS, failed);
  endtask

endmodule
