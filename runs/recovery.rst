Both levels: area and power recovery
====================================

Release 1.0 carries cells that serve no function and cells that an unmet clock plan and
an unlucky scan order cost. This record gives release 1.0's figures for the recovery,
what we changed and why, and the first trial layout of both levels with the changes
(design specification, Area recovery). The trials are not the release run of 1.1, which
builds both levels from a clean checkout and has a record of its own ("Both levels:
release run of 1.1").

Release 1.0
-----------

Every figure of this section comes from release 1.0's build (commit ac2c401, the release
run). Cells are ``scripts/count_cells.tcl`` on the final databases, area and power are
sign-off's, at TT on the workload's activity, and the clock offsets are the flat check's.

=========================  ========  ========  =========
Kind                       Stage     Top       Block
=========================  ========  ========  =========
Scan flops                 4,791     9,329     28,493
Other flops                0         23        23
Q inverters into flops     1,965     3,228     11,088
Other Q inverters          2,090     3,485     11,845
Input port buffers         1,685     2,832     9,572
Output port buffers        1,670     1,703     8,383
Hold cells                 2,584     3,943     14,279
Hand hold cells            0         185       185
Clock tree cells           562       1,001     3,249
Clock gates                7         7         35
Lockup latches             32        34        162
Tie cells                  0         153       153
Repair buffers             574       1,896     4,192
Other logic                9,325     6,982     44,282
Cells                      25,285    34,801    135,941
=========================  ========  ========  =========

=============================  ==========  ==========
Figure                         Stage       Top
=============================  ==========  ==========
Cell area                      3,510.7     5,776.4
                               um2         um2
Power on the workload          61.54 mW    289.41 mW
Clock network                  5.69 mW     8.32 mW
Registers                      9.85 mW     14.81 mW
Combinational logic            10.43 mW    8.28 mW
Memories (top: and stages)     35.57 mW    257.99 mW
Setup, worst mode, SS          +9.4 ps     +10.1 ps
Hold, worst mode and corner    +4.3 ps     +4.0 ps
Scan stitching share           4.51%       6.07%
=============================  ==========  ==========

Flat timing reads setup +9.3 ps at SS and hold +4.0 ps at FF, and the scan stitching
takes 4.91% of the block's routed wire. The stages' registers see clk_core after the
top's own by +65.6, +43.9, +55.0 and +40.8 ps at SS and +35.0, +23.6, +29.6 and
+25.2 ps at FF (stages 0 to 3).

Hold cells
~~~~~~~~~~

``scripts/hold_cells.tcl`` follows each hold cell to the endpoints it serves and finds the
sign-off mode and corner that give each endpoint its least hold slack. Every hold cell
of both levels is asked for at FF, and by every mode alike but for 54 at the top.

===========================  =======  =======
Endpoint served              Stage    Top
===========================  =======  =======
Scan input                   1,778    2,860
Register data pin            212      115
Stage input (at the top)     0        185
Memory pin                   13       0
Other logic                  581      968
All                          2,584    4,128
===========================  =======  =======

The other logic is almost all Q inverters: a hold cell on a flop's QN net serves the
next flop's scan input and the flop's own inverter alike. So two thirds of the block's
14,464 hold cells exist for scan shift. Tracing each scan link of release 1.0 to the
clock nets of its two flops showed why:

=====================================  =================  =================
Scan links                             Stage              Top
=====================================  =================  =================
Both flops on one leaf of the tree     1,977, none held   3,788, none held
Under one clock gate                   1,026, 51 held     1,641, 57 held
Under different clock gates            1,756, 1,360 held  3,808, 2,801 held
=====================================  =================  =================

A link between two gates' branches sees the skew between them, 10 to 20 ps at FF, with
no logic to cover it, and hold repair buffers it.

What we changed
---------------

============================================  ==============================================
Change                                        Commit and check at the step that makes it
============================================  ==============================================
Flow timing agrees with sign-off              fd61462, timing step equal to sign-off to
                                              0.01 ps on release 1.0's databases
Register polarity, tried and left off         63cb11c, runs/register_polarity.rst
Stage clock pins fed to meet the top's mean   2148efe, within 1.6 to 8.0 ps at the tree
                                              step on release 1.0's placement
Scan order by clock gate                      051f751, stage hold buffers after the tree
                                              1,689 to 778 on release 1.0's placement
Plain TAP flops, one tie an instance          7b01c58, top ties after the scan step 95
                                              to 30, with no stitch ties after it
============================================  ==============================================

First trial
-----------

We laid out both levels with these changes at commit 2e5e497, from release 1.0's global
placement of the stage (its synthesis, floorplan, scan step and global placement are the
same, the netlist byte for byte) and from synthesis at the top. The stage's routed ECO
did not finish (section "Stage ECO"), so the trial's stage is its detailed route without
the ECO, and the top was built and signed off against the views of that database. The
trial is therefore not signed off at the stage. Its layout figures are the changes'
effect on cells, area, clocks and scan, and its timing figures stand for a stage that
still lacks its last repair.

===========================================  =================  =================
Figure                                       Release 1.0        First trial
===========================================  =================  =================
Routed cells, four stages and the top        135,941            129,000
Stage cells                                  25,285             24,304
Top cells                                    34,801             31,784
Hold cells, stage (scan input, data, rest)   2,584 (1,778,      1,651 (637, 344,
                                             212, 594)          670)
Hold cells, top (scan, data, stage, rest)    4,128 (2,860,      1,280 (633, 277,
                                             115, 185, 968)     0, 370)
Tie cells at the top                         153                30
Stage cell area                              3,510.7 um2        3,437.5 um2
                                                                (-2.1%)
Stage power on the workload                  61.54 mW           61.21 mW
Top cell area                                5,776.4 um2        5,481.9 um2
                                                                (-5.1%)
Top setup (SS) and hold, sign-off            +10.1, +4.0 ps     +8.8, +3.7 ps
Stage clocks against the top's mean, SS      +40.8 to +65.6 ps  -9.5 to +2.7 ps
Stage clocks against the top's mean, FF      +23.6 to +35.0 ps  -16.4 to +1.3 ps
Scan stitching, stage / top / block          4.51 / 6.07 /      4.55 / 6.33 /
                                             4.91%              5.00%
===========================================  =================  =================

Area, power and slack are sign-off's (``signoff run`` on the trial's build at each
level), cells are ``scripts/count_cells.tcl``, the clocks are ``scripts/flat_timing.tcl``
in the functional mode, and the scan shares ``scripts/scan_wirelength.tcl`` on the
routed databases. The top's sign-off passed 27 checks and failed ``rtl`` (section below),
``levels`` and ``record``. ``levels`` failed because the trial's top read the stage's GDS
from another build folder than the stage's own sign-off, and ``record`` because the
figures moved from release 1.0's. For the same reason the top's power (42.7 mW) left out
the stages' own power, and is not comparable with release 1.0's 289.41 mW.

.. image:: recovery_trial_top.png
   :alt: Routed layout of the trial's top, M2 to M7, with the four stages in a row

After the trial the stage's ECO finished in a run of its own (section "Stage ECO"). Its
sign-off read setup +1.7 ps and hold +2.5 ps, 61.25 mW and 3,444.5 um2 of cells (-1.9%),
and failed only the area goal and the slew limit at two pins at SS (350 ps against
320 ps, ``vec_out_data[764]``). The trial's top was not rebuilt against it.

Flow timing against sign-off
----------------------------

On release 1.0's final databases the finish step's summary read top setup -7.5 ps, where
sign-off reads +10.1 ps. The finish step read the constraints only when it opened the
routed database, before the extracted parasitics, so the SDC's port budgets counted from
the register nearest the mean arrival on bare wires. The timing step timed SS, TT and FF
in one session, and the register nearest the mean differs by corner, so at the stage it
read setup on the scan inputs 6 ps worse than sign-off. Shift also went untimed for the
gated registers, since OpenSTA takes the clock gates' conditional falling arc once
scan_en is held high. Since commit fd61462 the finish step reads the constraints again on
its parasitics, the timing step runs one session a corner, and every step reads the
flop libraries without that condition, as sign-off does.

======================================  ==============  ==============  ==============
Figure on release 1.0's databases       Flow before     Flow after      Sign-off
======================================  ==============  ==============  ==============
Top, finish summary, setup SS           -7.5 ps         +9.2 ps         +10.07 ps
Top, timing step, func setup SS         +9.25 ps        +10.07 ps       +10.07 ps
Top, timing step, shift hold SS         +22.72 ps       +13.90 ps       +13.90 ps
Top, ECO timer, setup SS                +9.2 ps         +9.2 ps         +10.07 ps
Stage, timing step, func setup SS       +3.29 ps        +9.42 ps        +9.42 ps
Stage, timing step, shift hold SS       +20.38 ps       +5.96 ps        +5.96 ps
Stage, finish summary and ECO timer,    +1.2 / +3.2 ps  +3.2 ps         +9.42 ps
setup SS
======================================  ==============  ==============  ==============

Hold at FF agreed before and after in every report, within 0.1 ps. The summary's cell
area now leaves out fill as sign-off's does (top 5,776.4 um2, where it read 14,287.4),
and the routed reports open with the worst path. Two differences remain. The finish
summary and the ECO, which hold SS and FF in one session, read the stage's scan inputs up
to 6.2 ps worse than sign-off, which only makes the ECO repair more. The top's summary
reads +9.2 ps against +10.07 ps, within 1 ps.

Stage ECO
---------

The stage's first ECO round stopped its detailed route on a scan enable pin without an
access point (DRT-1231), as release 1.0's stage once did. Clearing that pin's net, the
scan enable's, left the route stuck at 755 markers and its second session at 2,153.
Clearing every signal net's wires and routing the whole stage again on its kept global
routes (commit 2e5e497) also stopped at 755 markers in the first session::

    [ERROR DRT-1231] Pin in_data\[1016\]$_DFF_P_/SE does not have access point
    Route again, every signal net: in_data\[1016\]$_DFF_P_/SE has no access point
    [INFO DRT-0199]   Number of violations = 755.
    ECO route left 755 markers: second route in a session of its own

The second session, which reads the written database, met DRT-1231 on
``gen_lane_pair[1].u_lane_pair.sum[43]`` and routed the whole stage again to no marker.
That run came too late for the trial's top, so the trial's stage is its detailed route
before the ECO.

Comparison with the RTL at the top
----------------------------------

The trial's top fails sign-off's ``rtl`` check, which compares the final netlist with the
RTL register by register. Release 1.0's top passes it with the same version of the
command::

    FAIL  rtl          4 of 6 items passed, 1500 s
        fail registers: 19 of 9286 registers' next states differ from the RTL:
          u_event_counters.delay_line[0], grant_address[0], grant_address[1], ...
        fail macros: 5 of 6937 macro inputs differ from the RTL:
          u_bitmap_memory.u_macro/raddr_in[0], ...

``equiv`` passes, so the final netlist matches its synthesis, and the synthesised
netlist passes ``rtl`` on its own. We ran ``--only rtl`` on the steps of both builds, and
on copies of their databases edited by probe scripts, to find what brings the failure:

==============================================================  ======
Database given as ``final.odb``                                 rtl
==============================================================  ======
Trial, after the grid step (``3_pdn``)                          pass
Release 1.0, after stitching (``5_stitch``)                     pass
Release 1.0, after the scan step, chains not yet stitched       fail
Trial, after stitching, chains ordered by clock gate            fail
Trial scan step, stitched with release 1.0's order              fail
Trial scan step without shared ties, release 1.0's order        fail
Trial after stitching, tck flops rebuilt as scan flops          fail
Release 1.0 after stitching, SI pins of 20 flop pairs swapped   pass
Release 1.0 after stitching, SI pins of 2,000 pairs swapped     fail
The same, delay line flops renamed as the RTL names them        pass
==============================================================  ======

Swapping scan inputs changes no register's next state while scan_en is 0, which is the
only mode that the check compares, yet 2,000 swaps on release 1.0's passing netlist
brought the same 19 failing registers. So the verdict followed the chain order, and the
TAP's plain flops were not the cause. The 55 RTL registers that found no partner in the
failing runs are the event counters' delay line (48 flops), and registers that synthesis
merged with a twin (``operation_slot_q``, the second MBIST collar's compare registers
and ``idcode_register[31]``). The 19 failing registers are the ones that those feed.
Synthesis infers the delay line, an array that the RTL shifts and resets whole, as a
memory and widens it into one word, so its flops are named ``delay_line[0][0]`` to
``delay_line[0][47]`` where the RTL has ``delay_line[0][0]`` to ``delay_line[11][3]``.
The check must then pair them by function, and that pairing came out differently with
each chain order. Once the flops were renamed to the RTL's names the same shuffled
netlist passed.

Synthesis now maps memories to registers before generic synthesis (``flow/synth.tcl``,
section Memories as registers), so the delay line keeps the RTL's names and the check
pairs it by name. The top's synthesis with this change, stitched by the trial's flow,
passes in 44 s, and so does the same database with the SI pins of 2,000 flop pairs
swapped (40 s). The merged registers still pair by function, and both runs paired them.

Scan stitching
--------------

Ordered by clock gate, the stage's stitching wire rose 11% at placement but not once
routed (12,663 um against 12,605 um), which we take to be the detours of the hold cells
that left the links. The top's rose 21% at placement and 3.8% routed (24,119 um against
23,230 um), and the block's share came to 5.00%, which the check fails at its limit of
5%. A second order, tried beside this one on release 1.0's netlists, sweeps each chain
through a sector around the scan ports and orders it by the wire that each link adds to
a net that already runs to the flop's loads. Alone it routed the block at 4.76% (stage
4.41%, top 5.79%), and it kept the hold cells of scan links as they were. The two orders
have not yet been run together, and the aim of 4.5% is met by neither.

Second round of changes
-----------------------

After the first trial we changed the flow again. Each change was judged at the step that
makes it, and all of them together go into the release run.

============================================  ==============================================
Change                                        Commit and check at the step that makes it
============================================  ==============================================
Memories mapped to registers before           bb8d278, top ``rtl`` passes after stitching,
synthesis                                     also with 2,000 swapped SI pins
Registers stored inverted under names of      88b6486, ``rtl`` and ``equiv`` pass on both
their own                                     floorplans (run record "Register polarity")
Scan chains swept through sectors and         2f15cc9, block stitching share at placement
ordered by the wire each link adds            5.77% to 5.38%, global-route estimate 4.35%
                                              to 4.15%
Partition copy buffers sized again on the     2dc4751, stage 2 from -12.5 to -7.9 ps at FF
routed parasitics, wider slew margin in the   on the trial's routed top
last ECO round
HB delay cells for the stage's hold repair,   4e4640d, 587 HB4xp67 for about 1,050 BUFx2
15% of the stage's tracks held back           at the tree step, no overflow at global route
2.16 um above the stages at the top, bump     2fdbdeb, the top's grid builds
sources written again
============================================  ==============================================

With registers stored inverted the synthesised stage is smaller, and its outline, 52% of
the synthesised cell and memory area as the requirements ask, came out 68.904 by
103.410 um instead of 70.308 by 105.570 um. That cost the stage some routing room, hence
the 15% held back, and left the top's M7 strip above the stages too narrow for its grid.

Clock gate branches, tried and not adopted
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first trial left the stage's clock gates' branches up to 15 ps apart at SS, and we
tried balancing them after the tree: a buffer ahead of each early gate, chosen with the
gate's threshold flavour so as to bring the branch nearest the latest one. On the first
trial's stage placement it did what it was meant to, and did not spare the hold cells:

===================================  ==============  ==============
Tree step, stage, trial placement    Without         With balancing
===================================  ==============  ==============
Branch spread of mean latency, SS    15.0 ps         5.0 ps
Branch spread of mean latency, FF    10.7 ps         2.9 ps
Hold buffers from the tree step      778             821
Hold cells after global route        1,651           1,603
Cell area after global route         3,437.5 um2     3,435.6 um2
Scan links between gates with hold   371 (525        398 (549
cells, after global route            cells)          cells)
===================================  ==============  ==============

The links between gates still failed hold with their mean skew near zero. A failing
link's report shows why: its launch and capture clocks part at the clk_core port, one
through the register tree and one through the gates' delay chain, so the reconvergence
credit is 0 and the 5% derates act on some 170 ps of path that the two do not share::

    0.0 198.3  clock reconvergence pessimism

A trunk that the register tree and the gates' chain share would give that credit. We
have not tried it, and the step stays out of the flow.

Delay cells as the stage's input buffers, tried and not adopted
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

HB1xp67 is smaller than BUFx2, so we tried it as the stage's input port buffer. Repair at
placement then found 23 slew violations on the high-fanout inputs, where it had found
one, and buffered them with 459 cells where it had used 84, which left the stage 12 um2
larger after repair. The input buffers stay BUFx2.

Second trial
------------

We ran ``make signoff THREADS=8`` on a clean clone of commit 2fdbdeb, with registers
stored inverted at both levels. Two things kept it from being a release run. Its stage's
last ECO round, then at a 25% slew margin, put in 106 buffers whose new routes detoured,
and the stage's sign-off failed on setup (-54.6 ps at one output), hold (-3.2 ps on one
scan link) and eight slew misses. Its top, built against that stage, finished at -35.5 ps
of setup in the functional mode at SS (-642 ps in all), on paths from ``bitmap_write_data`` through
the bitmap check's 30 levels of logic to its flags, whose launch clock came 74 ps after
the capture clock::

    497.8  497.8   clock network delay (propagated)
    424.0 1365.2   clock network delay (propagated)
    -35.5   slack (VIOLATED)

We stopped the top's sign-off, since it read the broken stage, and repeated the stage's
last ECO round from the run's database at 15% (commit fc54852) and then with a 7 ps setup
margin (commit d96d44f), in four threads. The second of these is the trial's stage. Its
sign-off passed every check, with ``--record``, which wrote the stage's rows of
``runs/signoff.csv``:

============================  =============  =============  ==============
Stage                         Release 1.0    First trial    Second trial
============================  =============  =============  ==============
Cells                         25,285         24,304         21,631
Q inverters, into flops and   1,965 and      not counted    0 and 1,801
other                         2,090
Hold cells                    2,584          1,651          1,894
Cell area                     3,510.7 um2    3,444.5 um2    3,372.9 um2
                                             (-1.9%)        (-3.9%)
Power on the workload         61.54 mW       61.25 mW       60.88 mW
Setup, worst mode, SS         +9.4 ps        +1.7 ps        +7.1 ps
Hold, worst mode and corner   +4.3 ps        +2.5 ps        +4.9 ps
Scan stitching, routed        4.51%          4.55%          4.75%
Outline                       70.308 x       70.308 x       68.904 x
                              105.570 um     105.570 um     103.410 um
Sign-off                      PASS           2 checks fail  PASS (28)
============================  =============  =============  ==============

The first trial's stage column is its ECO run. The hold cells are now mostly HB4xp67,
which hold repair chose, so their count rose where their area fell. With no inverter
between pipeline registers, a link between two flops has only the flop's clock-to-output
to cover its hold, and the tree step put in 1,252 hold cells against 587 without the
register polarity. In the release candidate the stage's own sign-off passed ``rtl``,
``equiv``, ``gatesim`` and the goals, and the top's, run with ``--only`` on its own
database, passed ``rtl``, ``equiv`` and ``crossings`` with 3,463 registers stored
inverted.

.. image:: recovery_second_stage.png
   :alt: Routed layout of the second trial's stage, M2 to M6, with the memory row along the south edge

The release candidate's top, with its registers stored inverted, had 29,060 cells and
5,442.1 um2 of cells in the finish step's summary, 5.8% below release 1.0. Its
``make checks`` ran against the candidate's own stage (the one with the broken last
round), so its flat timing failed on that stage's paths and on the top's setup. The rest
is this:

======================================  ==============================================
Project check on the release candidate  Result
======================================  ==============================================
Reset simulations                       pass at both levels
Cell count                              115,984 cells (stage 21,731, top 29,060),
                                        SLVT 17.9%
Scan chains, balance and shift          32 chains, +0.05% and +0.19%, every chain
                                        shifts at both levels
Whole-netlist scan, RUNBIST and TAP     pass
Memory observation, backgrounds,        pass
adder terms
Floorplan rules                         hold at both levels
Scan stitching, routed                  top 6.13%, stage 4.73%, block 5.09%: fail
Stage clocks against the top's mean     SS -8.9 to +15.5 ps, FF -15.5 to +6.9 ps
======================================  ==============================================

The sector order did not bring the block's stitching under the limit. The stage's share
rose, since its smaller core has 3% less wire while its chains kept their length, and
the top's fell only from 6.33% to 6.13%. With the copy buffers chosen again in the first
ECO round, stage 2 came 15.5 ps early at FF (16.4 ps in the first trial) and stage 1
15.5 ps late at SS. The ECO reads the stages' clocks through their timing views, which
put them a few picoseconds from what flat timing finds.

With the top's polarity as in release 1.0 (commit 04e4f44), we laid the top out again
against the trial's stage, in six threads. It routed at +9.0 ps of setup and -5.5 ps of
hold before its ECO. Its first ECO round stopped on a pin without access point
(DRT-1231), routed every net again and stuck at 255 markers, which the second session
cleared. That top is the trial's top. It has not been signed off, and its figures come
from the flow's finish and timing steps, whose slack matched sign-off's to 0.01 ps on
release 1.0's databases (section Flow timing against sign-off), and from the project's
scripts:

================================  =============  ==============  ==============
Top and block                     Release 1.0    First trial     Second trial
================================  =============  ==============  ==============
Top cells                         34,801         31,784          32,188
Top cell area                     5,776.4 um2    5,481.9 um2     5,526.5 um2
                                                 (-5.1%)         (-4.3%)
Top setup, SS, and hold, FF       +10.1, +4.0    +8.8, +3.7 ps   +9.7, +4.1 ps
                                  ps
Flat setup, SS, and hold, FF      +9.3, +4.0 ps  -15.6, -0.7 ps  +9.7, +3.8 ps
Block cells                       135,941        129,000         118,712
Hold cells, block                 14,464         7,884           9,354
Stage clocks against the top's    +40.8 to       -9.5 to +2.7    -3.2 to +13.4
mean, SS                          +65.6 ps       ps              ps
Stage clocks against the top's    +23.6 to       -16.4 to +1.3   -16.9 to +4.3
mean, FF                          +35.0 ps       ps              ps
Scan stitching, top / block       6.07 / 4.91%   6.33 / 5.00%    5.88 / 5.04%
================================  =============  ==============  ==============

The first trial's top was signed off against a stage without its ECO, and its flat
figures include that stage's misses. The second trial's flat timing ran in the
functional mode at SS and FF only.

.. image:: recovery_second_top.png
   :alt: Routed layout of the second trial's top, M2 to M7, with the four stages in a row

Third round of changes
----------------------

After the second trial two things stood between the flow and a release run: scan
stitching at 5.04% of the block's routed wire, over the 5% limit, and stage 2's clock
16.9 ps early at FF. This round takes both, and two faults of the ECO that its trials
found.

Scan stitching
~~~~~~~~~~~~~~

We traced every link of the second trial's routed chains and summed the routed wire by
what each link joins, with the lengths that ``scripts/scan_wirelength.tcl`` counts:

=====================================  =========  ===========  =========
Link                                   Links      Wire         Each
=====================================  =========  ===========  =========
Stage, flop to flop                    4,759      8,349 um     1.75 um
Stage, scan input to first flop        32         2,228 um     69.6 um
Stage, last flop to lockup latch       32         1,923 um     60.1 um
Top, flop to flop                      9,237      14,756 um    1.60 um
Top, last stage to scan output         28         983 um       35.1 um
Top, stage to stage                    96         3,613 um     37.6 um
Top, scan input to first flop          29         1,369 um     47.2 um
Top, last flop to lockup latch         34         1,357 um     39.9 um
=====================================  =========  ===========  =========

A link between flops already runs close to the cells' own pitch, since QN and SI of
neighbouring SDFH cells stand about 1.3 um apart. Each stage chain climbs some 40 um past
the memory row from its input in the west and comes back to its output in the east.
Moving the stage's scan pins towards each other would shorten those climbs by less than
it lengthens the 96 links between stages, and moving them apart does the reverse, so the
stage's pins stay where they are.

Two changes cost little elsewhere. The top's scan outputs were spread from the last
stage's west edge to the die's east edge, while the last stage's scan pins stand within
18 um of each other. Each output now takes the free M5 slot nearest below its chain's
pin (commit c20c58e), which leaves about 16.4 um of straight wire. Links between clock
gates had been charged 3 um when the chains were ordered. We ran the stitching step
again on the second trial's placements at lower charges:

====================================  ============  ============  ============
Charge between clock gates            3 um          2 um          1 um
====================================  ============  ============  ============
Stage stitching at placement          11,439 um     11,038 um     10,582 um
Stage links between gates             419           603           965
Top stitching at placement            17,329 um     16,848 um     15,930 um
Top links between gates               586           807           1,574
====================================  ============  ============  ============

We took 2 um (commit d56aee2). Laid out from the same synthesised stage, it put 1,364
hold buffers in at the tree step against 1,168, about one for each new link between
gates, and 12 um2 more cells at global route (3,381.7 um2), within the stage's area goal.
At 1 um the stage would have needed some 550 more hold cells. With both changes the
block's stitching at detailed placement, estimated by half-perimeter, fell from 5.55% to
5.38%.

Stage clocks
~~~~~~~~~~~~

The first ECO round sized each stage's clock copy buffer by the stage's timing view. On
the second trial's routed top, flat timing put the stages 2 to 8 ps earlier than the
round did, and with LVT buffers, whose delay grows from FF to SS in one ratio, stage 2
could come no nearer than 11.7 ps at one corner or the other. The top now runs flat
timing at SS and FF on its routed database before the round, and the round shifts each
pin's errors by flat timing's offset for the buffer that the tree chose. The copy comes
in five sizes and three Vts (commit bc7b027). On the second trial's routed top the round
then chose within 5.5 to 11.8 ps of the mean for all four stages, where it had left
stage 2 at 16.7 ps flat.

ECO routes and rounds
~~~~~~~~~~~~~~~~~~~~~

With the top trial below under way, we started ``make signoff THREADS=8`` on a clean
clone of commit 3a389df. Its stage matched a trial stage laid out beside it (their
``9_drt.odb`` identical byte for byte), and both stuck in the last ECO round. That round
put in nine cells and rerouted 18 nets, and its route stopped on a pin without access
point::

    [ERROR DRT-1231] Pin mid_data\[509\]_inverted$_DFF_P_/SE does not have access point
    Route again, every signal net: mid_data\[509\]_inverted$_DFF_P_/SE has no access point

The route of every signal net then fell to about 250 markers by its 10th iteration and
stayed there, and from the 30th one worker ran alone for over a quarter of an hour each
time. We stopped the run some 40 minutes into the round. An ECO route now stops after
20 iterations (commit 7225257), where a clean one takes three to six, and its markers go
to the second session that the flow already had for them. From the stopped run's first
round, the last round then left 245 markers, and the second session routed their 152
nets again and left none, 45 minutes after the round began.

The top trial's sign-off failed on one slew miss. Its port net ``net2478``, from the
delay cell ``input2480`` at the west edge to ``bus_data_0[401]`` 52 um away, had 240 ps
of slew after the first round, under the second round's search limit of 272 ps, and
the second round's route lengthened it from 9.6 to 13.2 fF without touching it::

    bus_data_0[401]$_DFF_P_/D             320.00  322.97   -2.97 (VIOLATED)
    input2480/Y                           320.00  322.26   -2.26 (VIOLATED)

A third round now repeats the second on its extracted result (commit f21efa8), and
passes the database through where nothing is left to repair.

The top's first ECO round met DRT-1231 on the same untouched register,
``u_ingress.recirc_data_q[699]`` D, in the second trial, the top trial and the third
trial's top, and each time routed every signal net again. In the third trial's top, with
the route stopped at 20 iterations, its second session met DRT-1231 again on
``out_data[492]`` D and began a second route of every net. The nets of the cells within
2 um of such a pin now lose their wires first, up to three times, before every net does
(commit fcea69a). Nets of more than 50 pins keep theirs, since the scan enable's net,
cleared alone, once left the stage at 886 markers.

Third trial
-----------

The third trial's stage is the stopped release run's, from commit 3a389df, whose last ECO
round we ran again with the 20-iteration stop, in eight threads, and then took through
the finish, the views and the timing step. Its sign-off passed every check (29), and
these are its figures beside the second trial's:

==============================  ==============  ==============
Stage                           Second trial    Third trial
==============================  ==============  ==============
Cells                           21,631          21,757
Cell area                       3,372.9 um2     3,384.8 um2
                                (-3.9%)         (-3.6%)
Power on the workload           60.88 mW        60.92 mW
Setup, worst mode, SS           +7.1 ps         +6.9 ps
Hold, worst mode and corner     +4.9 ps         +4.2 ps
Hold cells (scan input, data,   1,894 (406,     2,022 (539,
other)                          1,393, 95)      1,388, 95)
Scan stitching, routed          12,826 um       12,739 um
                                (4.75%)         (4.71%)
==============================  ==============  ==============

The charge of 2 um took 133 more hold cells onto scan inputs and spared only 87 um of
routed stitching, where it had spared 401 um at placement.

.. image:: recovery_third_stage.png
   :alt: Routed layout of the third trial's stage, M2 to M6, with the memory row along the south edge

The top trial was laid out from commit bc7b027 against the second trial's stage, in six
threads. Its first ECO round read flat timing's offsets and chose these copies:

=======  ======================  ===================  ======================
Stage    Flat before the round   Copy chosen          Flat after the ECO
         (SS, FF)                                     (SS, FF)
=======  ======================  ===================  ======================
0        +4.8, -4.0 ps           BUFx8_ASAP7_75t_SL   +1.8, -5.1 ps
1        +15.4, +5.8 ps          BUFx12_ASAP7_75t_SL  +7.6, +2.8 ps
2        -7.4, -14.8 ps          BUFx2_ASAP7_75t_SL   +5.3, -11.4 ps
3        -11.0, -10.4 ps         BUFx8_ASAP7_75t_R    +2.4, -5.1 ps
=======  ======================  ===================  ======================

Every stage clock came within the plan's 15 ps at both corners. The moved clocks cost
the first round 449 hold buffers against 235 in the second trial. The top's sign-off
passed 29 checks and failed ``electrical`` on the one slew miss of section ECO routes
and rounds. We then ran the third round on its database (commit f21efa8). It put in two
buffers by repair and six by hand and left no slew miss in any mode, and sign-off's
``electrical``, ``slack``, ``routing`` and ``parasitics``, run with ``--only`` on the
result, passed. The other checks were not repeated on it.

================================  ==============  ==============
Top                               Second trial    Top trial,
                                                  three rounds
================================  ==============  ==============
Cells                             32,188          32,464
Cell area                         5,526.5 um2     5,555.4 um2
                                  (-4.3%)         (-3.8%)
Power on the workload             286.39 mW       286.43 mW
Setup, SS, and hold, FF           +9.7, +4.1 ps   +14.3, +4.0 ps
Flat setup, SS, and hold, FF      +9.7, +3.8 ps   +14.3, +4.0 ps
Stage clocks, SS                  -3.2 to +13.4   +1.8 to +7.6
                                  ps              ps
Stage clocks, FF                  -16.9 to +4.3   -11.4 to +2.8
                                  ps              ps
Top scan stitching, routed        22,503 um       21,706 um
                                  (5.88%)         (5.68%)
================================  ==============  ==============

The power, flat and clock figures are those of two rounds. Counted with the third trial's
stage, whose chains are ordered at 2 um, the block's stitching is 4.96%, under the 5%
limit.

The third trial's top was laid out from commit 7225257 against the third trial's stage,
in eight threads, as a release run would lay it out. Flat timing of its routed database
put the stages at +4.0, +14.6, -5.4 and -12.5 ps at SS and -4.4, +5.4, -16.8 and
-11.2 ps at FF, and its first round chose copies within 4.4 to 12.4 ps of the mean
(BUFx12_ASAP7_75t_L, BUFx12_ASAP7_75t_SL, BUFx2_ASAP7_75t_SL and BUFx8_ASAP7_75t_R for
stages 0 to 3). Its route then met DRT-1231 twice, as section ECO routes and rounds
tells, and we stopped it and ran the round again from commit fcea69a. That round met
DRT-1231 on three registers in turn, each after its nets' neighbours had been cleared
for the one before, and cleared 138, 182 and 157 nets. The route then ran to its 20
iterations and left 882 markers, and the second session routed their 371 nets again and
left none. The round took 36 minutes, as long as the top trial's route of every net.

The second and third rounds put in 66 and 26 cells and routed clean at once. The
finish, the GDS and the timing step followed. Its figures, from the flow's finish step,
flat timing in the functional mode and the project's scripts:

================================  ==============  ==============
Top and block                     Second trial    Third trial
================================  ==============  ==============
Top cells                         32,188          32,443
Top cell area                     5,526.5 um2     5,553.1 um2
                                  (-4.3%)         (-3.9%)
Top setup, SS, and hold, FF       +9.7, +4.1 ps   +18.4, +3.9 ps
Flat setup, SS, and hold, FF      +9.7, +3.8 ps   +18.4, +4.0 ps
Stage clocks, SS                  -3.2 to +13.4   +1.1 to +7.3
                                  ps              ps
Stage clocks, FF                  -16.9 to +4.3   -12.8 to +2.8
                                  ps              ps
Block cells                       118,712         119,471 (+0.6%
                                                  on the plan)
Scan stitching, top / block       5.88 / 5.04%    5.68 / 4.96%
================================  ==============  ==============

Sign-off ran on this top with ``--only electrical,slack,routing,parasitics,power,goals,clocks``:
``parasitics``, ``electrical``, ``slack``, ``power`` and ``routing`` passed, and we
stopped ``clocks`` and ``goals`` unfinished, at the end of the session. No other sign-off
check and no ``make checks`` ran on it.

.. image:: recovery_third_top.png
   :alt: Routed layout of the third trial's top, M2 to M7, with the four stages in a row

What failed or went unchecked
-----------------------------

The first trial left these:

- The trial's top fails ``rtl`` (section above). The synthesis change that cures it has not yet
  been laid out beyond stitching.
- The trial's stage has no routed ECO: sign-off finds setup -25.5 ps on 11 endpoints,
  hold -0.7 ps on one scan link and 27 slew misses, and flat timing finds the same paths
  inside the stage. The stage's ECO has since finished in a run of its own, with every
  signal net routed again in its second session, and still leaves two slew misses.
- The scan stitching share is 5.00%, at the limit, so ``make checks`` fails it.
- Stage 2's clock comes 16.4 ps before the top's mean at FF, 1.4 ps outside the plan's
  15 ps. The other three stages and every stage at SS are within it.
- The stage's cell area fell 2.1%, short of the 3% goal, and the block's cells fell to
  129,000, short of 122,300. Of the 1,651 hold cells left in a stage, 637 serve scan
  inputs, 344 data pins and 670 other logic, mostly Q inverters. After the stage's tree
  the mean latencies of its clock gates' branches still differ by up to 13.6 ps at FF,
  and balancing them is the next attempt at these cells.
- The trial did not run ``make signoff`` or ``make checks`` as a whole. We ran flat timing
  in the functional and shift modes only, ``count_cells.tcl``, ``scan_wirelength.tcl`` and
  ``hold_cells.tcl``. The reset, shift, whole-netlist and observation simulations ran only
  inside sign-off (its gatesim check) and not as the project's scripts.
- The top was built against the stage's views before its ECO, and its sign-off read those
  views.

The second trial leaves these:

- No release run. The release candidate's stage failed sign-off on the last ECO round's
  slew margin, since set back, and its top on setup with registers stored inverted,
  since left as in release 1.0. The trial's top with release 1.0's polarity ran sign-off
  only with ``--only bench,size,placement,routing,power,ir,slack,constrained,exceptions,goals``
  and ``--record``: all ten passed, with 286.39 mW on the workload and both goals met,
  and that run wrote the top's rows of ``runs/signoff.csv``. The other checks (among
  them rtl, equiv, gatesim, drc, lvs, clocks and electrical) have not run on it.
- Scan stitching takes 5.04% of the block's routed wire in the second trial (5.09% in
  the candidate), over the 5% limit, so ``make checks`` fails. The stage's chains are as
  long as before in a smaller core, and the top's 96 links between stages add 3,435 um,
  36 um each, from scan outputs in the east half of each stage to scan inputs in the
  west half of the next, where the memory row's gaps leave room for the pins.
- Stage 2's clock comes 16.9 ps before the top's mean at FF, 1.9 ps outside the plan.
- The plan's numbers in ``scripts/count_cells.tcl`` and the planned size in the design
  specification now come from the second trial, 118,712 cells, so the check's 3%
  tolerance stays within the target of 122,300. On release 1.0's build the check now
  fails (135,941 cells, +14.5%).
- The stage's hold cells rose from 1,651 to 1,894 with the register polarity: 1,393
  serve data pins, where a flop now feeds the next flop directly, and 406 scan inputs
  (``scripts/hold_cells.tcl``).
- The candidate's top sign-off was stopped, since it read the broken stage. Only
  ``rtl``, ``equiv`` and ``crossings`` ran on that top, with ``--only``, and passed. The
  second trial's top ran no sign-off check and no ``make checks``, only the cell count,
  flat timing in the functional mode and the scan share.

The third round leaves these:

- No release run has finished. The one we started stuck in the stage's last ECO round
  and was stopped (section ECO routes and rounds), so release 1.0 stays the release and
  ``runs/signoff.csv`` still holds the second trial's rows.
- The third trial's stage ran its last ECO round, the finish and the views from the
  stopped run's databases, not in one run. Its ``9_drt.odb`` was identical to that of a
  trial laid out beside it, and a clean run of the same commit should give the same
  stage.
- The third ECO round has run only on the top trial, and there only ``electrical``,
  ``slack``, ``routing`` and ``parasitics`` were signed off again after it.
- The clearing of the nets beside a pin without access point has run only on the third
  trial's top (section Third trial). It met three registers in turn there, and the
  round took as long as a route of every net.
- The third trial's top has not been signed off in full: ``clocks``, ``goals`` and every
  check but the five of section Third trial are open on it.
- Scan stitching stays over the 4.5% that we aimed at after three attempts: the order
  by clock gate (first trial, block 5.00%), the sector sweep with the wire each link adds
  (second trial, 5.04%), and the scan outputs under the last stage with the lower charge
  between gates (third trial, 4.96%). The stage's chains climb past the memory row twice
  each, some 2,560 um of a stage's 12,739 um, and its links between flops run at 1.75 um
  against a pitch of about 1.3 um.
- Flat timing ran in the functional mode only on the trials, at SS and FF, and
  ``make checks`` did not run as a whole on them.
