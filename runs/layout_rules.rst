Both levels: whole-die layout rules
===================================

Release 1.2's patched top and release 1.1's top broke the deck's V7.AUX.1 ("V7 must be
inside M7 and M8") at (5.761, 7.078) um and further east along the same line. Sign-off
had passed both, because its DRC reads a sample of 10 um windows of a large die and none
of them held those places. Its deck also leaves out the design rule manual's spacing at
short edges. This record covers the cause and fix of the V7 fault, the project check
that now reads the whole die for both kinds of rule, and the figures of that check on a
fresh build. It does not change the short-edge gaps, which stay open.

The V7 fault
------------

The job memory (``fakeram7_64x28``) sits in the core's south-west corner, from y = 1.104
to 7.104 um. The memory's own grid runs VSS straps on M7 over it, which pdngen ends at
y = 7.108 um, and the top's VSS strap on M8 starts at y = 7.080 um. The two overlap in a
sliver 28 nm tall, and pdngen joins them there all the same, with a row of seven V7 cuts
32 nm tall and an M8 piece only 24 nm tall::

    VSS M7   12.123  1.080  12.667  7.108
    VSS M8    1.080  7.080 389.286  9.080
    VSS VIA via7_8_544_24_1_7_78_78 at 12.395 7.092
        M8 -0.261 -0.012 0.261 0.012
        V7 -0.094 -0.016 -0.062 0.016

Each cut stands 4 nm below the M8 strap, and no cut of the kit's size fits in the sliver.
Eight such vias, 56 cuts, lie along y = 7.078 um from x = 5.761 to 15.111 um. The patch
copies the base's supply grid, so its top had the same 56 cuts.

The finish step now removes every supply via with a cut that lies outside both its own
metal and every strap of its net on that layer (flow/finish.tcl, Vias in slivers). It
reads each via master once, so the step takes under a second. It is done on the routed
layout, as the memory vias of record "Top: DRC markers inside the stages' sum memories"
are, so that placement and routing stay those of the base. The memory's M7 straps keep
their other vias, and ``check_power_grid`` finds every shape of VDD and VSS connected
after the removal. The grid step's database of the
stage has no such via.

A whole-die check
-----------------

``scripts/layout_rules.py`` (project checks, Whole-die layout rules) reads a level's GDS
over the whole die. It checks that every cut of V1 to V8 lies inside the metals on both
sides, and measures the spacing at short edges that the manual sets on M1 to M3, M8 and
M9. ``make checks`` runs it on both levels, so ``make checks-eco`` runs it on the stage
and the patched top. CI runs ``tests/layout/rules.py``, which draws each fault 1 nm
inside its rule and the same shapes at the rule. It passes 77 of 77 cases, and each of
six altered copies of the script failed it.

On the top's placed database (a GDS written from ``6_dpl.odb`` without the stages), the
check found the 56 cuts of V7.AUX.1 and nothing else. That is the "before" column below.

Results
-------

The build ran ``make signoff`` at ``THREADS=8`` in one working copy, after the stage had
been built to its views by its own step. The flow and constraints are those of release
1.1, with the finish step's via removal added.

The finish step removed the eight vias from the top and none from the stage or the
patched top, which inherits the top's grid. The whole-die check then found no cut
outside its metals at either level. Markers by rule, with the smallest gap:

========================  ===========  ================  ================  ================
Rule                      Placed top,  Stage             Release 1.1's     Patched top
                          before                         top
========================  ===========  ================  ================  ================
V1 to V8 AUX.1            56 (V7)      0                 0                 0
M1.S.2, tip to side       0            1,495 (18.0 nm)   7,501 (18.0 nm)   7,511 (18.0 nm)
M1.S.4, tip to tip        0            3,113 (19.0 nm)   18,518 (19.0 nm)  18,499 (19.0 nm)
M1.S.5, tip to tip        0            1,011 (20.0 nm)   6,298 (20.0 nm)   6,301 (20.0 nm)
M3.S.2, tip to side       0            2,210 (20.0 nm)   10,467 (20.0 nm)  10,475 (20.0 nm)
Other spacing rules       0            0                 0                 0
========================  ===========  ================  ================  ================

The tops' counts hold the four stages. The placed top has no stage drawn and no signal
routing, so its zeros on M1 and M3 say nothing of the routed layout; we had no routed
top from before the fix.

The sign-off command's runs on the same build:

==========================  ==================  =====================  ==================
Check                       Stage               Release 1.1's top      Patched top
==========================  ==================  =====================  ==================
Verdict                     PASS, 29 checks     OPEN on slack          PASS, 31 checks
drc, its own windows        pass                pass                   pass
drc, ``--seed 21``          not run             pass                   pass
IR drop, VDD and VSS        0.34%, 0.36%        1.71%, 1.79%           1.71%, 1.79%
Setup, hold                 +14.8 ps, +1.8 ps   +18.4 ps, -7.2 ps      +18.7 ps, +2.8 ps
==========================  ==================  =====================  ==================

``--seed 21`` draws the windows that hold the first place of the V7 fault, and both tops
pass there now. The top's VSS drop rose from 1.73% to 1.79% at the job memory, whose VSS
straps lost their vias to the strap above it, still under the 2.0% limit. The IR figures
rest on the memories' estimated power and are estimates. Release 1.1's top stays open on
the two scan_en rows of ``signoff/pending``, as before. ``make checks-eco`` passed every
check but the whole-die layout check, which failed on the gaps below at both levels.

Short-edge gaps
---------------

The gaps at short edges are all on M1 and M3, and they stay open. We read the first 400
markers of each rule on the stage and on the top, and traced each marker's two edges to
the cells whose shapes they come from.

- On M1, every marker has the router's ``VIA12`` on a cell pin on one side, whose M1
  piece (18 x 22 nm) is offset from the pin's own M1, and a cell's M1 on the other. The
  merged shape has a short edge 18 to 25 nm from the neighbouring M1.
- On M3, every marker lies between the end of the M3 piece of a grid via, in the stack
  from the M2 rails up to M5, and a routed M3 wire 20 or 21 nm away. In the stage it is
  ``VIA34_1_2_58_52`` (80 x 34 nm, two cuts side by side, 8,313 of them), and in the
  top's own area ``VIA23_1_3_36_36`` (90 x 28 nm, three cuts, 10,307).

The technology LEF that the router reads asks 18 nm of both: its end-of-line rules on M1
to M3 count an end under 25 nm wide as a tip, where the manual counts one of 36 nm or
less, and M1 has a keep-out only. Clearing these gaps needs that rule in the router's
view and a grid via whose M3 piece keeps 25 nm from the tracks beside it, and so a new
layout of both levels. That is a change of the release's base, and it was not made here.

What failed or went unchecked
-----------------------------

- The gaps at short edges stand, 7,829 in the stage and 42,786 in the patched top, and
  ``make checks-eco`` fails on them, so ``make signoff`` ended with an error.
- The stage was built to its views by its own step before ``make signoff`` started, in
  the same working copy, so this was not an uninterrupted run from a clean checkout.
- We did not run ``--seed 21`` on the stage. Its own windows passed, and the whole-die
  check found no cut outside its metals there.
- The whole-die check leaves side-to-side spacing and corners to the deck, and so to its
  sampled windows. It does not read V0, whose metals lie inside the cells.
- The other figures of release 1.2, timing, power, cells, scan and the simulations of
  ``make checks-eco``, came out as in the build of runs/release_1_2.rst.
