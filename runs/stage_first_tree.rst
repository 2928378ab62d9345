Stage: first clock tree and global route after it
=================================================

We took a copy of the placed and stitched stage (``build/route_dev``) through a clock
tree and global routing with the scripts of ``flow/route.mk``, which flow.mk does not
include yet. The copy was placed during this session's pin-placement work, so its cell
count differs a little from the committed flow's. The run did not reach detailed
routing in this session.

What the tree gave
------------------

After the tree and the repair that follows it, with the SDC read again so that the port
budgets count from the tree's mean arrival, the stage read::

    cells                  24556
    utilisation            65.5%
    setup_wns_ps           9.4
    hold_wns_ps            -1.1

On the global routes the first repair round read -41.6 ps of setup (TNS -370.1 ps) and
-13.3 ps of hold at FF. The worst setup paths run from a sum memory's read data to the
output register (``vec_out_data[846]``), the worst hold paths from the output register to
the middle register. The clock report shows the cause of much of it::

    Clock clk_core
      360.9 source latency gen_lane_pair[0].u_lane_pair.in_valid$_SDFF_PN0_/CLK ^
     -143.5 target latency u_middle_gate.u_cell/CLK ^
      245.4 setup skew

The PHV pipeline's clock gates sit near the root of the tree, about 220 ps earlier than
the flops that compute their enables, so each gate's enable check loses that skew. The
global router also kept returning to overflow in its later rounds after hold buffers were
added (``8_grt_congested.odb``), and each round took 10 to 20 minutes.

What failed or went unchecked
-----------------------------

No detailed route, fill, GDS or sign-off run was made. The next run needs the clock gates
placed and clocked later in the tree (or their enables registered one stage earlier),
and the hold repair bounded so that global routing converges before detailed routing
starts.

This record is superseded by the record of the first routed stage: the clock-gate skew
figure above came from the report, not the tree, and the routed run met timing.
