Top level: port skew in release 1.1
===================================

The top's port skew at SS rose from 17.7 ps in release 1.0 to 39.1 ps in release 1.1,
against a limit of 47 ps. The worst register is ``u_ingress.recirc_data_q[40]``. The
release record "Both levels: release run of 1.1" (section What failed or went
unchecked) left the cause open. This record traces the rise to the recirculation clock
gate and its two nets. We compared release 1.1's release build with release 1.0's build
of commit ac2c401 and changed nothing in either. The tree stays as it is for the next
release, so the fix is only proposed.

How sign-off measures it
------------------------

Sign-off takes each register's clk_core arrival midway between its early and late
latency. The mean is taken over all 9,222 clk_core registers, and each of the 3,873
port registers must lie within 5% of the period of that mean. In func and mbist at SS
the bound is 47.06 ps. The figure ``port_skew_ns`` is the largest value over every mode,
and shift and capture give 57.9 ps there (65.6 ps in release 1.0), at the output
lockup latches, against a bar of 500 ps. The 17.7 and 39.1 ps in our records are the
func and mbist items. Timed with sign-off's own arrival procedure on each build's final
database and SS extraction, we get the same numbers to 0.1 ps.

Cause
-----

The whole recirculation register group moved late. Its 1,117 registers came 33.3 ps
later on average, while the mean moved 15.5 ps. The spread inside the group stayed at
24 ps, so no leaf or sink is at fault. Both paths to ``recirc_data_q[40]`` have 11
levels of BUFx12_ASAP7_75t_L and the gate, with no delay or hold cell. Of the register's
42.4 ps, 38.9 ps arise between the root of the gates' own tree
(``clkbuf_0_clknet_west_clk_core``) and the root of the gate's subtree
(``clkbuf_0_u_ingress.recirc_clock``). The subtree below adds 3.5 ps::

    release 1.0                                  arrival   step   slew
    clkbuf_1_1__f_clknet_west_clk_core/Y           258.3  +25.3   14.8  fanout 2
    u_ingress.u_recirc_clock_gate.u_cell/CLK       259.6   +1.3   15.4
    u_ingress.u_recirc_clock_gate.u_cell/GCLK      296.9  +37.3   39.7
    clkbuf_0_u_ingress.recirc_clock/Y              341.7  +39.1   30.9  fanout 4
    u_ingress.recirc_data_q[40]$_DFF_P_/CLK        462.4           18.6  mean 450.1
    release 1.1
    clkbuf_1_0__f_clknet_west_clk_core/Y           267.3  +30.6   29.5  fanout 3
    u_ingress.u_recirc_clock_gate.u_cell/CLK       275.8   +8.5   39.5
    u_ingress.u_recirc_clock_gate.u_cell/GCLK      326.6  +50.8   58.5
    clkbuf_0_u_ingress.recirc_clock/Y              380.6  +44.2   33.6  fanout 4
    u_ingress.recirc_data_q[40]$_DFF_P_/CLK        504.8           17.6  mean 465.6

The tree builder puts the top's six clock gates on a small H-tree of their own.

In release 1.0 the recirculation gate shared a branch with one delay buffer, on 17.8 um
of wire and 2.24 fF. In release 1.1 the builder paired the gates differently. The gate
now shares a branch with the grant gate and the fresh gate's delay chain, on 65.9 um and
12.63 fF, and its clock pin sees 39.5 ps of slew instead of 15.4 ps.

Placement also moved the gate 13.7 um east, while its subtree's root stayed at the
registers' centroid. The gate, an ICGx4_ASAP7_75t_R, now drives 60.6 um of clock wire
instead of 52.1 um, and that wire carries 11.56 fF instead of 6.91 fF. Of this, 7.45 fF
is coupling. The largest share, 2.47 fF, goes to a placement buffer's 76 um M5 run on
the next track.

The gate is the weakest cell on the path. Its delay grew from 37.3 to 50.8 ps, and the
58.5 ps it passes on slows the root buffer after it.

The tree step did not see this. On the placement estimates that the tree is built on,
with clock wires at M5's resistance, the register lay 17.1 ps after the mean in
release 1.1 and 11.7 ps in release 1.0. Routing held release 1.0's estimate and added
22 ps to release 1.1's. Nothing after the tree step measures a gated branch again. The
flow does that only for the stage clock pins.

The ECO rounds did not cause the rise. From the tree step's database to the final one,
every cell on the branch keeps its master, place and fanout, and the two nets carry the
same capacitance after detailed routing as at sign-off. No commit between the two
releases changes how the top's gate branches are built. Both the pairing and the gate's
place follow from release 1.1's placement.

=====================================  ======================  ======================
Clock arrival at SS (func)             Release 1.0             Release 1.1
=====================================  ======================  ======================
Mean of the clk_core registers         450.1 ps                465.6 ps
``u_ingress.recirc_data_q[40]``        462.4 ps (+12.2)        504.8 ps (+39.1)
``recirc_staged_data_q[635]``          458.8 ps (+8.7)         465.6 ps (0.0)
``u_ingress.fresh_data_q[414]``        450.1 ps (0.0)          479.8 ps (+14.2)
``u_ingress.fresh_ready_q``            432.4 ps (-17.7)        446.0 ps (-19.7)
``u_ingress.fresh_valid_q``            442.1 ps (-8.0)         440.7 ps (-24.9)
Recirculation group, 1,117 registers   442.9 to 467.0 ps       480.2 to 504.8 ps
Port skew, func at SS                  17.7 ps, early side     39.1 ps, late side
=====================================  ======================  ======================

``recirc_staged_data_q[635]`` and ``fresh_data_q[414]`` are the SDC's reference
registers in release 1.1 and release 1.0, the ones nearest the mean. At TT and FF the
worst register is the same, at 29.2 and 23.8 ps.

Proposed fix
------------

For a release after the next, we propose four changes to the tree step and the ECO.

The first is to give each top-level clock gate a short output. The tree step would
either place the gate at its registers' centroid before the tree is built, or move it
beside its subtree's root afterwards. A BUFx12 then drives the long run instead of the
gate. The gate's enable was the worst setup endpoint right after the tree in release
1.1, at -50.5 ps before repair, so the move must be timed against that path.

If the enable cannot take the move, a stronger gate is the second choice. On release
1.1's routed parasitics, swapping this one gate to ICGx8DC_ASAP7_75t_L put the register
at +12.3 ps. ICGx4_ASAP7_75t_L alone gave +25.9 ps. Gate size feeds the tree's
balancing, so this needs a full build and a hold check at FF.

Third, the first ECO round should measure each gated branch on the extracted
parasitics, as it already measures the stage clock pins, and flag any branch more than
15 ps from the mean.

Fourth, double spacing on the six gate output nets alone would remove most of their
coupling. The tree itself keeps no non-default rule, because of global-route overflow.

What went unchecked
-------------------

- We did not find out why placement moved the gate east, or why the gates were paired
  differently. We did not rebuild to pin either on one commit.
- The gate swaps were timed in memory at SS on the routed parasitics. We did not route
  them, time them at TT or FF, or check hold, the enable's setup, area or power.
- Shift and capture were read from the sign-off report only.
