Release 1.2: the ECO with the mend, and sign-off
================================================

Release 1.2 is release 1.1's stage and routed top with a functional patch: the COUNTERS
register and the mend of register writes cut by a fabric reset (design specification,
Release 1.2). This record covers the layout of that patch on a fresh build of the base,
the timing of scan_en that capture now makes, and the sign-off of all three
configurations. It follows the record "Top level: release 1.2's functional ECO", whose
runs laid the counters patch alone.

The changes
-----------

Release 1.1's AHB slave took a write's data when it raised the request to the core. A
write right behind another core-domain access waits for the previous acknowledge to
fall, and rst_fabric_n reaches the slave two clk_fabric edges late, so a master that
abandoned the write in reset could have its other data written. The patched slave takes
the data at the first edge of the data phase and raises the request no earlier than the
third. The bench's ``reset_fabric`` run now ends with a sweep of such cuts: JOB, COUNTERS
and SLOT_CLEAR writes, 40 cut points each 200 ps apart, with a master that changes the
bus at once and one that changes it at the next edge.

================================  ===================  ===================
Sweep, wrong of 40 cut points     Release 1.1's slave  Release 1.2's slave
================================  ===================  ===================
JOB, next edge / at once          10 / 20              0 / 0
COUNTERS, next edge / at once     11 / 21              0 / 0
SLOT_CLEAR, next edge / at once   10 / 21              0 / 0
================================  ===================  ===================

Release 1.1's slave read back 0x04EF568F, the bus value during the reset, from JOB, and
left FREEZE set with all five counters cleared by the bus value 7. With the patched
slave every sweep saw the cut write both made and not made, and nothing else. The
patched bench passed all twelve runs, and coverage stayed at 100% of lines and branches.

Every mode used to hold scan_en by case analysis, so its 4 ns budget was never timed.
Capture now leaves it free at both levels (timing constraints, Test controls at the
top), and the stage takes the top's 4 ns and 1 ns across the top, from 0 to 5 ns.

The build
---------

We built the base at commit 716cb85, whose base flow the head keeps, with ``THREADS=8`` into an empty cache folder,
by the steps of ``make signoff`` run by hand: the stage to its views (87 minutes), the
top's placement beside the stage's last steps, and the top's route to its GDS (99
minutes of steps in all). The base's flow and constraints are those of release 1.1, with
the ECO route fix that came after it, so the layout is the one that the head rebuilds.

================  ==========  ==========
ECO round         Stage       Top
================  ==========  ==========
1                 26.2 min    14.8 min
2                 10.3 min    12.0 min
3                 1.4 min     9.9 min
================  ==========  ==========

The stage's sign-off passed at once. In capture, scan_en met setup by 3,584 ps at SS
and hold by 1.8 ps at FF, into the SE pin of a lane pair's reset register behind the
port's own BUFx12. The top's sign-off failed one check::

    FAIL  slack        97 of 99 items passed

In capture at FF, scan_en misses hold by 7.2 ps on five SE pins, and by 3.6 ps at TT::

      260.6  clock network delay (propagated)
       28.1  input3777/Y (BUFx2_ASAP7_75t_R)
      299.7 v u_core_reset_synchronizer.reset_n_sync$_DFF_P_/SE
      297.2  clock network delay (propagated)
       -7.2  slack (VIOLATED)

The budget counts from the mean clock arrival of the top's registers, 260.6 ps, and
these five flops (both core reset synchroniser flops, the request synchroniser and
``unicast_count[28]`` and ``[29]``) sit on leaves 37 ps later. scan_en reaches them
through one BUFx2, because release 1.1's hold repair never saw a path from scan_en. The
base is frozen, so these misses stand in ``signoff/pending`` against release 1.1's top.

The patch
---------

The cone step found 193 changed registers among 17,823 endpoints and three new ones,
copied their cones as 929 cells and swept 614 (design specification, Release 1.2,
Planned size). The place step hung COUNTERS.FREEZE on a clk_core leaf and the two
data-phase flops on clk_fabric leaves, each into a chain link between flops of its own
clock::

    counters_freeze clock clknet_leaf_78_clknet_west_clk_core_regs scan unicast_count[0] -> counters_freeze -> unicast_count[1], 0.0 um longer
    data_phase_edges[0] clock clknet_3_7_0_clk_fabric scan request_write_data[10] -> data_phase_edges[0] -> request_write, 0.0 um longer
    data_phase_edges[1] clock clknet_3_6_0_clk_fabric scan request_write_data[3] -> data_phase_edges[1] -> request_address[7], 0.5 um longer

The first layout of the patch kept the capture misses, at -8.4 ps, since its repair
rounds judge hold with the functional constraints, in which scan_en has no budget. We
first gave it a fourth round that read the capture constraints, freed only the nets into
the SE pins that missed hold and ran hold repair there. Repair refused::

    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'input3777/Y'.

It buffers no load of a cell that is held, and every start cell is. The round then put
the pins that missed hold by less than 1 ps, on its own parasitics, behind one HB3xp67
a net, placed among them. It found eight pins on the net of the port buffer
``input3777`` and routed two nets with no marker. After the final extraction three
other pins, behind the buffer ``load_slew6440`` on the same net, missed hold by 1.2 ps
at FF.

The sign-off command's run of ``signoff/duckweed_eco.toml`` on that layout ended
``SIGNOFF FAIL duckweed_eco: 26 passed; failed: power, ir, parasitics; open: slack``.
Parasitics failed, and power and IR could not run::

    fail SS: 10 of 42356 loaded nets have no or partial parasitics (unrouted or open?): _00353_, _00360_, net5562, net5563, clknet_3_6_0_clk_fabric and 5 more
    error run: the parasitics do not fit the layout (instance u_ahb_slave.data_phase_edges\[1\]$_SDFFE_PN0P_:SI not found)

The cone step had created the two data-phase flops under the synthesis' plain names,
while every start register carries the netlist's escaped brackets, so the written
netlist and SPEF named their pins apart. COUNTERS.FREEZE has no brackets, which is why
the first runs never met this. The cone step now escapes a new register's brackets and
drops them from its output net's name.

The second layout
-----------------

We laid the patch again from the cone step, on the same base, with the mended names and
the round's margin widened to 5 ps. The repair rounds no longer warned of SPEF nets they
could not find (STA-1650), so they now see the new registers' wire load. The round still
found only the eight pins. Read against the 14_repair parasitics at FF, the three pins
that had failed held by 11.6 to 13.4 ps before the round::

     10   13.19   39.83   28.11  297.14 v input3777/Y (BUFx2_ASAP7_75t_R)
     12   13.99   12.86   26.51  323.65 v load_slew6440/Y (BUFx12f_ASAP7_75t_R)
                  13.08    0.93  324.58 v u_core_control.unicast_count[21]$_SDFFE_PN0P_/SE (SDFHx1_ASAP7_75t_L)
                                 13.36   slack (MET)

``input3777`` drives the eight late pins and the two ``load_slew`` buffers that feed the
rest of the core's SE pins. Moving the late pins behind a delay cell takes most of its
load away, so it and both buffers speed up, and every pin behind them loses about 13 ps.
We confirmed this in a scratch session on placement parasitics, before and after each
edit, and stopped the run. With the eight pins moved, the pins behind the buffers fell
by 12.6 ps, from +2.6 to -10.0 ps at the worst. An HB cell driving the whole net instead
raised them all, but its slew at SS came to 322 to 324 ps against the limit of 320. An
HB3xp67 that drives a copy of the driver, which then takes every load, raised the worst
pin from -18.5 to +25.6 ps with a slew of 81 ps at SS.

The round now inserts that pair for each net with an SE pin within 5 ps of a miss. It
routed three nets with no marker. On the final extraction the worst scan_en path holds
by 35.5 ps at FF, into ``u_core_reset_synchronizer.reset_n_sync``::

     1    1.41    7.29   16.28  285.31 v input3777/Y (BUFx2_ASAP7_75t_R)
     1    0.49   10.88   30.56  315.87 v eco_scan_enable_delay_0/Y (HB3xp67_ASAP7_75t_R)
    10   13.05   37.48   27.90  343.78 v eco_scan_enable_repeater_0/Y (BUFx2_ASAP7_75t_R)
                                 35.47   slack (MET)

=========================================  ============  ============  ============
Figure                                     Base          First ECO     Second ECO
=========================================  ============  ============  ============
Top cells (finish summary)                 32,431        32,747        32,748
Top cell area (finish summary)             5,551.9 um2   5,573.9 um2   5,574.0 um2
Setup, func at SS (timing step)            +18.42 ps     +18.68 ps     +18.68 ps
Hold, func at FF (timing step)             +4.01 ps      +2.79 ps      +2.79 ps
Hold, capture at FF (timing step)          -7.18 ps      -1.22 ps      +2.79 ps
Cells added, nets rerouted                 n/a           930, 2,065    931, 2,066
=========================================  ============  ============  ============

The worst hold in capture is now the func mode's worst path, ``accepted_count[0]`` into
the SI pin of ``accepted_count[1]``. The patch took 40 minutes at ``THREADS=8`` from
the cone step to its timing reports, 7.3 minutes of it in round 3.

The sign-off command's run of the second layout ended ``SIGNOFF PASS duckweed_eco: 30
passed; not applicable: antenna, rebuilt, faults, record`` after 46 minutes, with
``--record``. The goals were met with 931 cells added, 614 removed, none moved or resized
and 2,066 nets rerouted. Port skew at SS was 38.8 ps, the clock pins' slew at TT 35.5
ps, power 286.3 mW at TT and IR drop 1.71% on VDD and 1.73% on VSS, estimates since the
memories have no characterised power.

``make checks-eco`` ran beside it and passed every check.

=======================================  ==========================================
Check                                    Result
=======================================  ==========================================
Except list against the cone step's      equal
Reset simulations                        6 of 6 stage, 7 of 7 top outputs known
Flat timing, every mode, SS and FF       setup +18.7 ps (SS), hold +2.8 ps (FF)
Stage clocks against the top's           +0.1 to +6.4 ps (SS), -13.6 to +2.0 ps (FF)
Cell count                               119,780 against 118,712, +0.9%
Scan chains                              32, longest +0.26% over the mean at the top
Scan stitching                           4.95% of the routed wire
Shift, stage and top                     32 of 32 chains each
Whole netlist: scan, RUNBIST, TAP        pass, pass, pass
Observation, backgrounds, adder terms    pass
=======================================  ==========================================

.. image:: release_1_2.png

What failed or went unchecked
-----------------------------

- Release 1.1's top misses scan_en hold in capture by 7.2 ps at FF and 3.6 ps at TT.
  Its layout is frozen, so the rows stand in ``signoff/pending``, and ``make signoff``
  ends with that top open.
- The scan_en slacks of the second layout above come from a scratch session on the
  final database and parasitics at FF, which is not part of the flow. Sign-off's own
  figure is the capture mode's worst hold, +2.79 ps, on another path.
- The mutants check on the patched RTL drew 30 mutants and caught 29. The survivor ties
  bit 1 of ``in_elements`` to 1 at the comparator of lane 3 in ``u_stage1``, whose
  bound is ``8 x stage_position + 3``. A bound whose two low bits are 1 makes the
  comparison ignore both low bits of the count, so the mutant is equivalent for every
  count and stage position, which an enumeration of all 256 pairs confirmed. No test
  can catch it, and the sign-off command did not prove it equivalent.
- In a zero-delay simulation no synchroniser resolves one edge late, so the sweep does
  not show the race that a reset falling within the synchroniser's setup and hold
  window at the first data-phase edge leaves.
- The build ran by hand in one working copy and is not an uninterrupted ``make
  signoff`` from a clean checkout. The stage's sign-off and the base top's come from the
  first layout's session, on the same build, which the second layout did not change.
  The release bars were not applied.
