Both levels: release run of 1.1
===============================

Release 1.1 is the area and power recovery of release 1.0 (record "Both levels: area
and power recovery"). This run builds it from a clean checkout of commit 6be85ac in one
uninterrupted ``make signoff``, and then applies the release bars to both levels on the
same build.

The run
-------

We cloned commit 6be85ac into an empty folder, pointed ``build/`` at an empty cache
folder and ran ``make signoff THREADS=8`` with an empty ``HOME`` and only ``PATH``,
``FLOW_HOME`` and ``PYTHON_EXE`` set. The locked limits were not beside the clone when
the run started. We put them there by hand while the top's flow ran, after the stage's
sign-off had begun, and touched nothing else between the clone and the verdicts. The
stage reached its views in 96 minutes, the top its GDS 98 minutes later, and the whole
run ended after 250 minutes with ``make`` returning 0, within the README's three to five
hours.

Most of the stage's time went to its ECO rounds. Each of the first two stopped on a
pin without an access point (DRT-1231) four times, cleared nets around it twice to no
effect and then routed every net of the stage again. The second round's route of every
net stuck at 2,555 markers, and the markers' own session routed them all. The record
"ECO route: wires cut on their own pins" finds the cause and a fix that came after this
commit.

===============  ==========  ========  ==========================================
Stage round      ECO cells   Time      Route
===============  ==========  ========  ==========================================
1                35          25.0 min  every net again, no marker
2                9           36.9 min  every net again, 2,555 markers, then none
3                7           5.4 min   no marker
===============  ==========  ========  ==========================================

The stage came out as the third trial's stage (record "Both levels: area and power
recovery", section Third trial), with the same 3,384.8 um2 of cells and 60.92 mW after
its rounds, so a stage built in one run equals the one that trial built in two.

The top's first round stopped on DRT-1231 at the three registers of the third trial,
cleared 138, 182 and 157 nets around them, and left 892 markers after 20 iterations,
which its markers' session routed. The later rounds routed clean.

===============  ==========  ========  ==========================================
Top round        ECO cells   Time      Route
===============  ==========  ========  ==========================================
1                607         35.8 min  DRT-1231 three times, 892 markers, then none
2                64          8.7 min   no marker
3                29          8.2 min   no marker
===============  ==========  ========  ==========================================

Both sign-off runs passed, and so did every one of ``make checks``: the reset
simulations, flat timing and clock slew in every mode at SS and FF, the cell count,
both scan checks, the floorplan rules, the bumps, scan stitching, both shift
simulations, the whole-netlist scan, RUNBIST and TAP runs, the memory observation run,
the backgrounds run and the adder-term proof. The verdicts were::

    SIGNOFF PASS duckweed_stage: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS duckweed: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The stage's lock check found no locked limits beside the clone to compare, and so was
not applicable. The top's sign-off started after we had put them in place, and the
release bars' run passed it at both levels.

Release bars
------------

After the run we applied the release bars to both levels on the same build, from the
run's own checkout, and wrote ``runs/signoff.csv`` from two runs of ``--record`` on the
same build, from a second checkout of the same commit::

    signoff run signoff/duckweed_stage.toml --release -j 4 --out build/signoff_release/duckweed_stage
    signoff run signoff/duckweed_stage.toml --record -j 3 --out build/signoff_record/duckweed_stage
    signoff run signoff/duckweed.toml --release -j 4 --out build/signoff_release/duckweed
    signoff run signoff/duckweed.toml --record -j 3 --out build/signoff_record/duckweed

The verdicts were::

    SIGNOFF PASS duckweed_stage: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS duckweed: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At the release bars the mutant score counts the design's own bench alone. The top's
bench then catches 27 of 30 drawn mutants (90%) and 19 of 20 in the control logic
(95%), and the stage's 90% and 75%, against bars of 85% and 70%.

Results
-------

Cells are ``scripts/count_cells.tcl`` on the final databases (``make checks``), area,
power, slack, skew and IR drop are sign-off's, and the clock offsets are the flat
check's. Release 1.0's figures are those of its own release run.

=====================================  ==============================  ==============================
Figure                                 Release 1.0                     Release 1.1
=====================================  ==============================  ==============================
Stage cells                            25,285                          21,763
Top cells                              34,801                          32,443
Routed cells, all levels               135,941                         119,495 (plan 118,712, +0.7%)
Hold cells, all levels                 14,464                          10,137
Q inverters into flops, all levels     11,088                          3,257
Tie cells                              153                             30
Stage cell area                        3,510.7 um2                     3,385.4 um2
Top cell area                          5,776.4 um2                     5,553.1 um2
Stage power on the workload            61.54 mW                        60.92 mW
Top power on the workload              289.41 mW                       286.60 mW
Stage setup, hold                      +9.4 ps, +4.3 ps                +15.7 ps, +4.5 ps
Top setup, hold                        +10.1 ps, +4.0 ps               +18.4 ps, +4.0 ps
Flat setup (SS), hold (FF)             +9.3 ps, +4.0 ps                +18.4 ps, +4.0 ps
Stages' clocks against the top's, SS   +40.8 to +65.6 ps               +0.9 to +11.5 ps
Stages' clocks against the top's, FF   +23.6 to +35.0 ps               -11.5 to +2.6 ps
Top port skew (SS), clock slew (TT)    17.7 ps, 24.5 ps                39.1 ps, 35.5 ps
Top IR drop, VDD and VSS               1.64%, 1.83%                    1.71%, 1.73% (estimate)
Stage IR drop, VDD and VSS             0.374%, 0.336%                  0.337%, 0.355% (estimate)
Scan stitching, design                 4.91%                           4.96%
SLVT share                             14.0%                           17.2%
=====================================  ==============================  ==============================

The block holds 16,446 fewer cells than release 1.0 (12.1%), and both levels meet
release 1.1's goals for cell area and power, 3,405.3 um2 and 61.53 mW at the stage and
5,603 um2 and 289.4 mW at the top. Each stage's registers now see clk_core within the
plan's 15 ps of the top's own at both corners.

Targets of release 1.1
----------------------

The design specification (Area recovery) sets release 1.1's targets. Two are missed,
the scan stitching share and the stage's finish summary against sign-off.

==========================================  ======================  ======================
Target                                      Release 1.1 target      This run
==========================================  ======================  ======================
Routed cells, four stages and the top       at most 122,300         119,495
Cell area, stage and top                    3% less at each level   3.6% and 3.9% less
Power on the workload, stage and top        no more than 1.0        60.92 and 286.60 mW
Stage clocks against the top's mean         within 15 ps            -11.5 to +11.5 ps
Setup slack, stage, top and flat, SS        at least +5 ps          +15.7, +18.4, +18.4 ps
Hold slack, each level and flat             met                     +4.5, +4.0, +4.0 ps
Scan stitching share of routed wire         at most 4.5%            4.96%, missed
Flow's final report against sign-off        within 2 ps             timing step equal,
                                                                    stage finish summary
                                                                    -7.1 ps, missed
==========================================  ======================  ======================

The flow's timing step (``reports/final_MODE.rpt``) gives every mode's worst setup and
hold at SS, TT and FF as the sign-off run does at both levels, to within the 0.03 ps of
the sign-off report's rounding. The finish step's own summary, which the target covers
too (Duckweed-INA design review, finding A8), agrees at the top (+18.4 ps and +4.0 ps)
but reads the stage's setup at +8.6 ps, 7.1 ps below sign-off's. flow/README.rst gives
the cause, a clock register chosen for SS and FF at once in one session.

Worst paths
-----------

======  ======  ==========  ==============================================================
Level   Check   Slack       Path
======  ======  ==========  ==============================================================
Stage   setup   +15.7 ps    ``scan_in[7]`` to ``mid_data[787]_inverted$_DFF_P_/SI``
                            (func, mbist, SS)
Stage   hold    +4.5 ps     ``in_data[187]$_DFF_P_/QN`` to
                            ``gen_lane_pair[2].u_lane_pair.gen_lane[1].element[27]_inverted``
                            (FF)
Top     setup   +18.4 ps    ``bitmap_write_data[0]`` to ``u_bitmap_check.flags_q[122]``
                            (func, mbist, tap, SS)
Top     hold    +4.0 ps     ``u_bitmap_check.vec_data[496]`` to ``vec_data[567]``'s scan
                            input (FF, every mode)
======  ======  ==========  ==============================================================

Flat timing reads the same worst setup, +18.4 ps in func, mbist and tap at SS, and
the same hold, +4.0 ps at FF in every mode. We did not compare the paths themselves.

What failed or went unchecked
-----------------------------

- The ECO rounds stopped on DRT-1231 eleven times in all and took 67 minutes at the
  stage and 53 at the top. The run recovered each time. The fix (record "ECO route:
  wires cut on their own pins") came after this commit and is not in release 1.1.
- The top's port skew at SS rose from 17.7 ps to 39.1 ps, against the limit of 47 ps,
  at ``u_ingress.recirc_data_q[40]``, which sees the clock 39 ps after the mean of the
  top's port registers. We have not traced the cause.
- Hold cells number 10,137, where the plan counts 9,357 with the ECO's own. The 780
  extra cells keep the block within the plan's 3%, at +0.7%.
- Scan stitching stays above the 4.5% that we aimed at (4.96%, under the 5% limit).
- The stage's finish summary reads setup 7.1 ps below sign-off's, against the target of
  2 ps. The timing step's reports agree with sign-off's.
- At the release bars the design's own bench leaves drawn mutants alive, four at the
  top and eight at the stage, which the project's other benches catch in the full
  sign-off runs. The bars pass, but the bench has not been strengthened against them.

  ======  ======================================================  =====================
  Level   Mutant                                                  Logic
  ======  ======================================================  =====================
  Top     ``~in_overwrite[l]`` stuck at 1 in ``select_sum``       a stage's sums
  Top     a clock gate's ``test_enable`` stuck at 1               test
  Top     ``test_mode`` stuck at 0 at the observation mux         test
  Top     ``u_handshake_core.acknowledge`` inverted               register response
  Stage   a lane pair's clock gate ``enable`` stuck at 1          clock gating
  Stage   ``reset_n`` stuck at 1 at ``mid_active``                reset
  Stage   a carry-propagate term stuck at 0 in ``result``         adder
  Stage   ``|in_lane_valid`` stuck at 1 in ``in_active``          control
  Stage   ``~test_mode`` stuck at 1 in a collar's write, twice    test
  Stage   ``macro_read`` stuck at 0 in a collar                   MBIST
  Stage   ``in_action == ACTION_UNICAST`` stuck at 1              control
  ======  ======================================================  =====================

- Every DRC count comes from the deck's sampled windows, as the command runs it. No
  second draw was run.
- ``make handoff`` ran on this run's databases from the run's own checkout and wrote 29
  files with their manifest (commit 6be85ac), and its TAP table check passed. The top's
  hand-off views were written after the run's sign-off and were not themselves signed
  off.
