Release 1.2 on release 1.1's RTL, bench and reference model: COUNTERS at 0x024 with FREEZE and CLEAR, and ID 0x4457_0101.
make -f flow/patch.mk patch-source applies it with patch -p1 to a copy of rtl, tb, model and sim.

diff --git a/model/README.rst b/model/README.rst
index 3ad2845..11bbe77 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -70,8 +70,10 @@ Call                                 Effect
                                      ``Result(data, action, unknown)``
 ``clear_slot(slot)``                 Zeroes both bitmap words and the four completion flags
 ``write_job(index, value)``          Job entry in the JOB register layout, ``False`` if refused
-``read_register(address)``           ``(okay, data)`` for ID, STATUS, TABLE, counters and JOB
-``write_register(address, value)``   ``okay`` for SLOT_CLEAR, TABLE, JOB and read-only registers
+``read_register(address)``           ``(okay, data)`` for ID, STATUS, TABLE, counters, COUNTERS
+                                     and JOB
+``write_register(address, value)``   ``okay`` for SLOT_CLEAR, TABLE, COUNTERS, JOB and read-only
+                                     registers
 ``reset()``                          Core reset and initialisation
 ``make_pass``, ``get_field``         Build and decode passes
 ===================================  ==========================================================
@@ -87,9 +89,11 @@ writes, a full round with a retransmission before and after completion, a retran
 of the old round after the other worker has moved to the other pool, a round of 12
 elements whose later UNICAST of 32 elements returns the older sums above element 11,
 the second pass tracked on its own, four refused passes, a FORWARD pass, a slot clear,
-the late-copy sequence below, and the counters. With a planted fault (a first
-contribution adding to known sums instead of overwriting them) it reported 2 mismatches
-and exited with 1.
+the late-copy sequence below, and the counters. Then it writes COUNTERS (release 1.2) with
+0b01, 0b11 and 0b10 around passes, and checks FREEZE and the counters after each write and
+after a core reset. With a planted fault (a first contribution adding to known sums
+instead of overwriting them) it reported 2 mismatches and exited with 1. Counters that
+count while frozen gave 5 mismatches, and the ID of release 1.1 gave 1.
 
 Decisions
 ---------
diff --git a/model/duckweed_model.py b/model/duckweed_model.py
index 6c91746..db7c7c8 100644
--- a/model/duckweed_model.py
+++ b/model/duckweed_model.py
@@ -112,8 +112,11 @@ REGISTER_MULTICAST = 0x014
 REGISTER_UNICAST = 0x018
 REGISTER_DUPLICATE = 0x01C
 REGISTER_ERROR = 0x020
+REGISTER_COUNTERS = 0x024
 REGISTER_JOB_BASE = 0x400
-ID_VALUE = 0x4457_0100
+ID_VALUE = 0x4457_0101
+COUNTERS_FREEZE = 1 << 0
+COUNTERS_CLEAR = 1 << 1
 
 COUNTER_REGISTERS = {
     REGISTER_ACCEPTED: "accepted",
@@ -187,6 +190,7 @@ class DuckweedModel:
     def reset(self):
         """Core reset followed by the initialisation."""
         self.counters = dict.fromkeys(COUNTER_REGISTERS.values(), 0)
+        self.freeze = False
         self.table_cleared = False
         # The sum memories are not initialised, so their content is unknown (None)
         self.sums = [
@@ -242,6 +246,8 @@ class DuckweedModel:
             return True, int(self.table_cleared)
         if address in COUNTER_REGISTERS:
             return True, self.counters[COUNTER_REGISTERS[address]]
+        if address == REGISTER_COUNTERS:
+            return True, int(self.freeze)
         if REGISTER_JOB_BASE <= address < REGISTER_JOB_BASE + 4 * JOBS:
             return True, self.read_job((address - REGISTER_JOB_BASE) // 4)
         return False, 0
@@ -259,6 +265,11 @@ class DuckweedModel:
             if value & 1:
                 self.table_cleared = False
             return True
+        if address == REGISTER_COUNTERS:
+            if value & COUNTERS_CLEAR:
+                self.counters = dict.fromkeys(COUNTER_REGISTERS.values(), 0)
+            self.freeze = bool(value & COUNTERS_FREEZE)
+            return True
         if REGISTER_JOB_BASE <= address < REGISTER_JOB_BASE + 4 * JOBS:
             return self.write_job((address - REGISTER_JOB_BASE) // 4, value)
         return False
@@ -266,7 +277,8 @@ class DuckweedModel:
     # Passes
 
     def _count(self, name):
-        self.counters[name] = (self.counters[name] + 1) & 0xFFFF_FFFF
+        if not self.freeze:
+            self.counters[name] = (self.counters[name] + 1) & 0xFFFF_FFFF
 
     def _with_sums(self, data, sums, elements):
         unknown = 0
@@ -446,8 +458,36 @@ def _self_test():
     expected_counters = {"accepted": 22, "multicast": 5, "unicast": 4, "duplicate": 1, "error": 4}
     for address, name in COUNTER_REGISTERS.items():
         check(f"counter {name}", model.read_register(address), (True, expected_counters[name]))
-    check("ID", model.read_register(REGISTER_ID), (True, ID_VALUE))
+    check("ID", model.read_register(REGISTER_ID), (True, 0x4457_0101))
     check("unmapped address", model.read_register(0x100), (False, 0))
+    check("unmapped address after COUNTERS", model.read_register(0x028), (False, 0))
+
+    # COUNTERS: 0b01 freezes without a clear, bits 31:2 are ignored and read 0
+    check("FREEZE after reset", model.read_register(REGISTER_COUNTERS), (True, 0))
+    check("write 0b01", model.write_register(REGISTER_COUNTERS, 0xFFFF_FFFD), True)
+    check("FREEZE after 0b01", model.read_register(REGISTER_COUNTERS), (True, 1))
+    expect("frozen, worker 0", aggregation(a, 0, 0), ACTION_UNICAST)
+    expect("frozen, refused", aggregation(a, 2, 0), ACTION_ERROR)
+    for address, name in COUNTER_REGISTERS.items():
+        check(f"counter {name} frozen", model.read_register(address), (True, expected_counters[name]))
+
+    # 0b11 clears and freezes, 0b10 clears and unfreezes
+    check("write 0b11", model.write_register(REGISTER_COUNTERS, 0b11), True)
+    expect("cleared and frozen, worker 0", aggregation(a, 0, 0), ACTION_UNICAST)
+    for address, name in COUNTER_REGISTERS.items():
+        check(f"counter {name} after 0b11", model.read_register(address), (True, 0))
+    check("FREEZE after 0b11", model.read_register(REGISTER_COUNTERS), (True, 1))
+    check("write 0b10", model.write_register(REGISTER_COUNTERS, 0b10), True)
+    check("FREEZE after 0b10", model.read_register(REGISTER_COUNTERS), (True, 0))
+    expect("counting, worker 0", aggregation(a, 0, 0), ACTION_UNICAST)
+    check("accepted after 0b10", model.read_register(REGISTER_ACCEPTED), (True, 1))
+    check("unicast after 0b10", model.read_register(REGISTER_UNICAST), (True, 1))
+
+    # The core reset clears FREEZE and the counters
+    model.write_register(REGISTER_COUNTERS, 0b01)
+    model.reset()
+    check("FREEZE after a core reset", model.read_register(REGISTER_COUNTERS), (True, 0))
+    check("accepted after a core reset", model.read_register(REGISTER_ACCEPTED), (True, 0))
 
     for failure in failures:
         print(f"MISMATCH {failure}")
diff --git a/rtl/duckweed.sv b/rtl/duckweed.sv
index ec8aeaa..4a06fd6 100644
--- a/rtl/duckweed.sv
+++ b/rtl/duckweed.sv
@@ -112,6 +112,8 @@ module duckweed
   logic [31:0]                     unicast_count;
   logic [31:0]                     duplicate_count;
   logic [31:0]                     error_count;
+  logic                            counters_freeze;
+  logic                            counters_clear;
 
   // Register access
   logic                            fabric_request;
@@ -375,6 +377,8 @@ module duckweed
   duckweed_event_counters u_event_counters (
     .clk_core        (clk_core),
     .rst_n           (core_reset_n),
+    .freeze          (counters_freeze),
+    .clear           (counters_clear),
     .accepted_event  (grant_valid),
     .decision_valid  (vec_valid_0),
     .decision_data   (vec_data_0),
@@ -409,6 +413,8 @@ module duckweed
     .unicast_count               (unicast_count),
     .duplicate_count             (duplicate_count),
     .error_count                 (error_count),
+    .counters_freeze             (counters_freeze),
+    .counters_clear              (counters_clear),
     .register_request_valid      (register_request_valid),
     .register_request_write      (register_request_write),
     .register_request_address    (register_request_address),
diff --git a/rtl/duckweed_ahb_slave.sv b/rtl/duckweed_ahb_slave.sv
index 0197e5d..7b92049 100644
--- a/rtl/duckweed_ahb_slave.sv
+++ b/rtl/duckweed_ahb_slave.sv
@@ -38,7 +38,7 @@ module duckweed_ahb_slave (
   input  logic        response_error
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4457_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4457_0101;
   localparam logic [2:0] SIZE_WORD = 3'b010;
 
   // States, encoded as {hresp, hreadyout}
@@ -83,7 +83,7 @@ module duckweed_ahb_slave (
   assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
   assign word_access = ahb_hsize == SIZE_WORD && ahb_haddr[1:0] == 2'b00;
   assign local_register = ahb_haddr[11:3] == 9'd0;
-  assign control_register = ahb_haddr[11:6] == 6'd0 && ahb_haddr[5:2] >= 4'd2 && ahb_haddr[5:2] <= 4'd8;
+  assign control_register = ahb_haddr[11:6] == 6'd0 && ahb_haddr[5:2] >= 4'd2 && ahb_haddr[5:2] <= 4'd9;
   assign job_register = ahb_haddr[11:8] == 4'h4;
 
   assign raise_request = state == STATE_CORE_WAIT && !fabric_request && core_ready_sync && !acknowledge_sync;
diff --git a/rtl/duckweed_core_control.sv b/rtl/duckweed_core_control.sv
index f823293..518b22a 100644
--- a/rtl/duckweed_core_control.sv
+++ b/rtl/duckweed_core_control.sv
@@ -2,7 +2,9 @@
 // MBIST request, the initialisation takes one grant slot per cycle for 64
 // cycles, each clearing a job entry, a bitmap word and its two flags. In run, a
 // job table access takes one bubble and a slot clear two, and every other
-// register is answered at the edge after the request.
+// register is answered at the edge after the request. COUNTERS holds the event
+// counters' FREEZE bit, and a write with CLEAR set clears them at the edge that
+// takes it.
 module duckweed_core_control
   import duckweed_pkg::*;
 (
@@ -32,6 +34,8 @@ module duckweed_core_control
   input  logic [31:0]                     unicast_count,
   input  logic [31:0]                     duplicate_count,
   input  logic [31:0]                     error_count,
+  output logic                            counters_freeze,
+  output logic                            counters_clear,
 
   input  logic                            register_request_valid,
   input  logic                            register_request_write,
@@ -64,6 +68,7 @@ module duckweed_core_control
   localparam logic [9:0] WORD_UNICAST = 10'h006;
   localparam logic [9:0] WORD_DUPLICATE = 10'h007;
   localparam logic [9:0] WORD_ERROR = 10'h008;
+  localparam logic [9:0] WORD_COUNTERS = 10'h009;
   localparam logic [3:0] JOB_PAGE = 4'h4;
 
   mode_t                           mode_q;
@@ -73,6 +78,8 @@ module duckweed_core_control
   logic                            init_operation;
   logic                            init_done;
   logic                            table_clear;
+  logic                            counters_write;
+  logic                            counters_freeze_q;
 
   logic [9:0]                      request_word;
   logic                            serving;
@@ -168,7 +175,8 @@ module duckweed_core_control
   assign job_access = register_request_address[11:8] == JOB_PAGE;
   assign counter_access = request_word >= WORD_ACCEPTED && request_word <= WORD_ERROR;
   assign aligned = register_request_address[1:0] == 2'b00;
-  assign mapped = aligned && (job_access || counter_access || request_word == WORD_SLOT_CLEAR || request_word == WORD_TABLE);
+  assign mapped = aligned && (job_access || counter_access || request_word == WORD_SLOT_CLEAR || request_word == WORD_TABLE ||
+                  request_word == WORD_COUNTERS);
   assign request_worker_count = register_request_write_data[JOB_WORKER_COUNT +: WORKER_COUNT_WIDTH];
   assign worker_count_bad = request_worker_count == '0 || request_worker_count > WORKER_COUNT_WIDTH'(WORKERS);
 
@@ -185,6 +193,7 @@ module duckweed_core_control
       WORD_UNICAST: immediate_read_data = unicast_count;
       WORD_DUPLICATE: immediate_read_data = duplicate_count;
       WORD_ERROR: immediate_read_data = error_count;
+      WORD_COUNTERS: immediate_read_data = {31'd0, counters_freeze_q};
       default: immediate_read_data = '0;
     endcase
   end
@@ -202,6 +211,22 @@ module duckweed_core_control
     end
   end
 
+  // COUNTERS.FREEZE and CLEAR
+  // Every write sets FREEZE to its bit 0. CLEAR acts at the edge that takes the
+  // write, ahead of any event at that edge.
+  assign counters_write = register_request_valid && serving && aligned && register_request_write && request_word == WORD_COUNTERS;
+  assign counters_clear = counters_write && register_request_write_data[1];
+
+  always_ff @(posedge clk_core) begin
+    if (!rst_n) begin
+      counters_freeze_q <= 1'b0;
+    end else if (counters_write) begin
+      counters_freeze_q <= register_request_write_data[0];
+    end
+  end
+
+  assign counters_freeze = counters_freeze_q;
+
   // Bubble operations
   always_ff @(posedge clk_core) begin
     if (!rst_n) begin
diff --git a/rtl/duckweed_event_counters.sv b/rtl/duckweed_event_counters.sv
index dccb9c2..e6dcd3e 100644
--- a/rtl/duckweed_event_counters.sv
+++ b/rtl/duckweed_event_counters.sv
@@ -1,4 +1,5 @@
-// Event counters, 32 bits wrapping, cleared by the core reset only.
+// Event counters, 32 bits wrapping, cleared by the core reset or by a write of
+// COUNTERS.CLEAR, and held while COUNTERS.FREEZE is set.
 // The action of a pass is final once the ingress has written it at edge 3, so we
 // take the events there and delay them to the edge at which the pass leaves. The
 // counters then sit beside the register port, and no event crosses the die.
@@ -8,6 +9,9 @@ module duckweed_event_counters
   input  logic                    clk_core,
   input  logic                    rst_n,
 
+  input  logic                    freeze,
+  input  logic                    clear,
+
   input  logic                    accepted_event,
   input  logic                    decision_valid,
   input  logic [PHV_WIDTH-1:0]    decision_data,
@@ -60,14 +64,16 @@ module duckweed_event_counters
   assign duplicate_event = delay_line[LEAVE_DELAY - 1][2];
   assign error_event = delay_line[LEAVE_DELAY - 1][3];
 
+  // A clear wins over an event at the same edge, and a frozen counter
+  // drops its events
   always_ff @(posedge clk_core) begin
-    if (!rst_n) begin
+    if (!rst_n || clear) begin
       accepted_count <= '0;
       multicast_count <= '0;
       unicast_count <= '0;
       duplicate_count <= '0;
       error_count <= '0;
-    end else begin
+    end else if (!freeze) begin
       if (accepted_event) begin
         accepted_count <= accepted_count + 32'd1;
       end
diff --git a/tb/README.rst b/tb/README.rst
index 4df314b..8b65b47 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -35,6 +35,11 @@ Registers            OKAY or ERROR by the register map and the core state, the t
                      ERROR shape, at most one wait state for ID and STATUS, read data. A
                      counter must read a value that the bench counted at some edge of the
                      access, within two cycles.
+COUNTERS             The bench follows every COUNTERS write. It takes each clear, freeze and
+                     unfreeze at the earliest and at the latest edge of the write's access
+                     window, so a counter read must lie between the two counts that result.
+                     A frozen counter must read exactly what it read last, and COUNTERS must
+                     read FREEZE in bit 0 and 0 elsewhere.
 Pass-through bus     ``pt_out`` equals ``pt_in`` of five cycles earlier, valid and all 512 data
                      bits, in every cycle including resets and MBIST.
 TAP                  TDO against the bench's own TAP model at every rising edge of ``tck``:
@@ -165,18 +170,17 @@ Plusargs                          What it checks
                                   eighth of its rate, so that the fabric side sees the
                                   acknowledge within one ``clk_core`` cycle. Each read returns
                                   other data than the access before it.
-``+test=mbist``                   RUNBIST through the TAP in mid-traffic, with UNICAST passes on  MBIST, TAP, Registers               R5, R6
-                                  the first and last sum addresses in flight, AHB accesses
-                                  during MBIST (ERROR, CORE_READY 0), status 0xC0000,
-                                  TABLE.CLEARED, job table cleared, reprogramming and first
-                                  rounds over the march data. The status is held, then cleared
-                                  by a core reset.
-``+test=mbist``                   The same with a stuck bit planted in stage 2 sum memory 1, and  Simulation models of the memories,  R5, N3
-``+stuck_instance=``              bits 12 and 13 of word 59 shorted in each of stage 0's four     MBIST
-``u_stage2.gen_lane_pair[1]``     sum memories. The status must be 0x8020F, fail bits 0 to 3 and
-``+stuck_bit=5 +stuck_value=1``   9. Only the seven backgrounds find the short, and each
-``+memory_short=``                collar must report its own macro. The bench masks elements 18
-``u_stage0:59:12:13``             and 19, whose sums the stuck bit corrupts.
+``+test=mbist``                   RUNBIST through the TAP in mid-traffic, with UNICAST passes on  MBIST, TAP, Registers, Simulation   R5, R6, N3
+``+stuck_instance=``              the first and last sum addresses in flight, AHB accesses        models of the memories
+``u_stage2.gen_lane_pair[1]``     during MBIST (ERROR, CORE_READY 0), a stuck bit planted in
+``+stuck_bit=5 +stuck_value=1``   stage 2 sum memory 1, and bits 12 and 13 of word 59 shorted in
+``+memory_short=``                each of stage 0's four sum memories. The status must be
+``u_stage0:59:12:13``             0x8020F, fail bits 0 to 3 and 9. Only the seven backgrounds
+                                  find the short, and each collar must report its own macro.
+                                  The bench masks elements 18 and 19, whose sums the stuck bit
+                                  corrupts. TABLE.CLEARED, the job table cleared, and
+                                  reprogramming follow. The status is held, then cleared by a
+                                  core reset.
 ``+test=tap``                     IDCODE 0x1D1AA0B3 and its length, IR capture 0001 and its       TAP, Test mode and scan             N4
                                   length, Pause-DR, BYPASS and every unused code, five TMS
                                   cycles to Test-Logic-Reset, SCAN_MODE (memories kept, core
@@ -194,13 +198,27 @@ Plusargs                          What it checks
 ``+test=random``                  6,000 passes on 16 slots of six jobs from both ports, with      Aggregation rule, Passes that meet  R4, R6, R7
                                   random pools, workers, counts and refusals, while job writes,
                                   slot clears and register reads run in between.
+``+test=counters``                Release 1.2's COUNTERS register. ID 0x44570101, FREEZE 0 after  Registers, Counter freeze and       \-
+                                  the power-up reset, bits 31:2 ignored and read as 0, and the    clear, Resets, MBIST
+                                  wait states of 32 COUNTERS accesses against 32 counter reads.
+                                  Then 0b01 freezing without a clear, the counters held under
+                                  traffic of every action and through a fabric reset, 0b10
+                                  clearing and unfreezing, and 0b11 on streams in which every
+                                  edge has a grant and a MULTICAST, UNICAST, DUPLICATE or ERROR
+                                  pass leaving, after which all five must read 0. MBIST while
+                                  frozen, with COUNTERS answered ERROR and nothing changed, a
+                                  core reset while frozen, COUNTERS writes during a core reset
+                                  and its initialisation, and 1,500 random passes with random
+                                  COUNTERS writes.
 ================================  ==============================================================  ==================================  ==========
 
 R8 (port budgets and clock balancing) and R9 (cell counts) are covered by timing and
 size sign-off, not by simulation.
 
-The design's bench list holds twelve runs, the most that the sign-off command takes. So
-the carry rounds close ``test=rules``, the slow-core reads close ``test=crossing``, the
+The design's bench list holds twelve runs, the most that the sign-off command takes. In
+release 1.2 the counters run takes the place of the mbist run without a fault, since it
+runs MBIST itself and reads status 0xC0000, and the stuck-bit run goes through the same
+sequence. In release 1.1 the carry rounds came to close ``test=rules``, the slow-core reads close ``test=crossing``, the
 observation sequence closes ``test=tap``, and the shorted word joins the stuck bit in the
 second mbist run, each in the run whose sections it checks. Until the record "Bench: the
 survivors of release 1.1" they were four runs of an extra bench, which the mutants check
diff --git a/tb/duckweed_tb.sv b/tb/duckweed_tb.sv
index 7730e19..a69530f 100644
--- a/tb/duckweed_tb.sv
+++ b/tb/duckweed_tb.sv
@@ -288,6 +288,8 @@ module duckweed_tb;
     OP_COUNTER_READ,
     OP_TABLE_READ,
     OP_TABLE_WRITE,
+    OP_COUNTERS_WRITE,
+    OP_COUNTERS_READ,
     OP_OTHER
   } op_kind_t;
 
@@ -721,6 +723,7 @@ module duckweed_tb;
       accepted_total = 0;
       for (int a = 0; a < 4; a++)
         action_total[a] = 0;
+      counters_reset();
       void'(reset_events.pop_front());
     end
 
@@ -1057,6 +1060,7 @@ module duckweed_tb;
 
     // Accesses that meet a reset or MBIST are judged by their response alone
     clean = window_clean(op.start, op.finish);
+    judge_counters(op, clean);
 
     if (op.okay && !op.maybe) begin
       // Bubble count
@@ -1080,7 +1084,7 @@ module duckweed_tb;
             if (op.index > 0 && action_history[t & RING_MASK][op.index - 1] == op.rdata)
               matched = 1;
           end
-          if (!matched && clean)
+          if (!matched && clean && !counters_model_active())
             fail($sformatf("counter %0d read %0d; the bench counted %0d to %0d over the access", op.index,
                            op.rdata,
                            op.index == 0 ? accepted_history[(op.start - 2) & RING_MASK]
@@ -1110,6 +1114,117 @@ module duckweed_tb;
     end
   endfunction
 
+  // ---------------------------------------------------------------------------
+  // COUNTERS model. The bench knows the edge at which the core side takes an
+  // access only to within the access's window, so each counter is held between
+  // a lower and an upper bound.
+  // ---------------------------------------------------------------------------
+
+  bit counters_written;
+  bit counters_known;
+  bit counters_freeze;
+  longint counter_low_sum [5];
+  longint counter_high_sum [5];
+  longint counter_low_start [5];
+  longint counter_high_start [5];
+
+  function automatic bit counters_model_active();
+    return counters_written;
+  endfunction
+
+  // Events counted since the last core reset, as of edge t
+  function automatic longint counted_at(int counter, int unsigned t);
+    if (counter == 0)
+      return longint'(accepted_history[t & RING_MASK]);
+    return longint'(action_history[t & RING_MASK][counter - 1]);
+  endfunction
+
+  function automatic void counters_reset();
+    counters_written = 0;
+    counters_known = 1;
+    counters_freeze = 0;
+    for (int c = 0; c < 5; c++) begin
+      counter_low_sum[c] = 0;
+      counter_high_sum[c] = 0;
+      counter_low_start[c] = 0;
+      counter_high_start[c] = 0;
+    end
+  endfunction
+
+  // Counting runs from a clear or an unfreeze to a freeze or a read. A window's
+  // late end gives the lower bound of a start and the upper bound of an end.
+  function automatic void counters_apply_write(logic [31:0] data, int unsigned early, int unsigned late);
+    longint early_count;
+    longint late_count;
+    for (int c = 0; c < 5; c++) begin
+      early_count = counted_at(c, early);
+      late_count = counted_at(c, late);
+      if (data[1]) begin
+        counter_low_sum[c] = 0;
+        counter_high_sum[c] = 0;
+        counter_low_start[c] = late_count;
+        counter_high_start[c] = early_count;
+      end else if (!counters_freeze && data[0]) begin
+        if (early_count > counter_low_start[c])
+          counter_low_sum[c] += early_count - counter_low_start[c];
+        counter_high_sum[c] += late_count - counter_high_start[c];
+      end else if (counters_freeze && !data[0]) begin
+        counter_low_start[c] = late_count;
+        counter_high_start[c] = early_count;
+      end
+    end
+    counters_freeze = data[0];
+  endfunction
+
+  function automatic void counter_bounds(int counter, int unsigned early, int unsigned late, output longint low,
+                                         output longint high);
+    low = counter_low_sum[counter];
+    high = counter_high_sum[counter];
+    if (!counters_freeze) begin
+      if (counted_at(counter, early) > counter_low_start[counter])
+        low += counted_at(counter, early) - counter_low_start[counter];
+      high += counted_at(counter, late) - counter_high_start[counter];
+    end
+  endfunction
+
+  function automatic void judge_counters(op_t op, bit clean);
+    longint low;
+    longint high;
+    case (op.kind)
+      OP_COUNTERS_WRITE: begin
+        if (op.maybe) begin
+          counters_written = 1;
+          counters_known = 0;
+        end else if (op.okay) begin
+          counters_written = 1;
+          counters_apply_write(op.wdata, op.start - 2, op.finish + 2);
+          if (op.wdata[1] && clean)
+            counters_known = 1;
+          if (!clean)
+            counters_known = 0;
+        end
+      end
+      OP_COUNTERS_READ: begin
+        if (op.okay && !op.maybe && clean && counters_known && op.rdata !== {31'd0, counters_freeze})
+          fail($sformatf("COUNTERS read %h, expected FREEZE %0d and 0 elsewhere", op.rdata, counters_freeze));
+      end
+      OP_COUNTER_READ: begin
+        if (op.okay && !op.maybe && clean && counters_known && counters_written) begin
+          counter_bounds(op.index, op.start - 2, op.finish + 2, low, high);
+          if (longint'(op.rdata) < low || longint'(op.rdata) > high) begin
+            fail($sformatf("counter %0d read %0d; with FREEZE %0d the bench expects %0d to %0d", op.index, op.rdata,
+                           counters_freeze, low, high));
+          end else if (counters_freeze) begin
+            // A frozen counter keeps the value just read
+            counter_low_sum[op.index] = longint'(op.rdata);
+            counter_high_sum[op.index] = longint'(op.rdata);
+          end
+        end
+      end
+      default: ;
+    endcase
+  endfunction
+
   // ---------------------------------------------------------------------------
   // AHB-Lite master on clk_fabric
   // ---------------------------------------------------------------------------
@@ -1163,7 +1278,7 @@ module duckweed_tb;
   function automatic bit access_is_valid(logic [11:0] address, bit write, logic [2:0] size, logic [31:0] wdata);
     if (size != 3'b010 || address[1:0] != 2'b00)
       return 0;
-    if (address <= ADDRESS_ERROR)
+    if (address <= ADDRESS_COUNTERS)
       return 1;
     if (address >= ADDRESS_JOB && address <= 12'h4FC) begin
       if (write && (wdata[6:1] == 0 || wdata[6:1] > 32))
@@ -1182,6 +1297,8 @@ module duckweed_tb;
       return write ? OP_TABLE_WRITE : OP_TABLE_READ;
     if (address >= ADDRESS_ACCEPTED && address <= ADDRESS_ERROR && !write)
       return OP_COUNTER_READ;
+    if (address == ADDRESS_COUNTERS)
+      return write ? OP_COUNTERS_WRITE : OP_COUNTERS_READ;
     return OP_OTHER;
   endfunction
 
@@ -2296,7 +2413,7 @@ module duckweed_tb;
     task automatic register_map();
       logic [31:0] value;
       logic [31:0] entry;
-      logic [11:0] unmapped [7] = '{12'h024, 12'h028, 12'h100, 12'h3FC, 12'h500, 12'h7F0, 12'hFFC};
+      logic [11:0] unmapped [7] = '{12'h02C, 12'h028, 12'h100, 12'h3FC, 12'h500, 12'h7F0, 12'hFFC};
       logic [11:0] unaligned [8] = '{12'h001, 12'h002, 12'h003, 12'h006, 12'h00A, 12'h011, 12'h402, 12'h4FD};
       logic [2:0] sizes [5] = '{3'b000, 3'b001, 3'b011, 3'b100, 3'b111};
 
@@ -3222,6 +3339,291 @@ module duckweed_tb;
       wait_core(4);
     endtask
 
+    // ---------------------------------------------------------------------------
+    // COUNTERS: freeze and clear of the event counters
+    // ---------------------------------------------------------------------------
+
+    logic [31:0] counter_values [5];
+    bit multicast_pool [8];
+
+    task automatic take_counter_values();
+      logic [31:0] value;
+      for (int c = 0; c < 5; c++) begin
+        register_read(ADDRESS_ACCEPTED + 12'(4 * c), value, EXPECT_OKAY);
+        counter_values[c] = value;
+      end
+    endtask
+
+    task automatic expect_counters_held(string when);
+      logic [31:0] value;
+      for (int c = 0; c < 5; c++) begin
+        register_read(ADDRESS_ACCEPTED + 12'(4 * c), value, EXPECT_OKAY);
+        if (value !== counter_values[c])
+          fail($sformatf("counter %0d read %0d %s, expected %0d held", c, value, when, counter_values[c]));
+      end
+    endtask
+
+    task automatic expect_counters_zero(string when);
+      logic [31:0] value;
+      for (int c = 0; c < 5; c++) begin
+        register_read(ADDRESS_ACCEPTED + 12'(4 * c), value, EXPECT_OKAY);
+        if (value !== 32'd0)
+          fail($sformatf("counter %0d read %0d %s, expected 0", c, value, when));
+      end
+    endtask
+
+    task automatic expect_freeze(bit freeze, string when);
+      logic [31:0] value;
+      register_read(ADDRESS_COUNTERS, value, EXPECT_OKAY);
+      if (value !== {31'd0, freeze})
+        fail($sformatf("COUNTERS read %h %s, expected FREEZE %0d and 0 elsewhere", value, when, freeze));
+    endtask
+
+    // Job 26 completes every contribution and job 27 none, slot 22 holds a complete
+    // round and slot 23 an open one
+    task automatic counters_jobs();
+      program_job(1, 1, 4, 16'hC0C0, 5);
+      program_job(26, 1, 1, 16'h2626, 1);
+      program_job(27, 1, 2, 16'h2727, 2);
+      offer_fresh(pass_of(1'b1, 1'b0, 1'b0, 22, 0, 26, 1, 32));
+      offer_fresh(pass_of(1'b1, 1'b0, 1'b0, 23, 0, 27, 2, 32));
+      wait_quiet();
+    endtask
+
+    // One pass accepted in every cycle, each leaving with the same action
+    task automatic dense_stream(logic [2:0] action, int length);
+      phv_t pass;
+      int slot;
+      for (int n = 0; n < length; n++) begin
+        case (action)
+          MULTICAST: begin
+            slot = n % 8;
+            multicast_pool[slot] = !multicast_pool[slot];
+            pass = pass_of(1'b1, 1'b0, multicast_pool[slot], 24 + slot, 0, 26, 1, 32);
+          end
+          UNICAST: pass = pass_of(1'b1, 1'b0, 1'b0, 22, 0, 26, 1, 32);
+          DUPLICATE: pass = pass_of(1'b1, 1'b0, 1'b0, 23, 0, 27, 2, 32);
+          default: pass = pass_of(1'b1, 1'b0, 1'b0, 23, 0, 28, 2, 32);
+        endcase
+        offer_fresh(intend(pass, action));
+      end
+    endtask
+
+    // Background traffic with a few passes for each of the other counters
+    task automatic counted_traffic();
+      recirc_mode = RECIRC_LOOP;
+      background_start(1, 5, 4, 16, 6, 32);
+      dense_stream(UNICAST, 4);
+      dense_stream(DUPLICATE, 4);
+      dense_stream(ERROR, 4);
+    endtask
+
+    // 0b11 taken while every edge counts an event: the event at the edge that
+    // takes the write is not counted, so all five read 0
+    task automatic clear_on_stream(logic [2:0] action);
+      string when;
+      when = $sformatf("after 0b11 on a stream of %s", action_name(action));
+      wait_quiet();
+      dense_stream(action, 100);
+      wait_core(24);
+      register_write(ADDRESS_COUNTERS, 32'h0000_0003, EXPECT_OKAY);
+      if (fresh_queue.size() < 30)
+        fail($sformatf("the stream of %s ran out before the clear was answered", action_name(action)));
+      expect_counters_zero(when);
+      wait_quiet();
+      expect_counters_zero(when);
+      expect_freeze(1'b1, when);
+      register_write(ADDRESS_COUNTERS, 32'h0000_0000, EXPECT_OKAY);
+    endtask
+
+    // COUNTERS and the counter reads take the same wait states, over many phases
+    // of the two clocks
+    task automatic compare_wait_states();
+      logic [31:0] value;
+      int counter_fewest;
+      int counter_most;
+      int access_fewest;
+      int access_most;
+      counter_fewest = 1000;
+      counter_most = -1;
+      access_fewest = 1000;
+      access_most = -1;
+      for (int n = 0; n < 32; n++) begin
+        repeat (n % 5)
+          @(negedge clk_fabric);
+        register_read(ADDRESS_ACCEPTED + 12'(4 * (n % 5)), value, EXPECT_OKAY);
+        counter_fewest = ahb_batch[0].waits < counter_fewest ? ahb_batch[0].waits : counter_fewest;
+        counter_most = ahb_batch[0].waits > counter_most ? ahb_batch[0].waits : counter_most;
+        if (n % 2 == 0)
+          register_write(ADDRESS_COUNTERS, 32'(n % 4 / 2), EXPECT_OKAY);
+        else
+          register_read(ADDRESS_COUNTERS, value, EXPECT_OKAY);
+        access_fewest = ahb_batch[0].waits < access_fewest ? ahb_batch[0].waits : access_fewest;
+        access_most = ahb_batch[0].waits > access_most ? ahb_batch[0].waits : access_most;
+      end
+      if (access_fewest != counter_fewest || access_most != counter_most)
+        fail($sformatf("COUNTERS took %0d to %0d wait states and the counters %0d to %0d", access_fewest, access_most,
+                       counter_fewest, counter_most));
+    endtask
+
+    task automatic random_counters();
+      logic [31:0] value;
+      while (random_traffic_active) begin
+        wait_core($urandom_range(0, 40));
+        case ($urandom_range(0, 5))
+          0, 1: register_write(ADDRESS_COUNTERS, $urandom(), EXPECT_OKAY);
+          2: register_read(ADDRESS_COUNTERS, value, EXPECT_OKAY);
+          default: register_read(ADDRESS_ACCEPTED + 12'(4 * $urandom_range(0, 4)), value, EXPECT_OKAY);
+        endcase
+      end
+    endtask
+
+    task automatic test_counters();
+      logic [31:0] value;
+      logic [19:0] status;
+      int tries;
+
+      // ID of release 1.2, and FREEZE after the power-up reset
+      register_read(ADDRESS_ID, value, EXPECT_OKAY);
+      if (value !== 32'h4457_0101)
+        fail($sformatf("ID read %h, expected 44570101", value));
+      expect_freeze(1'b0, "after the power-up reset");
+
+      // Bits 31:2 are ignored on write and read as 0
+      register_write(ADDRESS_COUNTERS, 32'hFFFF_FFFD, EXPECT_OKAY);
+      expect_freeze(1'b1, "after a write of FFFFFFFD");
+      register_write(ADDRESS_COUNTERS, 32'hFFFF_FFFC, EXPECT_OKAY);
+      expect_freeze(1'b0, "after a write of FFFFFFFC");
+
+      counters_jobs();
+      counted_traffic();
+      wait_core(100);
+      compare_wait_states();
+      register_write(ADDRESS_COUNTERS, 32'h0000_0002, EXPECT_OKAY);
+      counted_traffic();
+      wait_core(100);
+
+      // 0b01 freezes without clearing, and nothing counts while frozen
+      take_counter_values();
+      register_write(ADDRESS_COUNTERS, 32'h0000_0001, EXPECT_OKAY);
+      for (int c = 0; c < 5; c++) begin
+        register_read(ADDRESS_ACCEPTED + 12'(4 * c), value, EXPECT_OKAY);
+        if (value < counter_values[c])
+          fail($sformatf("counter %0d fell from %0d to %0d on a write of 0b01", c, counter_values[c], value));
+        counter_values[c] = value;
+      end
+      foreach (counter_values[c])
+        if (counter_values[c] == 0)
+          fail($sformatf("counter %0d was 0 when frozen, so holding it shows nothing", c));
+      for (int n = 0; n < 3; n++) begin
+        dense_stream(UNICAST, 4);
+        dense_stream(DUPLICATE, 4);
+        dense_stream(ERROR, 4);
+        wait_core(150);
+        expect_counters_held("while frozen under traffic");
+      end
+      expect_freeze(1'b1, "while frozen");
+
+      // A fabric reset leaves FREEZE and the frozen values
+      fabric_reset_pulse(6, 1'b1);
+      wait_core(40);
+      expect_freeze(1'b1, "after a fabric reset while frozen");
+      expect_counters_held("after a fabric reset while frozen");
+
+      // 0b10 clears and unfreezes
+      register_write(ADDRESS_COUNTERS, 32'h0000_0002, EXPECT_OKAY);
+      expect_freeze(1'b0, "after a write of 0b10");
+      register_read(ADDRESS_ACCEPTED, value, EXPECT_OKAY);
+      counter_values[0] = value;
+      wait_core(100);
+      register_read(ADDRESS_ACCEPTED, value, EXPECT_OKAY);
+      if (value <= counter_values[0])
+        fail($sformatf("ACCEPTED went from %0d to %0d under traffic after a write of 0b10", counter_values[0], value));
+      read_counters();
+
+      // A clear at an edge that has an event, for each counter
+      background_active = 0;
+      clear_on_stream(MULTICAST);
+      clear_on_stream(UNICAST);
+      clear_on_stream(DUPLICATE);
+      clear_on_stream(ERROR);
+
+      // MBIST while frozen: COUNTERS answers ERROR and keeps FREEZE and the counters
+      counted_traffic();
+      wait_core(200);
+      register_write(ADDRESS_COUNTERS, 32'h0000_0001, EXPECT_OKAY);
+      background_active = 0;
+      wait_quiet();
+      take_counter_values();
+      foreach (counter_values[c])
+        if (counter_values[c] == 0)
+          fail($sformatf("counter %0d was 0 before MBIST, so a clear would not show", c));
+      runbist_mask = 20'hFFFFF;
+      fork
+        tap_runbist(MBIST_IDLE_TCK, status);
+        begin
+          while (!core_is_down(40))
+            @(negedge clk_core);
+          register_write(ADDRESS_COUNTERS, 32'h0000_0002, EXPECT_ERROR);
+          register_read(ADDRESS_COUNTERS, value, EXPECT_ERROR);
+          register_read(ADDRESS_ACCEPTED, value, EXPECT_ERROR);
+          register_write(ADDRESS_COUNTERS, 32'h0000_0000, EXPECT_ERROR);
+        end
+      join
+      if (status != runbist_expected)
+        fail($sformatf("RUNBIST status %h, expected %h", status, runbist_expected));
+      wait_core_up();
+      expect_freeze(1'b1, "after COUNTERS writes during MBIST");
+      expect_counters_held("after COUNTERS writes during MBIST");
+
+      // A core reset while frozen clears FREEZE and the counters
+      counters_jobs();
+      counted_traffic();
+      wait_core(100);
+      core_reset_pulse(12);
+      background_active = 0;
+      wait_core_up();
+      expect_freeze(1'b0, "after a core reset while frozen");
+      counters_jobs();
+      register_read(ADDRESS_ACCEPTED, value, EXPECT_OKAY);
+      if (value == 0)
+        fail("ACCEPTED did not count after a core reset while frozen");
+
+      // Writes during the reset and the initialisation are answered ERROR and change nothing
+      tries = 0;
+      fork
+        core_reset_pulse(8);
+        begin
+          while (!core_is_down(14))
+            @(negedge clk_core);
+          while (ready_state != READY_RISING || cycle + 30 < rising_earliest) begin
+            register_write(ADDRESS_COUNTERS, 32'h0000_0001, EXPECT_ERROR);
+            register_read(ADDRESS_COUNTERS, value, EXPECT_ERROR);
+            tries++;
+          end
+        end
+      join
+      if (tries < 2)
+        fail($sformatf("only %0d COUNTERS writes fell in the reset and the initialisation", tries));
+      wait_core_up();
+      expect_freeze(1'b0, "after COUNTERS writes during the initialisation");
+      counters_jobs();
+      register_read(ADDRESS_ACCEPTED, value, EXPECT_OKAY);
+      if (value == 0)
+        fail("ACCEPTED did not count after COUNTERS writes during the initialisation");
+
+      // Random traffic and COUNTERS writes, predicted by the bench's model
+      for (int job = 1; job <= 6; job++)
+        program_job(job, 1, $urandom_range(1, 6), 16'($urandom()), job);
+      wait_quiet();
+      random_traffic_active = 1;
+      fork
+        random_traffic(1500);
+        random_counters();
+      join
+      wait_quiet();
+    endtask
+
     // ---------------------------------------------------------------------------
     // Dispatch
     // ---------------------------------------------------------------------------
@@ -3241,6 +3643,7 @@ module duckweed_tb;
         "mbist": test_mbist();
         "tap": test_tap();
         "random": test_random();
+        "counters": test_counters();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
 
diff --git a/tb/duckweed_tb_pkg.sv b/tb/duckweed_tb_pkg.sv
index 7c5b21f..1552a19 100644
--- a/tb/duckweed_tb_pkg.sv
+++ b/tb/duckweed_tb_pkg.sv
@@ -43,9 +43,10 @@ package duckweed_tb_pkg;
   localparam logic [11:0] ADDRESS_UNICAST = 12'h018;
   localparam logic [11:0] ADDRESS_DUPLICATE = 12'h01C;
   localparam logic [11:0] ADDRESS_ERROR = 12'h020;
+  localparam logic [11:0] ADDRESS_COUNTERS = 12'h024;
   localparam logic [11:0] ADDRESS_JOB = 12'h400;
 
-  localparam logic [31:0] ID_VALUE = 32'h4457_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4457_0101;
   localparam logic [31:0] IDCODE_VALUE = 32'h1D1A_A0B3;
 
   // TAP instructions
