Stage: room beside the pin edges
================================

With the pins north of the memory row (see the record on the stage's edge pins) the
stage routed globally without overflow, but the router needed 46 extra iterations and
almost seven minutes to get there. We judged this run at global route, with the timing
on the global routes, and compare it with the pin-band run on the same netlist.

Cause
-----

Run with ``-congestion_iterations 0``, the router showed what its first passes left::

    Total           822318        434755           52.87%            10 / 10 / 2616

Of the 2,616, the markers put 1,168 (vertical) in the first 9 um beside the west
edge and most of the rest 3 to 9 um inside the east edge, all over the pin band. The
placed density in 3 um columns there was 90 to 109%, against 60 to 75% in the middle
of the stage. Global placement had filled those rows to 75 to 85% at its target of
0.68, and repair then put a BUFx2 beside each of the 1,634 pins of an edge, which is
1.75 um2 for each micron of edge.

Change
------

Global placement now puts a partial blockage on an 8 um strip along each edge that
carries more than four pins a micron, over the pins' span, at the target density less
the share of the port buffers still to come::

    Pin escape strip west: 1634 pins over 67.8 um, at most 46% in 1.08 35.78 9.08 103.55
    Pin escape strip east: 1634 pins over 67.8 um, at most 46% in 61.23 35.78 69.23 103.55

The strips are removed once global placement ends. In a trial that kept them,
detailed placement treated them as hard: it emptied the strips and left the columns
beside them at 100 to 119%.

Detailed placement then left four pins 5 to 8 ps over the 320 ps slew limit, on one
net (the lane pair 0 reset register's output, six loads), which repair had met before
legalisation. Detailed placement now runs repair_design and legalises again::

    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 1 nets.

The congestion step now also writes the overflow by region and the timing on the
global routes (``congestion_timing.rpt``).

Results
-------

====================================  ====================  ====================
                                      Pin band              Pin escape strips
====================================  ====================  ====================
Overflow before extra iterations      2,616                 1,689
Overflow, router's total              0                     0
Extra router iterations               46                    5
Global route time                     6:52                  0:27
Congestion step, wall time (s)        426                   44
Wirelength (um)                       315,455               290,661
Setup WNS at SS, placed (ps)          +132.8                +128.3
Setup WNS at SS, global routes (ps)   not measured          +75.0
Hold WNS at FF / SS, placed (ps)      +11.6 / +41.1         +9.8 / +41.1
Hold WNS at FF / SS, global routes    not measured          +10.1 / +41.6
Slew violations, placed               0                     0
Utilisation after placement           61.5%                 61.6%
Cells                                 22,034                22,044
====================================  ====================  ====================

The count before the extra iterations is from the same placement without the
repair after legalisation, which added two buffers. The router's lines for the
final stage::

    Total           822226        430418           52.35%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 290661 um
    [INFO GRT-0303] Global routing runtime = 00:00:27

and ``congestion_timing.rpt``::

    setup_wns_ps           75.0
    hold_wns_ps            10.1
    hold_wns_ss_ps         41.6

What is left
------------

The 1,689 that the first passes leave are now mostly vertical in the lane channels
beside the memories' pin edges, where the lane logic's memory nets use M3 and M5; the
extra iterations clear them. Setup falls by 53 ps from placement to the global routes,
which the stage's margin covers, but clocks are still ideal. Detailed routing is not
run, so pin access at the edges is not checked. These databases replace the ones
in ``build/duckweed_stage``, and the abstract and its SS, FF and TT views were
written from them.
