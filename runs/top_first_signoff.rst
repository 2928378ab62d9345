Top: first clock tree, route and sign-off run
=============================================

This is the top's first pass from the placed database through the clock tree, routing,
fill and GDS, with the stage's routed views (record "Stage: first full sign-off run"),
and the first full sign-off run of the top. It took four clock-tree and global-route
attempts, each a change of one cause, and the routed result misses timing by a wide
margin. What follows is the cause of each miss as far as we read it, and what the next
pass has to change.

The landed layout comes from the scripts of commit 20425f5 at 4 threads. Repair, detailed
placement, the tree, global and detailed routing ran step by step by hand, with the
environment that flow.mk sets for the top, in development folders while the attempts
below were judged. The global route ran from a scratch script whose commands are those of
the committed script's path without repair; the committed ``global_route.tcl`` run
afterwards on the same ``7_cts.odb`` gave a byte-identical ``8_grt.odb``. Finishing, GDS
and the picture ran through make. A rebuild through make from a clean checkout has not
been run. The sign-off run
was::

    signoff run signoff/duckweed.toml -j 8

Clock tree
----------

The tree builder put the seven clock gates of the 1,120-bit registers on the macro tree,
beside the four stages, and balanced both against the stages' own insertion delay with
chains of five BUFx12 ahead of the register tree and of each gate. Within the register
tree, the H-tree shares its sinks equally between the halves of each split, so whole
leaf clusters of the crowded ingress region hung from branches 190 um away through the
long-wire buffers of ``repair_clock_nets``. At SS after the tree the clk_core registers
spread from 493 to 635 ps, in two humps.

Moving each such leaf to the nearest last-level branch of its own tree (``cts.tcl``)
took the 1st to 99th percentile to 522 to 592 ps. It also loaded some branches with many
leaves (78 fF on one), so a few registers still arrive 175 ps apart from their
neighbours; the worst setup paths of this run are those pairs. The spread also differs
by corner, since the long branches are wire-dominated and the delay chains are not: the
register tree ran 30 ps early against the gated trees at SS and 60 ps late at FF.

Hold and congestion
-------------------

Input budgets count from the register nearest the mean arrival, and OpenSTA gives an
input delay with a reference pin no reconvergence credit, so the 5% derates on about
320 ps of latency at FF leave every input register 10 to 30 ps short of hold. With the
two smallest HB delay cells allowed, hold repair after the tree took 9,754 of them, most
in the west strip where the fresh vector's 1,120 inputs enter on M4 and M6, and global
routing overflowed there by 3,194, nearly all on M6 (``Total ... 21 / 14 / 3194``). With
all four HB cells the count fell to 6,872 and the first global route was clean. Making
each input's port buffer an HB4xp67 instead of a BUFx2 took the hold repair after the
tree from 7,050 endpoints and 6,872 cells to 4,588 and 3,797.

Repair on the global routes did not survive routing again. Rerouted incrementally, it
ended 128,781 over; routed again in the same session, 143,498 over after 50 extra
iterations; and in a session of its own it was still removing overflow after 26
iterations. The repair itself changed little (26 buffers, 191 resized cells, 2 hold
cells), but legalising the upsized cells in regions at 75% utilisation moved every cell
by 1.2 um on average. The routed top therefore carries no repair after the tree.

==========================================  ===========  ===========  ===========
After the tree, SS setup / FF hold (ps)      Attempt 1    Attempt 2    Landed
==========================================  ===========  ===========  ===========
Hold delay cells                             HB1, HB2     HB1 to HB4   HB1 to HB4
Input port buffer                            BUFx2        BUFx2        HB4xp67
Hold cells after the tree                    9,754        6,872        3,797
Setup WNS after the tree                     -27.0        -87.6        -104.7
Hold WNS after the tree                      -11.9        -12.1        -10.2
Global-route overflow                        3,194        0            0
Top's own cells after the tree               39,286       36,404       34,462
==========================================  ===========  ===========  ===========

Routing and the final layout
----------------------------

Detailed routing of the unrepaired global route took 28 minutes at 4 threads and left no
marker (``router_markers 0``; 13,464 violations after the first pass, 2,007 after the
second). The final layout has 34,462 cells of the top's own, 4.2% of them SLVT. The
picture is ``runs/top_routed.png`` (M2 to M7 only; the M8 and M9 mesh would cover it).

Sign-off
--------

The full run took 43 minutes, most of it in the clock checks. DRC ran on 104 of the die's 520
windows, which the command draws, and found nothing outside the rules that stock blocks
break. Routing, LVS, the grid, placement, power, gate-level simulation, coverage (100% of
lines and branches) and mutants (pass) came clean. These failed:

===========  =================================================================  ============
Check        Figure                                                             Pending row
===========  =================================================================  ============
slack        setup -156.9 ps at SS, 229 endpoints; hold -35.6 ps at SS and      yes
             -30.0 ps at FF in the functional mode; hold -480.8 ps in shift
             and capture between clk_fabric and clk_core
electrical   236 pins over the 320 ps slew limit, worst 485 ps behind an        yes
             HB4xp67 input buffer
ir           8.96% on VDD, 7.60% on VSS at u_stage3, against 2.0%               yes
clocks       port-register skew 149 ps against 47 ps, clock-pin slew 135 ps     yes
             against 60 ps at TT, both at out_valid
exceptions   a tck to clk_fabric bound and its hold exception match no path     removed, not rerun
rtl          19 registers' next states differ from the RTL, 55 RTL registers    yes
             without a partner
crossings    124 crossings without an entry                                     mended
structure    18 unread inputs not listed                                        mended
macros       the stage's routed LEF has implant obstructions that the LEF the   mended
             top was floorplanned with lacks
equiv        the stages' 32 scan inputs, rewired by stitching                   mended
===========  =================================================================  ============

After the mends, ``signoff run signoff/duckweed.toml --only
structure,crossings,equiv,rtl,macros,slack,sdc`` (its own ``--out``) passed structure,
crossings (16 of 16, with the static and other entries taken on their reasons) and
macros. Slack stayed as before in the functional and MBIST modes; in shift and capture
the worst hold is now -41.6 ps at SS and -84.1 ps at FF, from the ``scan_in`` ports into
the first flops of the chains. Equiv and rtl stopped on that run's configuration, which
named the stages' scan inputs under [[inserted]]; the command takes only ports there, so
those entries were taken out again, and both checks stand on the first run's figures.

The worst setup path runs from ``u_bitmap_check.match_one_q``, clocked at 634 ps at SS
through a loaded branch behind a long-wire buffer, to ``bitmap_write_data[15]``, clocked
at 459 ps. The path's own delay fits the period; the 175 ps between its clocks does not.
The worst functional hold paths are scan links and the completion-flag updates between
registers on the two humps of the tree.

The shift and capture hold misses ran from the register interface's fabric-side request
registers to their core-side copies. The two clocks come from one generator there, and
their trees differ by some 550 ps at SS (96 ps for clk_fabric against 650 ps for
clk_core). In capture only one of the two clocks pulses in a cycle, and in shift they
meet only through lockup latches, so those hold checks are now dropped in the test
modes' constraints, with that reason.

IR drop at the stages is 63 mV. The stages draw about 61 mW each at their pins, which the
top reaches only through M7 straps 0.544 um wide every 10.8 um and the M7 to M8 vias
where they cross the M8 straps. The bump sources sit on the M9 straps
(``signoff/duckweed.bumps.toml``, 24 bumps).

Project checks
--------------

On the final netlists and databases of both levels:

=========================  ==================================================================
Script                     Result
=========================  ==================================================================
flat_timing.tcl            setup -156.9 ps (func and mbist, SS), -440.7 ps (tap, SS, from
                           test_mode through a stage's datapath under the 941 ps crossing
                           bound); hold -35.6 ps (SS), -30.0 ps (FF), -42.1 ps (shift, SS,
                           with the test modes' new constraints)
clock_slew.tcl             pass in every mode at SS and FF
reset_sim.py               pass, 6 of 6 stage and 7 of 7 top control outputs known, after the
                           memory model's mend (Icarus had crashed on it)
count_cells.tcl            137,466 cells in all, 13.8% SLVT
check_scan.tcl             pass, 32 chains, longest +0.05% over the mean, 161 lockup latches
check_floorplan.tcl        pass at both levels, channels 5.96 to 6.01 um
scan_wirelength.tcl        5.18% against 5% (top 6.59%, stage 4.68%)
tests/scan/shift.py        32 of 32 chains deliver the pattern at both levels
=========================  ==================================================================

What went unchecked
-------------------

No ECO stage exists yet; the misses above are too large for one. The top was not routed
with repair after the tree, nor with a fifth of the tracks held back. Flat timing in
capture and tap mode ran before the test modes' constraint change.
