Duckweed-INA design review
==========================

The plan was reviewed before design work by reviewers who had no part in it. They worked
concrete cases through it and reported only faults that they could show. A second set of
cases, found later by reading the plan against the requirements, is listed as N1 to N5.
Each row gives the failing case, its severity, the fix (or the reason for none) and the
testbench run or flow run that covers it. Runs are named by their plusargs, for example
``test=workload``, and are described in tb/README.rst.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A fresh skid buffer with strict recirculation priority has no latency bound. A
       fresh pass accepted as a burst of 17 recirculated passes arrives waits 17 grants
       and leaves after 33 cycles.
     - High
     - No skid buffer. fresh_ready is loaded at each edge with "no recirculated pass
       accepted at this edge", so every fresh pass is granted one edge after acceptance
       and every recirculated pass two edges after (16 and 17 cycles).
     - ``test=workload`` (bursts and a zero-delay recirculation loop, figure
       latency_cycles, exact latency of every pass)
   * - R2
     - The readys stay high for a cycle after the synchronised core reset asserts, so a
       transfer completes at the edge that clears the input registers and the pass is lost.
     - High
     - Both readys are gated by the synchronised reset and stay low through the
       initialisation.
     - ``test=reset_core``
   * - R3
     - An AHB access during core reset or initialisation hangs the bus for the whole
       reset, then lands and is cleared by the initialisation while the master gets OKAY.
     - High
     - core_ready is synchronised into clk_fabric. While it is low the slave raises no
       request and answers ERROR, and a request still open when it falls ends with ERROR.
     - ``test=reset_core``, ``test=crossing``
   * - R4
     - A slot keeps stale bitmaps and flags when its job ends or is rewritten, and a
       worker count above 32 never completes.
     - High
     - Slot clear in an arbiter bubble, required before a slot is reused. Job writes
       with a worker count of 0 or above 32 are refused with ERROR.
     - ``test=table`` (reuse with and without the clear, worker counts 0 and 33)
   * - R5
     - RUNBIST under traffic lets passes in flight meet March data, and the job table is
       cleared without notice.
     - High
     - On the synchronised request both readys and core_ready fall, March C- starts after
       the pipeline has drained, and TABLE.CLEARED reports the cleared table.
     - ``test=mbist``
   * - R6
     - The stages cannot tell a round's first contribution from a later one.
     - High
     - Internal action codes CONSUMED_FIRST and MULTICAST_FIRST, mapped back at the output.
     - ``test=forwarding``, ``test=workload`` (first rounds from unknown memory contents,
       both pools)
   * - R7
     - Identical stages cannot apply the partial-pass rule without knowing their position.
     - Medium
     - A two-bit stage_index strap on each stage, tied off at the top.
     - ``test=rules`` (partial passes of 1, 8, 9, 12, 31 and 32 elements)
   * - R8
     - Output budgets seem not to absorb a hardened stage's clock insertion delay.
     - Medium, partly accepted
     - Port budgets count from the mean register arrival, and the top's tree delivers each
       stage's clock early by that stage's own insertion delay. Port registers sit at
       their pins.
     - Routed timing of every port path at SS and FF, and flat timing across the levels
       (both with the first full layout run)
   * - R9
     - The sizing rule and the cells ceilings do not hold the mission's size.
     - Medium, partly accepted
     - The placed count of every level is measured against 95,000 and chooses LANES. A
       packet holds 8 x LANES elements, and an odd memory count ends the row with a
       single memory.
     - scripts/count_cells.tcl at synthesis and placement, with the decision recorded in
       runs/

Cases of the second reading
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - Clearing a slot before changing its job lets a late pass of the old generation,
       arriving between the two accesses, set its worker's bit for the new round, which
       then multicasts sums that contain the old gradient.
     - High
     - The interface specification requires the order disable, clear, enable. While the
       entry is disabled a late pass is answered ERROR and changes nothing.
     - ``test=table`` (old-generation passes between each pair of steps)
   * - N2
     - A core reset could silently destroy the traffic manager's cell data if the bus
       registers were reset.
     - High
     - The bus registers have neither reset nor clock gate and keep transferring through
       core reset, initialisation and MBIST.
     - ``test=reset_core``, ``test=mbist`` (bus checked every cycle)
   * - N3
     - March C- with solid backgrounds cannot see a short between two bits of one word.
     - High
     - The march runs with seven backgrounds, solid and alternating groups of 1, 2, 4, 8,
       16 and 32 bits, so every pair of bits in a word differs in some pass.
     - ``test=mbist`` (passing run and a planted stuck bit). The memory models can plant
       a stuck bit but no short between bits, so no run shows a short being found.
   * - N4
     - The functional logic around the memories is observed neither by scan nor by MBIST,
       so a stuck address bit in a collar mux passes production test.
     - High
     - In test mode each wrapper holds its macro's enables low and drives its read data
       from an observation register that captures an XOR fold of the macro's inputs.
     - Scan shift simulation on the final netlist (planned with the first full layout
       run). The observation path has no directed bench run yet, and a mutant on its
       test-mode select survives the bench.
   * - N5
     - Capturing on clk_core and clk_fabric together relies on a few picoseconds of skew
       between two tester channels.
     - Medium
     - Only one of the two clocks may pulse in any capture cycle, a rule for pattern
       generation in the integration notes. Shift keeps both, behind lockup latches.
     - Pattern rule only. No run can show tester skew.
