Both levels: release run
========================

The closure run (record "Both levels: closure run") left two rows open: flat hold at FF
missed by 8.3 ps, and the top's DRC kept 570 markers inside the stages' sum memories
under a row of the command's own. This run fixes both at their cause and builds both
levels in one uninterrupted ``make signoff`` from a clean checkout.

The run
-------

We cloned commit ac2c401 into an empty folder, pointed ``build/`` at an empty cache
folder and ran ``make signoff THREADS=8``. Nothing was touched by hand between the
clone and the verdicts. ``make signoff`` now runs the stage's sign-off beside the top's
flow and the project's checks beside the top's sign-off, each into a log under
``build/logs`` that is printed when it ends. The stage reached its views in 45 minutes,
the top its GDS 88 minutes later, and the whole run ended after 184 minutes with
``make`` returning 0.

The stage came out as in the closure run, with the same 25,285 cells and the same
slacks, since its placement and routing did not change. The top's two ECO rounds added,
resized or moved 773 and 73 cells. Their first routes left 205 and 48 markers, and the second route of
each, in a session of its own, left none.

An earlier start of this run, at commit 8f476dd with the cut-back still in the grid step,
was stopped in the stage's detailed routing. Its first two iterations left 19,429 and
7,472 markers, exactly those of the stage build that had stopped at 485 (section "Top
DRC").

Flat hold at FF
---------------

Cause
~~~~~

In the closure run the failing paths ran from the top's bus registers into stage 0's
``bus_out_data`` registers through one input buffer. The top's sign-off read +10.4 ps
on ``u_stage0/bus_in_data[233]`` at FF, and flat timing read -8.3 ps on the same path.
The top's tree fed the clock pins of stages 0 and 1 from one delay buffer placed
between them, 38 um from each, and stages 2 and 3 likewise. With 47.5 fF on each such
net the pins saw 77 to 85 ps of slew at FF. The stage's timing view is written for a
sharp clock edge, and on this path the top's sign-off and flat timing differed by
18.7 ps. In flat timing the stage's first clock buffer switched 31.4 ps after the pin's
arrival in the top's view::

    closure run, top sign-off view, FF
         2   47.51   27.95   16.63  134.05 ^ delaybuf_15_clk_core/Y (BUFx12_ASAP7_75t_L)
                     85.10   27.17  161.22 ^ u_stage0/clk_core (duckweed_stage)
    closure run, flat, FF
         4   47.5    21.8    16.5   133.9 ^ delaybuf_15_clk_core/Y (BUFx12_ASAP7_75t_L)
         1    8.7    13.0    58.7   192.6 ^ u_stage0/delaybuf_4_clk_core/Y (BUFx12_ASAP7_75t_L)

Fix
~~~

``flow/cts.tcl`` now gives each stage's clock pin a copy of its driver once the tree is
built. The copy is fed from the driver's input and placed beside the pin, outside the
stage's nearest edge, so the pin keeps its depth in the tree and takes a sharp edge. A
driver left without a load goes. On the closure run's tree, with placement parasitics,
the copy moved stage 0's pin from 167.4 ps at 80.8 ps of slew to 152.6 ps at 17.6 ps.
This is the second attempt at the stage clock. The first moved the pins up their delay
chains and made the stages later (closure run).

=========  ==========================  ==========================
Stage pin  Closure run, FF (slew)      This run, FF (slew)
=========  ==========================  ==========================
u_stage0   161.2 ps (85.1 ps)          161.5 ps (18.4 ps)
u_stage1   160.6 ps (83.6 ps)          148.7 ps (17.7 ps)
u_stage2   157.5 ps (77.3 ps)          155.2 ps (17.7 ps)
u_stage3   151.6 ps (63.4 ps)          150.6 ps (18.7 ps)
=========  ==========================  ==========================

The arrivals are the top's sign-off view of the clock pins at FF (func), read with
OpenSTA on each run's final database and parasitics.

Stage clock against the top's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat check prints each stage's mean register arrival on clk_core less that of the
top's own registers. The stages come 7 to 19 ps closer at FF, but each is still more
than the 15 ps off that the plan allows:

=========  ===========  ===========  ===========  ===========
Stage      SS, closure  SS, release  FF, closure  FF, release
=========  ===========  ===========  ===========  ===========
u_stage0   +68.1        +65.6        +43.0        +35.0
u_stage1   +67.3        +43.9        +42.4        +23.6
u_stage2   +64.4        +55.0        +38.7        +29.6
u_stage3   +57.2        +40.8        +32.4        +25.2
=========  ===========  ===========  ===========  ===========

The top's own registers average 450.1 ps (SS) and 268.1 ps (FF). Flat hold at FF now
passes in every mode with +4.0 ps, on a path of the top's own, and no path into a stage
is the worst.

The rest lies in the tree's target at the pin. Stage 0's registers average 303.1 ps at
FF in flat timing and its pin takes the clock at 161.5 ps, so they sit about 142 ps
behind it, within the view's two clock tree paths (136 and 165 ps). Meeting the top's
mean would put the pin near 126 ps, 35 ps before the tree put it. A third attempt would
set that target at each pin. We have not made it.

Top DRC
-------

The grid step of commit 1524ca8 drew every memory via with its M4 cut back to its row
of cuts. Built so, the stage's global placement changed (18,700 cells after it against
18,666), the global route carried 343,223 um against 331,359 um, and detailed routing
still had 485 markers at its ninth iteration, where the unchanged grid reaches none at
its seventh. The record "Top: DRC markers inside the stages' sum memories" found those
markers at the memories' pin edges, which the memories' obstructions leave open to the
router. Each of the 1,760 cut-back pieces lies inside the piece that pdngen draws
(checked on the grid of this run's stage), so a route that keeps its spacing to the
full pieces keeps it to the cut-back ones. The cut-back therefore moved to the finish step
(``flow/finish.tcl``, commit ac2c401), which redraws the vias on the routed layout ahead
of the grid check and the GDS. Placement and routing are then those of the closure run,
and the layout carries the cut-back vias.

In this run the stage's drc and lvs passed with the cut-back vias, the finish step's grid
check found every VDD and VSS shape connected, and the stage's IR drop stayed at 0.374%
(VDD) and 0.336% (VSS). The top's drc, sampling 104 of its 520 windows as before,
passed::

    PASS  drc          3 of 3 items passed, 1081 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_64x28, fakeregfile_64x64
            note: the deck ran on 104 of the die's 520 windows; --seed draws others

The row ``duckweed:drc`` is therefore gone from the pending list.

Results
-------

==================================  ===========================  ===========================
Class                               Closure run                  This run
==================================  ===========================  ===========================
Flat hold, every mode (FF)          -8.3 ps                      +4.0 ps
Flat setup, func, mbist, tap (SS)   +2.8 ps                      +9.3 ps
Stages' clock against the top's     +32 to +43 ps (FF)           +24 to +35 ps (FF)
Top DRC markers                     570, open under tool row     none, drc passes
Stage sign-off                      ``SIGNOFF PASS``, 29         ``SIGNOFF PASS``, 29
Top sign-off                        FAIL (crossings, record),    ``SIGNOFF PASS``, 30
                                    drc open
Top setup, hold (sign-off)          +2.8 ps, +4.0 ps             +10.1 ps, +4.0 ps
Top IR drop, VDD and VSS            1.64%, 1.83%                 1.64%, 1.83% (estimate)
Top port skew, clock-pin slew       20.0 ps (SS), 24.5 ps (TT)   17.7 ps (SS), 24.5 ps (TT)
Top die area                        48,927 um2                   48,927 um2 (goal 49,000)
Routed cells, all levels            136,030                      135,941 against 136,032
Scan stitching, design              4.91%                        4.91%
==================================  ===========================  ===========================

Both sign-off runs passed in full (the stage 29 checks, the top 30), and so did every
one of ``make checks``: the reset simulations, flat timing and clock slew in every mode
at SS and FF, the cell count, both scan checks, the floorplan rules, the bumps, scan
stitching, both shift simulations, the whole-netlist scan, RUNBIST and TAP runs, the
memory observation run, the backgrounds run and the adder-term proof. The top's mutant
run left the one known survivor, the MBIST drain counter's bit 2. The verdicts were::

    SIGNOFF PASS duckweed_stage: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS duckweed: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Worst paths at SS
-----------------

======  ======  ==========  ==============================================================
Level   Check   Slack       Path
======  ======  ==========  ==============================================================
Stage   setup   +9.4 ps     ``gen_lane_pair[1].u_lane_pair.u_sum_memory.u_macro/rdata_out[53]``
                            to ``vec_out_data[886]$_DFF_P_/D`` (func, mbist)
Top     setup   +10.1 ps    ``recirc_valid`` to ``u_ingress.u_recirc_clock_gate.u_cell/ENA``
                            (func, mbist, tap)
Flat    setup   +9.3 ps     the top's path above
Flat    hold    +4.0 ps     ``u_ingress.recirc_staged_data_q[1079]$_DFF_P_`` to
        (FF)                ``grant_data[1079]$_DFF_P_/SI``, as at the top
======  ======  ==========  ==============================================================

Hold at the stage was +4.3 ps (FF, ``mid_data[657]`` into ``in_data[646]``'s scan input)
and at the top +4.0 ps (FF, the path above).

Release bars
------------

After the run we applied the release bars to both levels on the same build, from a
checkout of commit ac2c401, and wrote ``runs/signoff.csv`` from two runs of ``--record``
on the same build (the command takes no ``--record`` in a release run)::

    signoff run signoff/duckweed_stage.toml --release -j 3 --out build/signoff_release/duckweed_stage
    signoff run signoff/duckweed.toml --release -j 5 --out build/signoff_release/duckweed
    signoff run signoff/duckweed.toml --record -j 5 --out build/signoff_record/duckweed
    signoff run signoff/duckweed_stage.toml --record -j 2 --out build/signoff_record/duckweed_stage

Both release runs passed, with nothing open::

    SIGNOFF PASS duckweed_stage: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS duckweed: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At the release bars the mutant score counts the design's own bench alone. The top's
bench then catches 86.7% of the drawn mutants and the stage's 90.0%, against the bar of
85%. The renewed record moves the top's setup slack from 7.9 to 10.1 ps and its wire
from 385,408 to 382,875 um, and the stage's setup slack from 7.3 to 9.4 ps. The hold
slacks moved by under 0.4 ps and the other figures by under 1%.

Bench change after the release
------------------------------

The release run left one drawn mutant alive at the top, bit 2 of the MBIST drain
counter, which sets done four cycles early. Commit 3959357 gives done's exact edge in the
interface specification and adds two RUNBIST runs to ``test=reset_tap`` that leave
Run-Test/Idle one cycle either side of the last edge that abandons a run (Duckweed-INA
design review, section Review runs). It changes only the bench and the documents, so
we applied the release bars to this run's build again from a checkout of that commit::

    signoff run signoff/duckweed_stage.toml --release -j 6 --out build/s8/stage_release
    signoff run signoff/duckweed.toml --release -j 8 --out build/s8/top_release

Both passed, with nothing open::

    SIGNOFF PASS duckweed_stage: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS duckweed: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=====================================  ==============  ==================
Mutants caught by the design's bench   Release run     Commit 3959357
=====================================  ==============  ==================
Top, all                               86.7%           90.0%
Top, control logic                     95.0%           95.0%
Stage, all                             90.0%           90.0%
Stage, control logic                   75.0%           75.0%
=====================================  ==============  ==================

Every other figure in both reports equals the release run's, except the top's bench
time, 1.5 s before and 2.6 s now for the longer reset_tap run. Counted with the extra
bench, which the bars leave out, the top's benches now catch 30 of 30.

What failed or went unchecked
-----------------------------

- The stages' clock still comes after the top's by more than the plan's 15 ps (table
  above). Flat timing passes, so no check fails on it, but the third attempt at the
  tree's target has not been made.
- Every DRC count comes from the deck's sampled windows (104 of the top's 520), as the
  command runs it. The top's DRC was not run with a second draw in this run.
- The release bars were applied afterwards, by ``signoff run --release`` on this run's
  build from a checkout of the same commit (section "Release bars"). ``runs/signoff.csv``
  was renewed by runs of ``--record`` on the same build, which the command keeps apart
  from release runs.
- ``make handoff`` ran on this run's databases from the run's own checkout and wrote 29
  files with their manifest (commit ac2c401), its own checks and the TAP table's passing. The
  top's hand-off views were written after both sign-off runs and were not themselves
  signed off.
- The release commit still lists the flat hold row in ``signoff/pending``, a row of the
  project's own that the command does not read. This run showed it met, and the file
  went in the commit that records the run.
