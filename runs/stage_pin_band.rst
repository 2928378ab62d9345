Stage: edge pins north of the memory row
========================================

The placed stage met setup at SS, but global routing on M2 to M6 left about 13,000
overflow, nearly all of it beside and over the memory row. Since the last run the
stage's RTL registers the ``stage_index`` strap at the south edge, so we reran the
previous scripts on the current netlist as the reference, and compare both runs on
the same netlist (18,467 cells after synthesis, outline 70.308 x 105.570 um).

Cause
-----

The four fakeregfile_128x64 block M1 to M4 over 8.36 x 33.6 um each, so across the
35 um memory band only M6 runs horizontally over them and M5 vertically. The west and
east pins were spread over the whole edge, from 2 um above the south edge, so about a
third of the 1,634 pins on each edge stood beside the memory row. The gaps at the
west and east ends of the row are narrower than an M5 strap pitch and hold no rows,
so the port buffers and register bits of those pins went into the lane channels, and
their nets crossed the memories on M6 and M5. Of the 17,789 net entries in the
horizontal markers over the memories, 11,705 are ``vec_in_data`` and ``vec_out_data``
nets, and most of the rest are nets that repair made. The router's table for the
reference run::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              146599         94057           64.16%             4 /  1 / 643
    M3              217235        163874           75.44%             0 /  5 / 2918
    M4              166295        120490           72.46%             8 /  1 / 4524
    M5              172195         87048           50.55%             1 /  8 / 3300
    M6              119824         82328           68.71%             4 /  1 / 1656
    Total           822148        547797           66.63%            17 / 16 / 13041

We also found that the pin slots missed the M6 straps by half a strap width: pdngen's
``-offset`` gives a strap's centre line, and the slot code took it for the strap's
lower edge. Fifteen west M6 pins stood at the height of a strap.

Change
------

The pins now stand only on the part of each edge north of the row, from the row's top
plus its 1.08 um halo to 2 um below the die's north edge. The zones keep their order
from the row northwards (the stage's own element group, the last group, the other
groups, the metadata and valid bits, the bus), and the west and east pins of one bit
keep one height and one layer. To fit 1,634 pins in 67.8 um, M4 takes every track and
M6 every other track, off the M6 straps::

    Edge pins: 1634 a side from 35.792 to 103.568 um, 1238 on M4 and 396 on M6

The strap bands now start half a strap width below the offset. The nearest M6 pin in
the abstract now stands 0.081 um clear of a strap.

Results
-------

====================================  ====================  ====================
                                      Pins over the edge    Pins north of row
====================================  ====================  ====================
Overflow, router's total              13,041                0
Over the memories (H / V)             6,431 / 3,279         0
Lane channels (V)                     2,396                 0
Gaps between the pairs (V)            601                   0
West of the row, south of it (H)      175, 129              0
Wirelength (um)                       386,714               315,455
Global route time                     7:19                  6:52
Extra router iterations               50                    46
Setup WNS at SS, placed (ps)          +116.2                +132.8
Hold WNS at FF / SS, placed (ps)      +13.4 / +41.3         +11.6 / +41.1
Utilisation after placement           61.6%                 61.5%
Cells                                 22,127                22,034
====================================  ====================  ====================

The router's total for the new pins::

    Total           822318        462769           56.28%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:06:52

The region figures come from the congestion markers (``congestion_regions.rpt``);
their sum, 13,090, is a little above the router's total by layer. Setup is with
the scan flops in and clocks ideal.

What is left
------------

The run ended with no overflow, but global route still took almost seven minutes.
With ``-congestion_iterations 0`` the router showed 2,616 overflow before its extra
iterations, most of it vertical within 9 um of the west edge and in both directions
3 to 9 um inside the east edge, over the pin band; that is the subject of the
next record. This run measured no timing on the global routes, and detailed routing,
in particular the access to M4 pins on adjacent tracks, is not checked yet.
