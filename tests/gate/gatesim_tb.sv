// Bench of the whole final netlist: scan, RUNBIST and TAP runs, selected by +test
`timescale 1ns / 1ps

module gatesim_tb;

  // Shift and capture at the tester's 100 MHz, the TAP at 50 MHz and MBIST at
  // clk_core's 1.0625 GHz
  localparam realtime SCAN_PERIOD = 10.0;
  localparam realtime TCK_PERIOD = 20.0;
  localparam realtime CORE_PERIOD = 0.941;
  localparam realtime FABRIC_PERIOD = 2.0;
  localparam int CHAINS = 32;
  localparam int STAGES = 4;

  // Shifts past the longest chain in the flush and walking patterns. The lone bit of
  // a walking pattern follows a chain's length of its background, so that the
  // length is measured from the pattern alone.
  localparam int EXTRA = 64;

  // Spec of the TAP (interface specification, TAP)
  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0010;
  localparam logic [3:0] INSTRUCTION_RUNBIST = 4'b0011;
  localparam logic [3:0] INSTRUCTION_SCAN_MODE = 4'b0100;
  localparam logic [3:0] INSTRUCTION_BYPASS = 4'b1111;
  localparam int RUNBIST_IDLE = 500;

  logic            clk_core = 1'b0;
  logic            clk_fabric = 1'b0;
  logic            rst_core_n = 1'b1;
  logic            rst_fabric_n = 1'b1;
  logic            tck = 1'b0;
  logic            trst_n = 1'b1;
  logic            tms = 1'b1;
  logic            tdi = 1'b0;
  wire             tdo;
  logic            scan_en = 1'b0;
  logic [31:0]     scan_in = '0;
  wire  [31:0]     scan_out;

  logic            fresh_valid = 1'b0;
  logic [1119:0]   fresh_data = '0;
  wire             fresh_ready;
  logic            recirc_valid = 1'b0;
  logic [1119:0]   recirc_data = '0;
  wire             recirc_ready;
  wire             out_valid;
  wire  [1119:0]   out_data;
  logic            pt_in_valid = 1'b0;
  logic [511:0]    pt_in_data = '0;
  wire             pt_out_valid;
  wire  [511:0]    pt_out_data;

  logic            ahb_hsel = 1'b0;
  logic [11:0]     ahb_haddr = '0;
  logic [1:0]      ahb_htrans = '0;
  logic            ahb_hwrite = 1'b0;
  logic [2:0]      ahb_hsize = 3'b010;
  logic [2:0]      ahb_hburst = '0;
  logic [3:0]      ahb_hprot = '0;
  logic [31:0]     ahb_hwdata = '0;
  logic            ahb_hready = 1'b1;
  wire  [31:0]     ahb_hrdata;
  wire             ahb_hreadyout;
  wire             ahb_hresp;

  duckweed dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .fresh_valid   (fresh_valid),
    .fresh_data    (fresh_data),
    .fresh_ready   (fresh_ready),
    .recirc_valid  (recirc_valid),
    .recirc_data   (recirc_data),
    .recirc_ready  (recirc_ready),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .pt_in_valid   (pt_in_valid),
    .pt_in_data    (pt_in_data),
    .pt_out_valid  (pt_out_valid),
    .pt_out_data   (pt_out_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Every scan flop's pins by instance name, written from the netlists
  `include "flops.svh"

  int out;

  function automatic string bits(bit value[$]);
    string text = "";
    foreach (value[i]) begin
      text = {text, value[i] ? "1" : "0"};
    end
    return text;
  endfunction

  // Flop values in the netlist's order, since $fdisplay takes at most 8192 bits
  task automatic write_flops(string label, string pin, bit [FLOPS-1:0] value);
    $fwrite(out, "flops %s %s ", label, pin);
    for (int i = 0; i < FLOPS; i++) begin
      $fwrite(out, "%0d", value[i]);
    end
    $fwrite(out, "\n");
  endtask

  function automatic logic [STAGES-1:0] stage_test_mode();
    return {dut.u_stage3.test_mode, dut.u_stage2.test_mode, dut.u_stage1.test_mode, dut.u_stage0.test_mode};
  endfunction

  // TAP driver
  // TDO changes on the falling edge, so it is read just before the rising edge.
  // Outside Shift-IR and Shift-DR, TDO must be 0.
  bit tap_shifting = 1'b0;
  int tdo_rising_changes = 0;
  int tdo_outside_shift = 0;

  task automatic tap_cycle(bit mode, bit data, output bit sampled);
    tms = mode;
    tdi = data;
    #(TCK_PERIOD / 2);
    sampled = tdo;
    tdo_outside_shift += !tap_shifting && sampled;
    tck = 1'b1;
    #(TCK_PERIOD / 4);
    tdo_rising_changes += tdo != sampled;
    #(TCK_PERIOD / 4);
    tck = 1'b0;
  endtask

  task automatic tap_idle(int count);
    bit ignored;
    repeat (count) begin
      tap_cycle(1'b0, 1'b0, ignored);
    end
  endtask

  // Reset by trst_n, then five cycles of TMS high, ending in Run-Test/Idle
  task automatic tap_reset();
    bit ignored;
    trst_n = 1'b0;
    #(TCK_PERIOD);
    trst_n = 1'b1;
    #(TCK_PERIOD);
    repeat (5) begin
      tap_cycle(1'b1, 1'b0, ignored);
    end
    tap_cycle(1'b0, 1'b0, ignored);
  endtask

  // Shift-IR or Shift-DR from Run-Test/Idle, back to Run-Test/Idle
  task automatic tap_scan(bit instruction_scan, bit data_in[$], output bit data_out[$]);
    bit sampled;
    data_out.delete();
    tap_cycle(1'b1, 1'b0, sampled);
    if (instruction_scan) begin
      tap_cycle(1'b1, 1'b0, sampled);
    end
    tap_cycle(1'b0, 1'b0, sampled);
    tap_cycle(1'b0, 1'b0, sampled);
    tap_shifting = 1'b1;
    foreach (data_in[i]) begin
      tap_cycle(i == data_in.size() - 1, data_in[i], sampled);
      data_out.push_back(sampled);
    end
    tap_shifting = 1'b0;
    tap_cycle(1'b1, 1'b0, sampled);
    tap_cycle(1'b0, 1'b0, sampled);
  endtask

  task automatic tap_instruction(string name, logic [3:0] code);
    bit data_in[$];
    bit data_out[$];
    for (int i = 0; i < 4; i++) begin
      data_in.push_back(code[i]);
    end
    tap_scan(1'b1, data_in, data_out);
    $fdisplay(out, "instruction %s %s", name, bits(data_out));
    $fdisplay(out, "test_mode %s %b", name, stage_test_mode());
  endtask

  // Shifts a known pattern through the selected data register
  task automatic tap_data(string name, int count, int seed);
    bit data_in[$];
    bit data_out[$];
    bit [31:0] value = 32'h9e3779b9 * seed;
    for (int i = 0; i < count; i++) begin
      data_in.push_back(value[i % 32] ^ i[5]);
    end
    tap_scan(1'b0, data_in, data_out);
    $fdisplay(out, "data %s %s %s", name, bits(data_in), bits(data_out));
  endtask

  // Scan
  // Clocks and scan_en change only while the clocks are low, as the tester drives them.
  bit sent [CHAINS][$];
  bit received [CHAINS][$];
  bit [31:0] lfsr [CHAINS];
  int longest;

  function automatic bit next_random(int chain);
    bit value = lfsr[chain][0];
    lfsr[chain] = (lfsr[chain] >> 1) ^ (value ? 32'h80200003 : 32'h0);
    return value;
  endfunction

  function automatic bit pattern_bit(string pattern, int chain, int cycle);
    case (pattern)
      "flush": return cycle[1];
      "walking_one": return cycle == longest + 8 + chain;
      "walking_zero": return cycle != longest + 8 + chain;
      "zero": return 1'b0;
      default: return next_random(chain);
    endcase
  endfunction

  task automatic shift(string pattern, int cycles);
    $fdisplay(out, "phase %s %0d %0d", pattern, sent[0].size(), cycles);
    scan_en = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(pattern, chain, cycle);
        sent[chain].push_back(scan_in[chain]);
      end
      #(SCAN_PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain].push_back(scan_out[chain]);
      end
      #(SCAN_PERIOD / 4);
      clk_core = 1'b1;
      clk_fabric = 1'b1;
      #(SCAN_PERIOD / 2);
      clk_core = 1'b0;
      clk_fabric = 1'b0;
    end
    #(SCAN_PERIOD / 4);
    sample_outputs = ~sample_outputs;
    #(SCAN_PERIOD / 4);
    write_flops(pattern, "q", flop_output);
  endtask

  // One capture cycle on one clock. D is read with scan_en low before the edge,
  // each flop's clock pin in the high phase, and the outputs after it.
  task automatic capture(string clock);
    #(SCAN_PERIOD / 4);
    scan_en = 1'b0;
    #(SCAN_PERIOD / 4);
    sample_inputs = ~sample_inputs;
    #0.001;
    if (clock == "clk_core") begin
      clk_core = 1'b1;
    end else begin
      clk_fabric = 1'b1;
    end
    #(SCAN_PERIOD / 4);
    sample_clocks = ~sample_clocks;
    #(SCAN_PERIOD / 4);
    clk_core = 1'b0;
    clk_fabric = 1'b0;
    #(SCAN_PERIOD / 4);
    sample_outputs = ~sample_outputs;
    #(SCAN_PERIOD / 4);
    $fdisplay(out, "capture %s", clock);
    write_flops(clock, "d", flop_input);
    write_flops(clock, "clock", flop_clock);
    write_flops(clock, "q", flop_output);
    scan_en = 1'b1;
  endtask

  task automatic test_scan();
    string path;
    int file;
    int length;
    int inverting;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "gatesim: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "gatesim: cannot open %s", path);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d", length, inverting) != 2) begin
        $fatal(1, "gatesim: %s: no length for chain %0d", path, chain);
      end
      longest = length > longest ? length : longest;
      lfsr[chain] = 32'h1d1aa0b3 ^ (chain * 32'h9e3779b9);
    end
    $fclose(file);

    // Functional inputs at random values for the captures
    fresh_valid = 1'($urandom());
    recirc_valid = 1'($urandom());
    pt_in_valid = 1'($urandom());
    for (int i = 0; i < 1120; i += 32) begin
      fresh_data[i +: 32] = $urandom();
      recirc_data[i +: 32] = $urandom();
    end
    for (int i = 0; i < 512; i += 32) begin
      pt_in_data[i +: 32] = $urandom();
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'($urandom());
    ahb_haddr = 12'($urandom());
    ahb_hwdata = $urandom();

    // Test mode from the TAP, which stays in Run-Test/Idle with SCAN_MODE
    tap_reset();
    tap_instruction("SCAN_MODE", INSTRUCTION_SCAN_MODE);

    shift("flush", longest + EXTRA);
    shift("walking_one", 2 * longest + CHAINS + EXTRA);
    shift("walking_zero", 2 * longest + CHAINS + EXTRA);
    shift("load_core", longest);
    capture("clk_core");
    shift("load_fabric", longest);
    capture("clk_fabric");
    shift("zero", longest);
    $fdisplay(out, "test_mode end %b", stage_test_mode());

    for (int chain = 0; chain < CHAINS; chain++) begin
      $fdisplay(out, "sent %0d %s", chain, bits(sent[chain]));
      $fdisplay(out, "received %0d %s", chain, bits(received[chain]));
    end
  endtask

  // TAP
  task automatic test_tap();
    bit data_in[$];
    bit data_out[$];

    // IDCODE after reset, then the IR's length and capture
    tap_reset();
    $fdisplay(out, "test_mode reset %b", stage_test_mode());
    tap_data("IDCODE_RESET", 64, 1);
    for (int i = 0; i < 8; i++) begin
      data_in.push_back(i < 4 ? i[0] ^ i[1] : 1'b1);
    end
    tap_scan(1'b1, data_in, data_out);
    $fdisplay(out, "instruction_register %s %s", bits(data_in), bits(data_out));
    tap_data("BYPASS", 16, 2);

    tap_instruction("IDCODE", INSTRUCTION_IDCODE);
    tap_data("IDCODE", 64, 3);
    tap_instruction("UNUSED", 4'b0110);
    tap_data("UNUSED", 16, 4);

    // Test mode follows SCAN_MODE at every stage
    tap_instruction("SCAN_MODE", INSTRUCTION_SCAN_MODE);
    tap_idle(4);
    $fdisplay(out, "test_mode idle %b", stage_test_mode());
    tap_data("SCAN_MODE", 16, 5);
    $fdisplay(out, "test_mode after_shift %b", stage_test_mode());
    tap_instruction("BYPASS", INSTRUCTION_BYPASS);
    tap_instruction("SCAN_MODE_AGAIN", INSTRUCTION_SCAN_MODE);
    trst_n = 1'b0;
    #(TCK_PERIOD);
    $fdisplay(out, "test_mode trst %b", stage_test_mode());
    trst_n = 1'b1;
    #(TCK_PERIOD);
  endtask

  // RUNBIST
  task automatic test_runbist();
    fork
      forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
      forever #(FABRIC_PERIOD / 2) clk_fabric = ~clk_fabric;
    join_none

    // Resets past their minimum lengths, then the core's initialisation
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    trst_n = 1'b0;
    #(TCK_PERIOD * 2);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    trst_n = 1'b1;
    tap_reset();
    for (int cycle = 0; cycle < 1000 && !fresh_ready; cycle++) begin
      @(posedge clk_core);
    end
    $fdisplay(out, "ready %b", fresh_ready);

    tap_instruction("RUNBIST", INSTRUCTION_RUNBIST);
    tap_idle(RUNBIST_IDLE - 1);
    $fdisplay(out, "ready_during_run %b", fresh_ready);
    tap_data("RUNBIST", 52, 6);
  endtask

  initial begin
    string test;
    string path;

    if (!$value$plusargs("test=%s", test) || !$value$plusargs("out=%s", path)) begin
      $fatal(1, "gatesim: needs +test=NAME and +out=FILE");
    end
    out = $fopen(path, "w");
    if (out == 0) begin
      $fatal(1, "gatesim: cannot write %s", path);
    end
    case (test)
      "scan": test_scan();
      "tap": test_tap();
      "runbist": test_runbist();
      default: $fatal(1, "gatesim: unknown test %s", test);
    endcase
    $fdisplay(out, "tdo %0d %0d", tdo_rising_changes, tdo_outside_shift);
    $fdisplay(out, "end");
    $fclose(out);
    $finish;
  end

  // Watchdog
  initial begin
    #1ms;
    $fatal(1, "gatesim: watchdog at 1 ms");
  end

endmodule
