Top: counter events taken at the ingress
========================================

After the top's regions were sized, the top met setup at placement (+18.1 ps at SS) but
missed it by 70.0 ps on the global routes. Every failing path started at the output
stage's event registers (``u_event_counters`` was fed by ``multicast_event``,
``unicast_event`` and their neighbours), which sit beside the output register at the
east end of the die. They ran 250 to 280 um west to the counters beside the register
port, then through a 32-bit increment.

Cause and fix
-------------

A pass's action is final once the ingress has written it at edge 3, and a core reset,
the only thing that can stop the pass from leaving, also clears the counters. We now
decode the events from the ingress's edge-3 register and pass them through a 13-cycle
delay line beside the counters, so a counter moves at exactly the edge at which it moved
before (one edge after ``out_valid``), and no event crosses the die. The output stage
lost its event registers. The bench's workload, table and mbist runs pass unchanged.

Results
-------

Both runs are ``make -f flow/flow.mk LEVEL=duckweed place congestion`` at 4 threads, with
the stage's abstract from the same commit. The second also carries the scan stitch.

=======================================  ===============  ===============
                                         Before (8aafa1a) After (f31a4a2)
=======================================  ===============  ===============
Setup WNS at SS, placed (ps)             +18.1            +5.8
Setup WNS at SS, global routes (ps)      -70.0            -26.6
Setup TNS at SS, global routes (ps)      -446.9           -1,556.7
Failing endpoints on the global routes   counters         5 completion flags
Hold WNS at FF / SS, global routes (ps)  +10.3 / +33.3    +10.2 / +33.2
Overflow                                 0                0
Wirelength (um)                          410,963          421,094
Cells (top's own)                        28,431           28,342
=======================================  ===============  ===============

The router's line for the second run::

    Total          2715811        623982           22.98%             0 /  0 /  0

What is left
------------

The worst paths now end at the completion flags (``u_bitmap_check.flags_q[*]``), through
the edge-3 popcount of the new bitmap, its compare with the worker count and the flag
update, 909 ps of arrival against 883 ps required. That is within the trial's margin
(5% of the period, 47 ps), and the closing notes on this kit report 20 to 45 ps gained
from global to detailed routes, so we leave the RTL as it is and judge it again after
the clock tree and routing. Clocks are still ideal here.
