Top level: release 1.2's functional ECO
=======================================

Release 1.2 adds the COUNTERS register (interface specification, Registers) as a
functional ECO on the routed top (design specification, Release 1.2). This record
covers the ECO stage's first runs, at commit 716cb85: a trial on release 1.1's release
build, which found two faults of the stage and set the planned bound on rerouted nets,
and the run on the base that the head's unchanged flow rebuilds, which is the ECO that
this record's figures describe. The patch then grew by the mend of cut writes, and the
record "Release 1.2: the ECO with the mend, and sign-off" follows on from this one.

The patch
---------

The patch's synthesis, with the base's own script and settings, has 23,736 cells against
the base's 23,682. A SAT sweep of both syntheses' next-state functions, register by
register, found 164 changed registers among 17,820 endpoints, and one new register:

=====================================  ==========  ====
Registers                              Domain      Bits
=====================================  ==========  ====
The five event counters                clk_core    160
``register_response_read_data[0]``     clk_core    1
``register_response_error``            clk_core    1
``ahb_hrdata[0]``, ``ahb_hresp``       clk_fabric  2
``counters_freeze`` (new, FREEZE)      clk_core    1
=====================================  ==========  ====

Their cones in the patched synthesis hold 864 cells, which the cone step copied into
the routed top. The old cones then drove nothing, and the step swept 552 cells. Before
writing its database the step proved the patched layout equal to the patched synthesis
at all 17,820 endpoints, with the same sweep.

======  ======  ======  =======  ======  ======  =====  ======  =====
Cells   INVx1   AND3x1  NAND2x1  NOR2x1  OA21x2  BUFx2  AO21x1  Other
======  ======  ======  =======  ======  ======  =====  ======  =====
Added   229     164     123      71      56      49     34      138
Swept   73      145     63       39      85      0      66      81
======  ======  ======  =======  ======  ======  =====  ======  =====

The added cells carry 229 inverters, since a flop gives its value only inverted, and
the synthesis' own 49 buffers. ``counters_freeze`` went into chain link
``duplicate_count[1]`` to ``duplicate_count[2]``, which it lengthened by 1.2 um, and onto
that link's clock leaf ``clknet_leaf_70_clknet_west_clk_core_regs``.

Trial on release 1.1's build
----------------------------

The first route left all 864 new nets without wires, and the router reported no
marker, since it routes only nets that have guides. The incremental global route had
not learned of nets made in earlier sessions, and taking one pin of each off and on
again did not show them to it either (a probe in one session, with the guides counted
before and after). The round now makes each such net again under its own name in the
routing session, and the 864 nets then got guides. A port's net keeps its guides and
only loses its wires, and the round stops if the patch added a pin to one. The round
also fails now on any net that is left without wires.

The trial also stopped once because the round's script was edited while it ran.
OpenSTA's ``source`` reads a script a command at a time, so the session read the new
file from the old offset and failed on a line of a report. Scripts are now replaced only
between runs.

The trial's sign-off of ``duckweed_eco`` passed 29 checks and failed two: the goal on
rerouted nets, at 1,901 against the planned 1,100, and the record, which had no row for
the configuration yet. The plan had left out that the frozen check counts the patch's
own new nets as rerouted, so the bound now adds the 864 new nets (design specification,
Release 1.2, Planned size) and stands at 1,960. Its allowance of one in eight for the
router's neighbours is as first planned.

The ECO on the head's base
--------------------------

The base of commit a7321d6, rebuilt at eight threads, gave the same cone step to the
cell: the same 164 registers, cones and swept cells, and the same list of exceptions.
The stage took 47 minutes to its views and the top 70 more to its GDS. The ECO stage took 22
minutes at eight threads, of which 7 went to the route::

    Patch round 0: 1288 nets to route, 0 of them cleared
    Nets cut on their own pins, cleared: 12
    nets_routed            1288
    nets_without_wires     0
    router_markers         0
    Held: 31885 start cells, 41276 start nets
    Repair cells: 0

Neither repair round found a setup or hold path inside its margins (2 ps and 1 ps), so
neither added a cell. The frozen check's figures, on the routed database and on the
final one alike:

=================  ======  =================================================
Figure             Value   Bound
=================  ======  =================================================
cells_added        864     at most 995
cells_removed      552     at most 552
cells_moved        0       0
cells_resized      0       0
nets_rerouted      1,864   at most 1,960
=================  ======  =================================================

Of the 1,864, 552 are the swept nets, 864 the new ones, 406 the touched start nets that
the route made again and 42 start nets that the router moved beside them. Their wires
grew by 4.7 um in all.

=========================================  ============  ============
Figure                                     Base          ECO
=========================================  ============  ============
Top cells (finish summary)                 32,431        32,743
Top cell area (finish summary)             5,551.9 um2   5,573.1 um2
Setup, func at SS (timing step)            +18.42 ps     +18.35 ps
Hold, func at FF (timing step)             +4.01 ps      +2.37 ps
Worst path through a patch cell, SS        \-            +42.5 ps
=========================================  ============  ============

The worst setup path is the base's own, from ``recirc_valid`` to the recirculation
clock gate's enable, as in release 1.1. The patch's worst runs from ``counters_freeze``
through a BUFx3 of ten loads to ``unicast_count[30]``. The worst hold path is the scan
link from ``accepted_count[0]`` to ``accepted_count[1]``, whose QN net the patch gave
new loads and the route made again.

On this build the sign-off command's run of ``signoff/duckweed_eco.toml`` gave
``SIGNOFF PASS duckweed_eco: 30 passed``, the base top's and the stage's runs passed 30
and 29 checks, and ``make checks-eco`` printed a pass for each of its checks and no
failure. Its exit status was not kept.

.. image:: eco_counters.png

What failed or went unchecked
-----------------------------

- The trial's first route (all new nets unrouted) and the script edited during the
  run, both above. The trial's figures before the fix were not used.
- The bound on rerouted nets was corrected after the trial, which the plan says.
- The patch of these runs is not release 1.2's final patch, which adds the mend of cut
  writes, so their sign-off figures describe only the counters patch.
