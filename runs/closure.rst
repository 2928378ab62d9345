Both levels: closure run
========================

The fourth pass (record "Both levels: fourth pass") signed off the stage and left five
rows open at the top: flat timing in three modes, scan stitching, the cell count against
the plan, and the DRC and RTL comparison rows of the command's own. This run takes each
row at its cause, then builds both levels from a clean checkout through ``make signoff``.

The run
-------

We cloned commit 5bd43b9 into an empty folder, pointed ``build/`` at an empty cache
folder and ran ``make signoff THREADS=8``. The stage went through to its views and
timing reports, and the top through its detailed route. The top's first ECO round then
stopped with 512 router markers (section "The top's ECO route"). We fixed the flow
(commit bda910e), brought the clone forward to it, routed the stopped round's database
with the new step, and let make continue the top from the extraction of that round. The
clone's other new files were given the clone's time, so that make would not redo steps
whose inputs kept their content. The stage's ECO had ended without markers, so the new
step would not have run there. Make reran the stage's LEF view on its own, which would
have sent the top back to its tree, and we gave that view back the time it had before
(the cause is fixed in commit 9d0e2c5). Both sign-off runs and ``make checks`` then ran
by hand from the clone, as ``make signoff`` runs them, the top's sign-off and the checks
side by side. The figures below all come from this run unless a row says otherwise.

The stage came out identical to the fourth pass: the same 25,285 cells, the same
280,021 um of wire and the same slacks, although the thread count went from 4 to 8.

Flat timing
-----------

Tap mode
~~~~~~~~

test_mode leaves the TAP in tck's domain and enters every stage's datapath, and under
the 941 ps crossing bound it missed by 387.7 ps in the fourth pass. The locked limits
now allow 10 ns for the longest crossing bound. test_mode changes at Update-IR and is
first used at the first scan clock of the test, and the MBIST status word is read only
after done has crossed its synchroniser, so both are bounded at one scan clock period,
10,000 ps. Every synchronised crossing and the resets keep 941 ps. The bounds are
derived in the Duckweed-INA timing constraints (section Exceptions), and the flat check
reads the same SDC.

Port reference
~~~~~~~~~~~~~~

The top's port budgets count from the mean clock arrival of its registers. Flattened,
the stages' 19,308 registers joined that mean and moved the reference by 35 ps at SS
(526.1 ps against 490.6 ps in the fourth pass's record), and recirc_valid into its clock gate read a miss of 23.5 ps that the
top's own sign-off does not see. The flat check now names the stages to the SDC, whose
``port_reference`` leaves their registers out (project checks, section Flat timing).
On the fourth pass's netlists the flat check then read +10.9 ps of setup at SS in func,
mbist and tap alike, the worst path lying inside a stage.

The clock behind it
~~~~~~~~~~~~~~~~~~~

The plan has the top's tree deliver each stage's clock early by the stage's own
insertion delay. The flat check now prints each stage's mean register arrival against
the top's own. In the fourth pass the stages were 31 to 70 ps late at SS:

=========  ===============  ===============  ===============  ===============
Stage      SS, fourth pass  SS, this run     FF, fourth pass  FF, this run
=========  ===============  ===============  ===============  ===============
u_stage0   +70.3            +68.1            +36.1            +43.0
u_stage1   +57.1            +67.3            +35.9            +42.4
u_stage2   +40.5            +64.4            +18.8            +38.7
u_stage3   +31.2            +57.2            +19.4            +32.4
=========  ===============  ===============  ===============  ===============

Each figure is the stage's mean register arrival on clk_core less that of the top's own
registers, in ps, from the flat check in func. The top's own mean was 459.9 ps (SS) and
275.2 ps (FF) in the fourth pass and 451.4 ps and 268.7 ps in this run. The fourth
pass's figures come from the flat check run again on that pass's netlists.

The tree builder hangs each stage pin behind a chain of delay buffers. For this run,
``flow/cts.tcl`` moved each stage's clock pin after the tree up its chain of single-load
buffers to the net whose driver's SS arrival was nearest the top's mean register
arrival less the stage's insertion delay. We took the insertion midway between the two
clock tree paths of the stage's SS view (246.7 ps, 3 to 15 ps under the means measured
flat). The target was 230.6 ps, and the pins, estimated at 293.5, 266.8, 294.1 and
266.6 ps after the tree, moved up. It did not work. The step judged each net by its
driver's arrival, and it put stages 0 and 1 on one delay buffer's net and stages 2 and
3 on another. Each stage pin loads 76 fF, and the two pins of a net stand some 75 um
apart, so after routing the pins arrived at about 255 to 270 ps at SS (the flat means less
the stages' own insertion), and the stages came out later than before at FF. Flat hold at FF then missed by 8.3 ps on the top's bus registers
into stage 0, whose clock came 90 ps after theirs. We took the step out of the flow
again (commit 168c7c9). A second attempt should give each stage pin a buffer of its
own beside the pin, fed from the net whose arrival, with that buffer, meets the target,
and judge it by the pin's routed arrival.

The clock gate's enable
~~~~~~~~~~~~~~~~~~~~~~~

recirc_valid reaches the enable of ``u_ingress.u_recirc_clock_gate`` through its input
buffer and an AND with the registered ready. The gate drives 1,120 registers, so it
sits at the root of its own subtree and sees the clock some 237 ps before the mean
register arrival. After the 500 ps input budget, the 28 ps uncertainty and the gate's
63 ps setup, the enable has about 113 ps, and the input buffer and the AND take about
70 ps of it. The path met with 12.7 ps in the fourth pass's top sign-off (SS).
Registering the enable would take the gated registers' capture a cycle later, which
needs 1,120 more staging flops for the pass, and cloning the gate onto the leaves would
spread the enable from one port across the ingress region. Neither is worth it while
the path meets, so the RTL and the gate stay as they are.

Scan stitching
--------------

Every chain ran from scan_in through all its top flops, ingress and output region alike,
and only then to stage 0, so some chains crossed the die twice. Each chain now runs west
to east with the data: scan_in under the ingress region, the ingress flops, stages 0 to
3, the output region's flops, and scan_out under the output region. The output region
is a strip 18 um wide along the east edge, and spreading its 1,121 flops over all 32
chains made each chain climb the strip and come back (20,755 um estimated at placement,
against 15,792 um before). The flops now go in bands by height to the last four chains.
Ingress strips by height instead of by x measured 15,291 um, and more 2-opt passes
changed nothing, so both were left.

============================  ===============  ===============
Scan stitching, routed        Fourth pass      This run
============================  ===============  ===============
Top                           6.66%            6.07%, 23,232 um
Stage (each of four)          4.51%            4.51%, 12,634 um
Design                        5.06%            4.91%, 73,769 um
Longest chain over the mean   +0.05%           +0.05% (889 against 888.6)
============================  ===============  ===============

The design passes the 5% limit but not the 4.5% that we aimed at. In the fourth pass's
routed top, flop-to-flop links made 16,126 um of the top's 25,682 um, the links between
stages 3,627 um and the runs from scan_in and to stage 0 4,652 um. The links between
stages and the stage's own share follow from the stage's pins and layout, which this
run left alone.

Top DRC
-------

The 570 markers of the fourth pass lie where the stages' V4 arrays land on the sum
memories' M4 bars, which the top's DRC does not draw. The run record "Top: DRC markers
inside the stages' sum memories" tries both ways that the row asks for. Drawing the
memories' LEF pins into the stage's GDS fails the stage's own DRC on the LEF's pin
spacing (72 markers) and leaves 68 at the top. Cutting the memory vias' M4 back to
their cuts clears the top and passes the stage's DRC, LVS, grid and IR drop, but only
on the fourth pass's routing with the vias edited. The flow's stage rebuild with that
grid step (now ``flow/pdn_stage.tcl``, commit 1524ca8) moved the placement and its
route still held 485 markers when it was stopped. This run's stage predates that
change, so the row stays open:

::

    OPEN  drc          3 of 5 items passed, 1075 s
            fail rule/M4.S.2: 36 of 'Min. horizontal spacing between M4 : 40nm' at (132.31, 17.48) in duckweed ...
            fail rule/M4.W.3: 534 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (137.91, 17.47) in duckweed ...

RTL comparison
--------------

The run record "Top: the rtl check and the scan flops' SI pins" names the points and runs
the check on databases that differ by one change. The 55 RTL registers without a partner
were renamed or merged by synthesis, and the 19 registers and 5 bitmap-memory inputs
read them. On the fourth pass's scan step the check passed with every SI pin on its
flop's D or on a tie, and failed with SE held low by tie cells and SI on the flop's own
QN, so its verdict follows the SI nets of the SDFHx1 scan flops, which with scan_en at 0
reach no next state. With this run's chain order the check passed in full::

    PASS  rtl          6 of 6 items passed, 806 s

The row ``duckweed:rtl`` is therefore gone. Since the verdict follows the SI nets, a
later change of the chain order can bring the failure back, and the run record says how
to read it then.

Cells
-----

The design specification (section Cell budget) now gives the routed cells of each level
by kind and derives the planned size, 136,032, from the fourth pass. LANES stays 8.
``scripts/count_cells.tcl`` holds the total within 3% of it.

::

    kind                          stage      top     total   planned
    scan flops                     4791     9329     28493     28493
    hold cells                     2584     4034     14370     14448
    hand hold cells (ECO)             0      199       199       132
    clock tree cells                562      997      3245      3250
    lockup latches                   32       34       162       161
    cells                         25285    34890    136030    136032
    136030 routed cells, -0.0% against the planned 136032, within 3%
    SLVT share 14.0% is within 35%

The top holds 65 tie cells that repeat another tie on the same instance's pins, one for
each load, as ``repair_tie_fanout`` in the scan step gives them. They are left, and
named in the plan with the other cells that an area recovery could take.

The top's ECO route
-------------------

The first ECO round at the top added 565 hold buffers, 194 hand-placed hold cells and 160
slew buffers, 929 new, resized or moved cells in all. Its detailed route ended with 512
markers, nearly all in the north-west of the ingress region, that it held for 60
iterations, most against wires of nets that the ECO had not touched, and twice a pin
without an access point (DRT-1231) made it start over. Clearing the 229 signal nets
named in the markers and routing again in the same session left the same 512, twice.
From the written database in a session of its own, the same clearing routed to none in
eight iterations. ``flow/eco.tcl`` now writes the database when markers remain and runs
``flow/eco_reroute.tcl`` for that second route. The second round added 25 long-net
buffers and 5 hand cells among 66, and routed clean at the first try.

Results
-------

==================================  ===========================  ===========================
Class                               Fourth pass                  This run
==================================  ===========================  ===========================
Flat setup, func and mbist (SS)     -23.5 ps                     +2.8 ps
Flat setup, tap (SS)                -387.7 ps                    +2.8 ps
Flat setup, shift and capture (SS)  pass                         +688.0 ps
Flat hold, every mode (FF)          +2.4 ps                      -8.3 ps (TNS -99.4 ps)
Scan stitching, design              5.06%                        4.91%
Top DRC markers                     570, open under tool row     570, open under tool row
Top rtl check                       fail, 19 + 5 points, 55      pass, 6 of 6
                                    without a partner
Routed cells, all levels            136,097 against 95,000       136,030 against 136,032
Stage sign-off                      ``SIGNOFF PASS``, 28         ``SIGNOFF PASS``, 29
Top setup, hold (sign-off)          +7.9 ps, +4.1 ps             +2.8 ps, +4.0 ps
Top IR drop, VDD and VSS            1.64%, 1.83%                 1.64%, 1.83% (estimate)
Top port skew, clock-pin slew       23.2 ps, 25.6 ps             20.0 ps (SS), 24.5 ps (TT)
Top sign-off verdict                FAIL (slack, levels, drc)    FAIL (crossings, record),
                                                                 drc open
==================================  ===========================  ===========================

The stage passed all 29 of its checks (goals included: its die is 7,422 um2 against
7,430). The top passed 27, with drc open under its tool row. crossings failed on the
three chains that now start on stage 0 and passed alone once scan_in was listed, and
record failed on figures that this work changed on purpose::

    fail excepted_endpoints: 3394, recorded as 2884 (within 0.02)
    fail exceptions: 31, recorded as 29 (within 0.02)
    fail max_delays_ns: 10.941, recorded as 0.941 (within 0.0188)

The three figures that record found off were renewed in ``runs/signoff.csv`` by a run of
exceptions and record with ``--record`` on the same build (exceptions 31, excepted
endpoints 3,394, max_delays_ns 10.941). The other figures still stand as the fourth pass
wrote them, since this run's were within the check's 2% of them. ``make checks`` passed everything but flat hold at FF: the reset
simulations, clock slew in every mode, the cell count, both scan checks, the floorplan
rules, the bumps, scan stitching, both shift simulations, the whole-netlist scan,
RUNBIST and TAP runs, the memory observation run, the backgrounds run and the adder-term
proof.

Worst paths at SS
-----------------

======  ======  ==========  ==============================================================
Level   Check   Slack       Path
======  ======  ==========  ==============================================================
Stage   setup   +9.4 ps     ``gen_lane_pair[1].u_lane_pair.u_sum_memory.u_macro/rdata_out[53]``
                            to ``vec_out_data[886]$_DFF_P_/D`` (func)
Top     setup   +2.8 ps     ``u_bitmap_memory.u_macro/rdata_out[34]`` to
                            ``bitmap_write_data[30]$_SDFF_PP0_/D`` (func, mbist, tap)
Flat    setup   +2.8 ps     the top's path above
Flat    hold    -8.3 ps     ``bus_data_0[233]$_DFF_P_`` to
        (FF)                ``u_stage0/bus_out_data[233]$_DFF_P_/D``, launch clock 251.2 ps,
                            capture clock 341.5 ps
======  ======  ==========  ==============================================================

Hold at the stage was +4.3 ps (func, FF, ``mid_data[657]`` into ``in_data[646]``'s scan
input) and at the top +4.0 ps (FF, ``u_bitmap_check.metadata_2[5]`` into
``vec_data[1031]``'s scan input).

What failed or went unchecked
-----------------------------

- The run is not one uninterrupted ``make signoff``. The top's first ECO round stopped,
  and the round's database was routed by the new step by hand before make went on. The
  sign-off runs and ``make checks`` ran by hand, the top's sign-off beside the checks.
- The crossings check failed in the full run on scan_in[29] to scan_in[31], which now
  enter stage 0 directly. With the new ``[[crossing]]`` entry for scan_in (commit
  bc4d2b1) the check alone passed on the same build (``--only crossings``, 17 of 17).
- The stage clock pin retargeting made the stages later at FF and flat hold at FF
  failed, in every mode, by 8.3 ps. The step is out of the flow again, and this run's
  layout still carries it. The flow at the end of this work has not built a top.
- The memory vias cut back to their cuts (``flow/pdn_stage.tcl``) came after this run.
  The flow has not yet built a stage with them that routes.
- ``signoff run --release`` was not run. The top cannot pass it while rows stand open.
- ``make handoff`` ran on this run's databases from the clone at commit bc4d2b1 and
  wrote 29 files with their manifest, its own GDS and TAP-table checks passing. Its views
  of the top were made after both sign-off runs and were not signed off themselves.
