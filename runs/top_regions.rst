Top: ingress and output regions sized from their cells
======================================================

The top's trial placement had an 8 um output region for the 1,121 output flops and
the port buffers of the 1,634 east ports. Detailed placement moved cells up to 76 um
and left 23 slew violations, and about 400 output flops stood in the south channel
under the last stage. The region widths came from the plan's estimates ("about" 8 and
64 um in the design specification, Floorplan), not from the cells. We ran the top
twice on the new stage abstract (pins north of the memory row, see the records on
the stage's edge pins and on the room beside them) and judged both at global route.

Changes
-------

The floorplan now sizes both regions at 50% utilisation. The output region holds the
registers and inverters that drive the east ports, counted as scan flops, and one
BUFx2 for each east port, over the height of the last stage's east pins. The ingress
region holds every other cell of the top and its port buffers, with the bitmap and
job memories and their halos, over the core's height, and stays at least as wide as
its 1,122 north pins need::

    Output region: 2242 cells and 1634 port buffers, 576.8 um2, 18.144 um wide beside east pins over 67.81 um
    Ingress region: 4156.5 um2 of cells and port buffers, 619.8 um2 of memories; 74.44 um for the area, 68.39 um for the north pins
    Top outline 393.984 x 123.930 um: ingress 74.466, stages 70.308 x 105.570, channels 5.994, output 18.144, south channel 15.120 um

The channels between the stages stay at 6 um. The top's M6 straps now continue the
stages' own: place_macro had moved each stage 0.12 um off the strap pitch, so the
top's straps in the channels and in the output region crossed the heights of stage
pins on M6::

    M6 straps at offset 0.633 um, in line with the stages'

The first run used the flow's usual target density, ten points above the cells'
share of the rows. At the top that is 0.42, because nearly a third of the rows lie in
the south channel, which holds little. The 18 um output region then could not hold
its cells at 0.42 beside the pin escape strips, and output inverters stood more than
30 um below their port buffers. The router's first passes left 6,298 overflow, mostly
vertical in the output region and horizontal along the stages' south edges; its extra
iterations sent the output nets over the last stage, where no horizontal layer is
free, and the run ended worse than it began::

    Total          2728035        927816           34.01%            31 / 42 / 17121
    [INFO GRT-0303] Global routing runtime = 00:12:03

For the second run the top places at 0.60, ten points above its regions'
utilisation (``PLACE_DENSITY`` in ``flow.mk``), and detailed placement repairs the
slew of nets that legalisation lengthened::

    Cells fill 31.6% of the rows, target density 0.60
    Pin escape strip west: 1635 pins over 68.8 um, at most 38% in 1.08 51.07 9.08 119.87
    Pin escape strip east: 1634 pins over 67.8 um, at most 38% in 384.90 52.10 392.90 119.87
    Pin escape strip north: 1122 pins over 72.4 um, at most 46% in 2.11 114.85 74.50 122.85

Results
-------

The trial ran on the earlier netlists and stage; both new runs use the current ones.

=====================================  ==============  ==============  ==============
                                       Trial           Sized, 0.42     Sized, 0.60
=====================================  ==============  ==============  ==============
Die (um)                               375.6 x 123.1   394.0 x 123.9   394.0 x 123.9
Ingress / output region (um)           68.4 / 8.0      74.5 / 18.1     74.5 / 18.1
Output flops in the output region      714 of 1,121    1,121           1,121
Flops in the south channel             1,031           1,057           75
Largest move in detailed placement     76.4 um         18.7 um         23.5 um
Slew violations, placed                23              0               0
Setup WNS at SS, placed (ps)           -0.3            -0.9            +18.1
Hold WNS at FF / SS, placed (ps)       +10.2 / +33.1   +10.1 / +33.0   +9.9 / +33.1
Cells                                  28,431          28,671          28,169
Utilisation (blocks included)          76.3%           73.2%           73.1%
Overflow before extra iterations       not run         6,298           3,647
Overflow, router's total               not run         17,121          0
Global route time                      not run         12:03           0:31
Setup WNS at SS, global routes (ps)    not run         -443.9          -70.0
Hold WNS at FF / SS, global routes     not run         +10.3 / +33.4   +10.3 / +33.3
=====================================  ==============  ==============  ==============

The second run's router table::

    Total          2727896        611057           22.40%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 410963 um
    [INFO GRT-0303] Global routing runtime = 00:00:31

Its 3,647 before the extra iterations were horizontal along the stages' south edges
(1,244 in the rows just inside the stages, 578 in the channel below them), on the
MBIST broadcast nets that run from stage to stage; three iterations cleared them.

What still fails
----------------

Setup at SS misses on the global routes by 70 ps (TNS -446.9 ps), though it met at
placement. The failing paths run from the output stage's event registers
(``u_event_counters.unicast_event``, ``multicast_event``), which stand in the south
channel near the last stage, 250 to 280 um east of the event counters at the south of
the ingress region, and then through the counters' 32-bit carry. The two buffers on
that wire and the first gate after it take 329 ps of the path, and setup falls by
88 ps from placement to the global routes. Moving the counters, or giving the events
a second register on the way, is a matter for the RTL; repair on the global routes
comes with the routing flow. The plan's die of about 380 by 130 um grows to 394 by
124 um. Clocks are ideal, and detailed routing is not run.
