// Control outputs of duckweed after resets of minimum length
`timescale 1ns / 1ps

module duckweed_reset_tb;

  // Clocks and minimum reset lengths of the Duckweed-INA interface specification
  // (sections Ports and Resets)
  localparam realtime CORE_PERIOD = 0.94118;
  localparam realtime FABRIC_PERIOD = 2.0;
  localparam realtime TAP_PERIOD = 20.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int TAP_RESET_CYCLES = 1;
  localparam int BUS_LATENCY = 5;

  // The window runs past the 64-cycle initialisation, until both readys have risen.
  localparam int CHECK_CYCLES = 150;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic tck = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic trst_n = 1'b0;
  logic pt_in_valid = 1'bx;
  int   core_edges = 0;

  wire          fresh_ready;
  wire          recirc_ready;
  wire          out_valid;
  wire [1119:0] out_data;
  wire          pt_out_valid;
  wire [511:0]  pt_out_data;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire [31:0]   ahb_hrdata;
  wire          tdo;
  wire [31:0]   scan_out;

  duckweed dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .fresh_valid   (1'b0),
    .fresh_ready   (fresh_ready),
    .fresh_data    ('0),
    .recirc_valid  (1'b0),
    .recirc_ready  (recirc_ready),
    .recirc_data   ('0),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .pt_in_valid   (pt_in_valid),
    .pt_in_data    ('0),
    .pt_out_valid  (pt_out_valid),
    .pt_out_data   (pt_out_data),
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (tdo),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(FABRIC_PERIOD / 2) clk_fabric = ~clk_fabric;
  always #(TAP_PERIOD / 2) tck = ~tck;
  always @(posedge clk_core) core_edges++;

  // Checks
  // Each output is sampled from the release of its clock's reset, at the falling edge of
  // that clock, and TDO at the rising edge of tck since it changes on the falling one.
  // pt_out_valid is sampled from five edges after pt_in_valid is driven.
  localparam int OUTPUTS = 7;
  string names [OUTPUTS] = '{"fresh_ready", "recirc_ready", "out_valid", "pt_out_valid",
                             "ahb_hreadyout", "ahb_hresp", "tdo"};
  int samples [OUTPUTS];
  int unknown [OUTPUTS];
  bit done = 1'b0;

  task automatic sample(int index, logic value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        $display("UNKNOWN %s = %b at %0t ps", names[index], value, $time);
      end
      unknown[index]++;
    end
  endtask

  // Resets, all asserted at power-up and each released after its minimum length
  // The bus registers have no reset, so pt_in_valid stays unknown until the core reset
  // is released.
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    pt_in_valid = 1'b0;
  end

  initial begin
    repeat (FABRIC_RESET_CYCLES) @(posedge clk_fabric);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
  end

  initial begin
    repeat (TAP_RESET_CYCLES) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
  end

  always @(negedge clk_core) begin
    if (rst_core_n) begin
      pt_in_valid <= $urandom_range(1);
    end
  end

  // Core domain and the pass-through bus
  initial begin
    int released;
    int ready_cycle;
    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
    end
    wait (rst_core_n);
    released = core_edges;
    ready_cycle = -1;
    repeat (CHECK_CYCLES) begin
      @(negedge clk_core);
      sample(0, fresh_ready);
      sample(1, recirc_ready);
      sample(2, out_valid);
      if (core_edges - released >= BUS_LATENCY) begin
        sample(3, pt_out_valid);
      end
      if (ready_cycle < 0 && fresh_ready === 1'b1 && recirc_ready === 1'b1) begin
        ready_cycle = core_edges - released;
      end
    end
    done = 1'b1;
    if (ready_cycle < 0) begin
      $display("NOTE the readys did not rise within %0d cycles of the core reset's release", CHECK_CYCLES);
    end else begin
      $display("NOTE both readys high %0d clk_core cycles after the core reset's release", ready_cycle);
    end
    report();
    $finish;
  end

  // Fabric domain
  initial begin
    wait (rst_fabric_n);
    while (!done) begin
      @(negedge clk_fabric);
      sample(4, ahb_hreadyout);
      sample(5, ahb_hresp);
    end
  end

  // TAP
  initial begin
    wait (trst_n);
    while (!done) begin
      @(posedge tck);
      sample(6, tdo);
    end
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
    $display("reset: duckweed: %0d control outputs checked, %0d unknown", OUTPUTS, failed);
  endtask

endmodule
