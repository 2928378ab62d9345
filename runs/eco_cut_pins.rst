ECO route: wires cut on their own pins
======================================

Every ECO round at both levels has stopped at least once on a pin that the router finds
without an access point (DRT-1231). The flow recovered each time, by clearing nets around
the pin or every net of the level, but the rounds took up to 37 minutes at the stage and
36 at the top where a clean round takes under ten. This record finds the cause and
removes it ahead of each route.

Cause
-----

The stop always came in one of the router's later iterations, never in pin access, and
at registers that the ECO had not moved, resized or abutted. In the third trial's top
the first route stopped on ``u_ingress.recirc_data_q[699]``'s D pin, and after local
clearing on the SI pins of ``u_bitmap_check.vec_data[949]`` and ``grant_data[234]``. Two
of the three have no ECO cell within 2 um, and each pin's stored access point is the same
before and after the ECO.

The detailed router works in boxes of 7 by 7 gcells (0.57 um each) and shifts them in
each iteration, by 0, -2 and -5 gcells in the first three. Where a wire crosses a box's
edge, the router cuts it and merges the pieces again after the box is routed, except
where the cut falls on a pin of the same net (``endAddNets_merge`` in OpenROAD's
detailed router). The M2 bars of SDFHx1's D, SI and SE pins are 123 to 152 nm wide, wide
enough for a box edge to fall on them. In the routed top, the net of
``recirc_data_q[699]/D`` reaches the pin in two M2 pieces that meet at x = 64.980 um, a
gcell line 4 nm inside the bar's west end, and every access point of the pin lies east
of it.

Read back from the database, the piece west of the cut ends in a truncated end on the
pin. In an iteration after the first, a box finds a net's pins through such ends, so the
box west of the cut takes in the pin, finds none of its access points inside itself and
stops (``initNet_term_helper``). Most cuts lie on the edges of the last iteration that
worked the whole level, which the ECO's own third iteration uses again. That is why the
stop comes in that iteration, and at the same register in every trial.

The routed top holds 48 nets cut on their own pins, 33 of them on the third iteration's
edges and none on the first's. The three pins that stopped the route are among the 33.
The stage's stops, on the SE pins of
``gen_lane_pair[1].u_lane_pair.u_sum_memory.observation[51]`` and
``mid_data[509]_inverted``, are of the same kind.

Fix
---

Before each ECO route, ``route_changed_nets`` (``flow/route_common.tcl``) now finds
every net with two collinear pieces that meet on a gcell line and on a pin of the net,
and takes its wires off. The nets keep their global routes, so the router lays them again
in its first iteration. The check runs before every route, in the ECO session and in the
markers' session, since each route makes new cuts (the top's first round left 22). It
takes 4 s at the top. The retry on DRT-1231 stays as a fallback, and goes straight to
the route of every net when clearing around the pin takes off nothing. In the release
run of commit 6be85ac the second and third local clears took off nothing and only cost
time.

Results
-------

At the top we rebuilt the third trial's first round up to its route, from that trial's
databases at 4 threads. It reported the trial's 608 ECO cells and 1,161 nets, and
routed as it was, it stopped on ``recirc_data_q[699]/D`` after the trial's own marker
counts (2,356 and 325). With the 48 nets cleared, it ran through::

    Nets cut on their own pins, cleared: 48
    eco_cells              608
    eco_nets               1161
    first_route_markers    0
    router_markers         0

At the stage we ran the three rounds with the fix at 6 threads, from the routed stage
(``9_drt.odb``) of the release run of commit 6be85ac.

============================  ==============================  ==============================
Round                         Release run, 8 threads          With the fix, 6 threads
============================  ==============================  ==============================
Stage, round 1                25.0 min, DRT-1231 four times,  17.3 min, 18 nets cleared, 1
                              every net routed again          marker left to its session
Stage, round 2                36.9 min, DRT-1231 four times,  8.1 min, 6 nets cleared, no
                              2,555 markers to its session    marker
Stage, round 3                5.4 min                         0.8 min, no ECO cell
Stage after round 3           setup +6.8 ps, hold +4.4 ps,    setup +13.6 ps, hold +4.3 ps,
                              21,757 cells, 3,384.8 um2       21,758 cells, 3,385.0 um2
Top, round 1                  36 min (third trial, 8          16.1 min (4 threads), no
                              threads), DRT-1231 three times  marker
Top, round 2                  8.7 min (third trial)           13.5 min (4 threads), no
                                                              marker
============================  ==============================  ==============================

The stage's figures after round 3 are the flow's own report. The top's second round ran
on the first round made with the fix, so it had its own ECO cells.

What failed or went unchecked
-----------------------------

- The fix is not in the release run, which used commit 6be85ac. No run of the whole
  flow with it has been made, and its layouts have not been signed off.
- At the top, round 3 and the markers' session were not run with the fix, and the round
  times at 8 threads are not measured.
- We did not find why only three of the 33 cuts on the third iteration's edges stopped
  the route. We expect that the other boxes had no marker to work on, but the markers
  at that point were not seen.
- The router's code was read in OpenROAD's public repository, not in the source of the
  installed build. What we saw in the runs agrees with it.
