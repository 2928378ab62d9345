Both levels: third pass, port references in the ECO, scan-input hold, the stage's tree
======================================================================================

The second pass (record "Top: second pass, shared clock tree and timing ECO") left the
top ten input-port registers short of hold at FF and one scan input without a hold
check in shift and capture. This pass finds why the ECO missed the first, narrows the
test modes' hold cut for the second, and fixes a fault in the tree step that the second
pass had hidden at the stage. Both levels were then built again through make from their
placed databases and signed off.

Port references in the ECO
--------------------------

The port budgets count from the register nearest the mean clock arrival, and the SDC
picks that register when it is read. The ECO read the SDC when it opened the routed
database, before the extracted parasitics, so it took
``u_ingress.recirc_staged_data_q[112]`` as the reference. With the parasitics in, that
register's clock sits 14 ps past the mean at FF, and sign-off took
``u_bitmap_check.vec_data[160]``, which sits on it. We read the routed database in a
development session both ways::

    before the parasitics:  reference clock 277.1 ps (early), recirc_data_q[141] hold +5.7 ps
    read again after them:  reference clock 263.2 ps (early), recirc_data_q[141] hold -8.1 ps

The second line matches sign-off's -7.9 ps to within the parasitics of the ECO's own
changes. The global route and timing steps already read the SDC again on their
parasitics (record "Stage: first route, fill, GDS and sign-off run"), and the ECO now does the same.

Scan inputs in shift and capture
--------------------------------

Chain 0 begins on clk_fabric flops, and its scan input is timed against clk_core. The
test modes dropped every hold check between the two clocks, which also dropped that
port's, and sign-off's ``constrained`` check failed on ``scan_in[0]``. The cut now starts
at registers (``set_false_path -hold -from [all_registers -clock clk_core] -to
[get_clocks clk_fabric]``, and the same the other way). On the second pass's routed top
the port's hold then reads +250.1 ps at FF in shift and capture, and no other path
appears.

The stage's clock tree
----------------------

The second pass took the stage's steps before its ECO over from its first build, since
their scripts had changed only in what the top uses. Built again, the stage's tree had
245 ps of setup skew, its global route after repair overflowed by 361, and it did not
route. The top's branch split looks for the stages as blocks, and the memories are
blocks too, so at the stage it split the registers west and east of the memory row. The
split now runs only at a level with partitions, found by name, and takes its middle over
every macro as before, so the top's tree is unchanged. The stage's tree step then gave
the first build's figures again (1,935 hold cells, a global route of 468,403 with no
overflow).

Both levels through make
------------------------

With these scripts at commit 0bd0cce, the stage was built again from its placed database
(its scripts through placement are unchanged) and the top from its placed database (its
placement reads only the stage's placed abstract, which is unchanged, and the narrower
hold cut touches only the test modes, which placement does not time). Then::

    make -f flow/flow.mk LEVEL=duckweed_stage finish gds views timing
    make -f flow/flow.mk LEVEL=duckweed finish gds timing route-image build/duckweed/views/duckweed.chains
    signoff run signoff/duckweed_stage.toml -j 4 --record
    signoff run signoff/duckweed.toml -j 6 --record
    make checks

The stage's sign-off run went beside the top's build, and ``make checks`` beside the top's
sign-off run. On 4 threads the stage's detailed route took 22 minutes and left no marker,
and its ECO changed 29 cells and 58 nets in 9 minutes. The top's tree and global route
gave +5.8 ps of setup and +3.0 ps of hold after repair and no overflow, detailed routing
took 27 minutes without a marker, and the ECO changed 402 cells and 732 nets in 15
minutes, again without a marker.

==================================  ========================  ==========================
Sign-off figure                     Second pass               This pass
==================================  ========================  ==========================
Stage verdict                       OPEN (IR drop)            OPEN (IR drop)
Stage setup, hold                   +12.0, +4.0 ps            +7.3, +3.9 ps
Stage IR drop, VDD / VSS            1.02% / 0.99%             1.02% / 0.99%
Stage cells after routing           25,816                    25,776
Top setup                           +5.1 ps                   +5.9 ps
Top hold at FF                      -7.9 ps (10 endpoints)    -0.34 ps (2 endpoints)
Top hold at TT                      -1.2 ps (2 endpoints)     pass
Top constrained                     fail (scan_in[0])         pass (see below)
Top port skew, clock-pin slew       25.9 ps, 27.9 ps          27.8 ps, 28.3 ps
Top IR drop, VDD / VSS              1.66% / 1.84%             1.66% / 1.84%
Top cells of its own                34,253                    34,240
Top verdict                         FAIL (stale rows)         FAIL (one stale row)
==================================  ========================  ==========================

The top's ``constrained`` check passed all 40 of its items, and the run's verdict was
``SIGNOFF FAIL`` only because the pending list it read still held the row for the scan
input's hold, with ``nothing fails under the pending row duckweed:constrained: remove the
row``. The row is removed, and ``signoff run signoff/duckweed.toml --only constrained`` with the
list brought up to date passed. The top's open checks are then equiv (its ``tool:`` row),
rtl, slack and levels, all of them pending.

The two hold misses left at the top are input ports into their first registers,
``recirc_data[12]`` and ``recirc_data[788]`` into ``u_ingress.recirc_data_q``. Their port
buffers were sized up from the HB4xp67 delay cell to BUFx2 by repair at placement, before
the port cells were held, and 71 inputs carry such a buffer. The ECO now reads the first at
-0.344 ps, as sign-off does, and ends its hold repair there with ``Unable to repair all
hold checks within margin``. A development ECO with 8 ps of hold margin on the same routed top
changed 1,184 cells and 2,282 nets, routed without a marker, and still left
``recirc_data[788]`` untouched at -0.28 ps in the flow's own timing, so a larger margin is
not the fix. We have not found why the repair leaves these two paths alone. A second
development ECO put one HB1xp67 cell by hand before each endpoint that repair left within
its 4 ps margin (nine of them, with ``insert_buffer`` and a name for each cell, since
without one OpenROAD crashed in ``makeNewInstName``). It routed 750 nets without a marker
and cleared both registers, but in the flow's timing of its final extraction a third of
the same kind, ``recirc_data_q[859]``, read -0.36 ps, so neither ECO was adopted.

======================================  ===========  ============  =================
Development ECO on this pass's routed   Cells and    Hold at FF    Worst endpoint
top (flow's timing of its final         nets         (flow)
extraction)                             changed
======================================  ===========  ============  =================
As committed, 4 ps margin               402 / 732    -0.54 ps      recirc_data_q[12]
8 ps margin                             1,184 /      -0.28 ps      recirc_data_q[788]
                                        2,282
4 ps margin and nine cells by hand      411 / 750    -0.36 ps      recirc_data_q[859]
======================================  ===========  ============  =================

Project checks
--------------

``make checks`` had never run through the Makefile: flow.mk exports the stage's
``SDC_FILE``, and the flat timing and clock slew loops took it for the top's, so every
one of them failed on the stage's port names. The Makefile now clears it for them.

=========================  ==================================================================
Script                     Result
=========================  ==================================================================
flat_timing.tcl            setup -18.7 ps (func and mbist, SS), -248.8 ps (tap, SS); hold
                           -1.6 ps at FF and -0.6 ps at SS in every mode (top into stage 0)
clock_slew.tcl             pass in every mode at SS and FF, worst 112.8 ps at SS
reset_sim.py               pass, 6 of 6 stage and 7 of 7 top control outputs known
count_cells.tcl            137,344 cells in all, 13.9% SLVT
check_scan.tcl             pass at both levels
check_floorplan.tcl        pass at both levels
scan_wirelength.tcl        5.17% against 5% (top 6.54%, stage 4.68%)
tests/scan/shift.py        32 of 32 chains deliver the pattern at both levels
bumps comparison           signoff/duckweed.bumps.toml matches the top's grid
=========================  ==================================================================

What was not checked
--------------------

The stage's grid is unchanged, so its IR drop still misses, and the top's verdict stays
open on it. A stage grid with wide M5 over the memories and M5 straps every 2.16 um was
routed in a development copy (IR drop estimated at about 0.35% by a development solver,
not by sign-off); it is not in this build. The flat timing misses are unchanged in kind:
the tap mode's needs a test-mode change inside each stage, an RTL change after the
freeze. The top's input ports with BUFx2 buffers were not traced to the repair step that
sized them, and the two that stay short of hold were not repaired by hand.
