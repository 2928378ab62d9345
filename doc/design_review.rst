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
     - ``test=mbist`` (passing run and a planted stuck bit), and ``test=mbist`` with a
       short between bits 12 and 13 of one word of stage 0 sum memory 2, whose status
       is 0x80004, that macro's fail bit alone. Held to the solid background by a bench
       force, the same march passes the shorted macro with status 0xC0000
       (tests/mbist/backgrounds.py). See Review runs below.
   * - N4
     - The functional logic around the memories is observed neither by scan nor by MBIST,
       so a stuck address bit in a collar mux passes production test.
     - High
     - In test mode each wrapper holds its macro's enables low and drives its read data
       from an observation register that captures an XOR fold of the macro's inputs.
     - ``test=observation`` (traffic in test mode, RTL), and a capture on the stage's
       routed netlist in which write data bit 5 of sum memory 1, held stuck, shows at
       scan_out[11] as that memory's observation[5] and nowhere else
       (tests/scan/observe.py). A fault on a placement buffer in front of a macro pin is
       not observed and is left to MBIST. See Review runs below.
   * - N5
     - Capturing on clk_core and clk_fabric together relies on a few picoseconds of skew
       between two tester channels.
     - Medium
     - Only one of the two clocks may pulse in any capture cycle, a rule for pattern
       generation in the integration notes. Shift keeps both, behind lockup latches.
     - Pattern rule only. No run can show tester skew.

Review of release 1.2's change
------------------------------

Before the first layout run of release 1.2's functional ECO, a reviewer who had no part
in it read the requirements, the interface specification's Registers section and the
design specification's section on release 1.2, and worked cases through them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With FREEZE set, a write of 0b10 taken at edge T sees FREEZE still 1 at T. If
       holding won over clearing, nothing would clear and counting would resume from
       the old values.
     - Medium
     - The counters clear on the pulse whatever FREEZE says, and the plan states the
       order: clear, then freeze, then count.
     - ``test=counters`` (0b10 written while frozen, then every counter read against
       the bench's model)
   * - E2
     - A write reaches the core while it drains for MBIST, so it takes effect, but the
       fabric side sees CORE_READY fall before the acknowledge and answers ERROR.
     - Medium
     - None in release 1.2, which keeps the handshake of release 1.1 as asked. Every
       core-domain write has had this outcome since release 1.0. The interface
       specification now states it under Registers.
     - Not tested. The bench has no case in which RUNBIST lands inside a write's
       access, and the outcome stays open for a later release.
   * - E3
     - A fabric reset after the request has risen leaves the access to the core, which
       may still make it.
     - Low
     - None. It holds for every core-domain write since release 1.0, and the interface
       specification's rule for a fabric reset alone (an access the core has taken is
       made) covers the write once the core sees the request.
     - ``test=counters`` (fabric reset while frozen), ``test=crossing``
   * - E4
     - The clear is decoded from the request's clk_fabric payload and reaches 160
       clk_core flops, which might be untimed.
     - Medium
     - No change. The constraints bound every clk_fabric to clk_core path to one core
       period (timing constraints, Exceptions), and that bound times the
       new endpoints too.
     - Sign-off's slack check of the ECO's top in every mode
   * - E5
     - A new flop with only an inverted output flips every later bit of its chain and
       lengthens it by one, so an old chain map no longer holds.
     - Medium
     - The ECO writes the chain map again from its own database, and the shift
       simulation runs on the ECO's netlist.
     - ``tests/scan/shift.py`` and ``scripts/check_scan.tcl`` in ``make checks-eco``
   * - E6
     - The frozen table excepted only the patch's prefix, so every swept start cell would
       fail the placement item, and fill might count as removed.
     - Medium
     - The cone step writes the swept cells, read from the routed start database, and
       the new register into signoff/duckweed_eco.except.toml. A trial frozen check
       showed that fill does not count and that the prefix matched no change.
     - The ECO's frozen check, and ``make checks-eco`` comparing the list
   * - E7
     - The clock leaf that gains the new flop is a net the patch touched, so repair
       could buffer it and delay its other sinks.
     - Low
     - Repair holds every clock net, and every start net of over 50 pins, even where
       the patch added a pin to it.
     - The ECO's frozen check (clock_tree)
   * - E8
     - The bound on rerouted nets did not follow from the plan's own figures.
     - Low
     - The plan derives it from the swept and touched nets and states the router's share
       (design specification, Release 1.2, Planned size). The trial layout then showed
       that the figure also counts the patch's 864 new nets, which the bound now adds.
     - The ECO's goals check
   * - E9
     - The new register's exception might not match its flattened name.
     - Low
     - The trial frozen check matched it (one clock-tree change allowed).
     - The ECO's frozen check

Review runs
-----------

We answered N3, N4 and the mutants that survived the bench with four more bench runs and
two directed runs, described in tb/README.rst. The bench runs stand as an extra bench in
both sign-off configurations (the stage's leaves out the handshake run), since the
design's own list holds the twelve runs that the sign-off command allows. The record
"Bench: the survivors of release 1.1" later folded them into the twelve runs, where
the release bars count them.

The figures below are from ``signoff run CONFIG -j 3 --only bench,coverage,mutants`` at
commit dc1117f for both levels. The top's figures before are from the same command, at
-j 2 and commit 17738bf, the stage's from the reference build's last full sign-off run. Every run
ends SIGNOFF PARTIAL with all three checks passing.

=================================  ===================  ===================
Mutants caught, all and control    Before               After
=================================  ===================  ===================
Top                                26 of 30, 19 of 20   29 of 30, 20 of 20
Stage                              27 of 30, 15 of 20   30 of 30, 20 of 20
=================================  ===================  ===================

Every survivor but one got a run that catches it. We first applied each mutant by hand
to a scratch copy of the RTL, in the instance that the sign-off command names, and saw
the run fail. The sign-off runs then caught every one but the top's drain counter,
which a later change to ``test=reset_tap`` catches (see below).

=====  ====  ==================================================  ============================
Level  No.   Mutant                                              Caught by
=====  ====  ==================================================  ============================
Top    1     Forwarding select of a pass right behind a pass on  ``test=observation``
             the same word, overwrite term stuck at 1
Top    9     A lane pair clock gate's test enable stuck at 1     ``test=observation``
Top    12    Test-mode select of a sum memory's read data stuck  ``test=observation``
             at 0
Top    29    MBIST drain counter bit 2 inverted                  ``test=reset_tap``
Top    107   Handshake response enable inverted                  ``test=handshake``
Stage  2     A lane pair clock gate's enable stuck at 1          ``test=observation``
Stage  21    Middle-stage valid of a lane pair without reset     ``test=observation``
Stage  24    A carry-propagate term of a lane adder stuck at 0   ``test=carry``
Stage  92    Lane-valid term of a lane pair's activity stuck     ``test=observation``
             at 1
Stage  95    Test-mode term of a macro's write enable stuck at   ``test=observation``
             1 (also 104)
Stage  96    An MBIST collar's read strobe stuck at 0            ``test=mbist`` with the short
Stage  108   UNICAST term of a lane pair's activity stuck at 1   ``test=observation``
=====  ====  ==================================================  ============================

Most of these act only in test mode, where the observation registers feed the lanes. The
twelve runs never use test mode under traffic, and in functional traffic the extra reads
and clock edges they cause leave every output as it was. The forwarding select is one of
them: no functional run put a first contribution one grant behind an active pass on its
word, while the actions that the observation registers give in test mode do. The carry
run catches 94 of the 129 propagate terms of a lane adder when each is stuck at 0 in a hand
run. The other 35 change no sum under any operands, as tests/proofs/adder_terms.py proves
with SBY term by term (129 proofs, 35 equivalent, 94 with a counterexample, which are the
94 that the carry run catches). They are the groups that reach down to bit 0, where no
carry comes in, and those of bit 31, which only feed the dropped carry out.

The drain counter's mutant ends the drain after 12 cycles instead of 16, so done and the
status rise four clk_core cycles sooner. The fail bit of a read reaches the controller
three cycles after the controller broadcasts the read, so the last read's result is in
well inside either drain. A hand run of the mbist test with a stuck bit in the last word
of stage 3 sum memory 3 read status 0x88000 on both. Only done's edge tells them apart. The interface specification first gave the run's length as 8,960
operation cycles plus a few, so no run could tell the two apart, and the mutant survived.

The specification now gives done's edge exactly (section MBIST): 8,995 clk_core cycles
after the edge at which the readys fall, with a request that falls before the edge three
cycles ahead of it abandoning the run. ``test=reset_tap`` ends two runs by leaving
Run-Test/Idle in mid-cycle, one cycle either side of that edge, and requires status 0 and
then 0xC0000. The mutant reads 0xC0000 in the first. We applied it by hand to a scratch
copy of the RTL and saw the run fail with that message. Then ``signoff run
signoff/duckweed.toml -j 4 --only bench,coverage,mutants,gatesim`` at commit 3959357
passed all four checks, and caught the mutant with ``test=reset_tap``. The top's bench
and extra bench now catch 30 of 30 drawn mutants and 20 of 20 in control logic, and the
design's own bench alone 27 of 30 (90%) and 19 of 20. The same command on the stage
passed too, at 30 of 30 and 20 of 20. The reset_tap run now ends at 29 us of simulated
time instead of 10 us.

The extra bench adds one Verilator build to each of the coverage and mutants checks. Its
four runs take 0.4 s together, against 1.8 s for the twelve. The coverage check took 146 s
instead of 72 s, but it runs beside the mutants check, which sets the pace and got faster
with fewer survivors to try to prove. The three checks together took 544 s at commit
9579b40 and 566 s at commit 17738bf, both at ``-j 2`` on one machine, so the bench adds no
time to CI.


Review of the area recovery
---------------------------

Before the top's first layout of release 1.1, a reviewer who had no part in the
recovery read the requirements and the design specification's section Area recovery and
reported the findings below, A1 to A10. The stage's first trial layout had already
started, so it was built before the review. Each row gives the covering run of release
1.1's record.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - Without the register polarity, every hold cell on a scan link and every tie gone
       still leaves some 124,400 cells, above the target of 122,300, and the top's own
       count as ``scripts/count_cells.tcl`` gives it stays above 30,000.
     - High
     - The targets stand. A target that three attempts miss is recorded with its best
       figure and its limit. The sign-off ceiling of 30,000 counts the synthesised logic
       cells (23,018 in release 1.0), not the routed count (Planned size).
     - ``scripts/count_cells.tcl`` on the routed databases, sign-off's cell limit
   * - A2
     - Ordering by clock gate lengthens the chains, and release 1.0's stitching already
       takes 4.91% of the routed wire against a limit of 5%.
     - High
     - The penalty is 3 um, where the stage's placement showed 11% more stitching wire
       and a further 3 um bought few hold buffers. The share is judged on routed wire,
       where the hold buffers that leave the links take their wire with them.
     - ``scripts/scan_wirelength.tcl`` on the routed databases
   * - A3
     - Stage clocks 25 to 50 ps earlier cost hold on paths from the stages to the top
       and setup on paths into them, and stages 15 ps either side of the mean are 30 ps
       apart.
     - Medium
     - Every stage aims at the same mean, and at the tree step the four came within 8 ps
       of it. Hold and setup repair run after the pins are set.
     - ``scripts/flat_timing.tcl`` in all five modes at SS and FF, sign-off at the top
   * - A4
     - The clock reference was given two ways: the mean of the port registers (Clocking)
       and the mean of the top's registers (Area recovery). A mean that held the stages
       would move with them.
     - Low
     - The Clocking section now says what the constraints do: the budgets count from the
       mean of the top's own registers, the stages left out. The tree step aims at the
       same mean, so moving a stage pin does not move it.
     - The tree step's pin report, sign-off's timing at the top
   * - A5
     - The Clocking section said the stage pins hang on the root, so there would be no
       earlier net to feed them from. No fallback was given for a stage that no feed
       brings within 15 ps, nor a check of the clock slew at the moved pins.
     - Medium
     - The Clocking section now describes the feed. Where the nearest feed misses, a
       weaker copy on the latest feed that is early adds delay, and the top's mean is
       measured again for every trial. The pins' slew is checked with every clock pin.
     - The tree step's pin report, ``scripts/clock_slew.tcl``, sign-off's clock slew
   * - A6
     - A reordered chain could change clock more often and need lockup latches that the
       stitch does not add, and ungated flops would escape the penalty.
     - Medium
     - Every clock net counts as a domain of its own, the ungated root too, so a change
       of clock is charged like a change of gate. The stitch still puts a lockup latch
       at each change of clock that it makes.
     - ``scripts/check_scan.tcl``, ``tests/scan/shift.py``, ``tests/gate/gatesim.py``
       (scan run)
   * - A7
     - With fewer cells the SLVT share rises towards its cap of 35%.
     - Low
     - Release 1.0's share is 14.0% of the block. Without some 10,000 non-SLVT cells it
       would be about 15%.
     - ``scripts/count_cells.tcl``
   * - A8
     - "Every slack that the flow prints" cannot agree with sign-off before extraction,
       and the plan gave no cause for the 17.6 ps gap.
     - Low
     - The target covers the steps on extracted parasitics: the finish summary, the
       timing step and the ECO's timer. The cause was the constraints read before the
       parasitics, and the flow was moved to sign-off's figures (flow/README.rst).
     - The finish and timing reports against sign-off's figures
   * - A9
     - Hold cell counts of two runs (4,128 and 4,112) stood side by side.
     - Low
     - The recovery section cites the release run for each figure, and the record
       counts hold cells after the routed ECO.
     - The recovery record
   * - A10
     - A rule that made every flop off the chains a plain flop could take a clk_core
       flop that is off a chain by mistake.
     - Low
     - The scan step keeps plain only the flops whose clock traces to a port other than
       clk_core and clk_fabric. The chain check fails on any clk_core or clk_fabric flop
       off a chain.
     - ``scripts/check_scan.tcl``, ``tests/gate/gatesim.py`` (tap run)
