Top: DRC markers inside the stages' sum memories
================================================

The top's sign-off of record "Both levels: fourth pass" failed ``drc`` with 570 markers,
534 of M4.W.3 and 36 of M4.S.2, every one inside one of the sum memories
(``fakeregfile_128x64``) that the stages hold. This run tries two ways to clear them,
first by drawing the memories' pins into the GDS and then by changing the stage's
memory vias. Every run worked on copies of that pass's build in a folder of our own,
named B and C in the commands below.

Cause
-----

The stage's M5 straps over a memory land on its M4 supply bars through V4 arrays.
pdngen draws the M4 of each array as the whole crossing of strap and bar, a piece 96 nm
tall and as wide as the strap (0.408 um), or narrower where the strap passes the bar's
end. The kit ships no layout for the memories, so their cells in the GDS are empty, and
sign-off draws a memory from its LEF pins only where the level being checked places it.
At the stage the pieces merge into the drawn bars. At the top the stages' memories are
not drawn, and the pieces stand alone. The deck does not allow a vertical edge whose
length is an even multiple of 24 nm on an M4 shape narrower than 481 nm, so each piece
gives two M4.W.3 markers. At the bars' pin ends the pieces start at the bar, 36 nm from
the ends of the signal wires on the pins, under the 40 nm of M4.S.2::

    fail rule/M4.S.2: 36 of 'Min. horizontal spacing between M4 : 40nm' at (132.31, 18.20) in duckweed ...
    fail rule/M4.W.3: 534 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (137.91, 17.47) in duckweed ...

The deck checks 104 of the top's 520 windows and 36 of the stage's 88, so every count
here is that of the sampled windows, which were the same in every run.

First way: the memories' pins in the GDS
----------------------------------------

``flow/gds.py`` drew the LEF pins of each memory that the level places into the
memory's cell, on the metal layers and without the obstructions, from the LEF that the
flow reads. The top's merge then carried the stages' memories with their bars. We wrote
the stage's GDS and then the top's again and ran::

    signoff run signoff/duckweed_stage.toml --only drc,lvs -j 4 -D build=B --out so_stage
    signoff run signoff/duckweed.toml --only drc,lvs -j 3 -D build=B -D stage_views=B/duckweed_stage/views --out so_top

The M4.W.3 markers went, but a memory with a layout is no longer a black box to
sign-off, and its own shapes are then judged. The LEF places 52 of the memory's signal
pins 24 nm from the ends of its supply bars, and the stage, which passed before, failed::

    fail rule/M4.S.2: 72 of 'Min. horizontal spacing between M4 : 40nm' at (24.32, 24.97) in duckweed_stage ...

At the top, M4.S.2 rose from 36 to 68 markers, all at the same pin ends. LVS passed at
both levels. The top's own two memories were now read from the GDS instead of being
drawn from their LEF, and no marker lay on them. Since the stage cannot pass this way,
we took the change back.

Second way: the memory vias cut back to their cuts
--------------------------------------------------

``flow/pdn_stage.tcl`` now redraws each via that pdngen places inside a memory, with
its M4 cut back to the row of cuts and 11 nm beyond its ends, the shape of the kit's
VIA45, so 24 nm tall. The cuts stay where they were, 11,264 in the four memories.
Neither the strap width nor the cut count could do this alone. pdngen drew the whole
crossing with six cuts a row and with VIA45 named as its fixed via, and a strap would
have to be wider than 480 nm for its piece to escape M4.W.3, which M5.W.2 forbids. At
the pin ends the M4 now starts 54 nm from the wire ends.

We first checked the power-grid step's memory vias on their own, as the top sees them,
against the deck's M4 width and spacing rules, with the LEF's signal pins standing in
for the wire ends. All four memories were checked, not a sample.

==============================  ===============  ===============
M4 of the memory vias           pdngen's pieces  Cut back
==============================  ===============  ===============
Pieces                          1,760            1,760
Edges under M4.W.3              3,520            0
Edges under M4.S.2              208              0
==============================  ===============  ===============

We then started the stage's flow again from the power grid. Its global placement came
out differently from the reference build, with 18,700 cells against 18,666, and so did all
that followed. After the eighth of its detailed-route iterations 485 markers were left,
nearly all within 10 um of the west edge just north of the memory row, where the
reference route had none left after its seventh. We stopped that route after 42 minutes
to keep within our time. Global placement run again from the reference's scan step
gave the reference's 18,666 cells, so the new vias, not the run, moved the placement.
They change the router's view of M4 at the memories' pin edges, which the memories'
obstructions leave open.

Instead, the lines of the new step ran in an OpenROAD session of our own on a copy of
the reference stage's routed database. Its
DEF then differs from the reference only in the two new via definitions that the memory
vias use. We wrote the stage's GDS and the top's from it as the flow does, and ran::

    signoff run signoff/duckweed.toml --only drc,lvs -j 4 -D build=C -D stage_views=C/duckweed_stage/views --out so_top3
    signoff run signoff/duckweed_stage.toml --only drc,lvs,grid,power,ir -j 4 -D build=C --out so_stage3

The top's DRC passed. The deck's own reports held no M4.W.3 or M4.S.2 marker in any
window, and the 190,047 markers of the rules that stock blocks break too were not
judged, as before::

    PASS  drc          3 of 3 items passed, 1094 s
            note: nothing fails under the pending row duckweed:drc in signoff 1.6d: remove the row if its fault is mended

The stage passed all five checks. Its DRC judged no marker and found the reference's
40,521 markers of the stock rules, and its IR drop was the reference's to the last
figure, since the cuts did not move::

    PASS  ir           2 of 2 items passed, 271 s
    drop/VDD pass 0.37371 % (at most 0.4), 2.62 mV at input1079 (3.213, 103.95)
    drop/VSS pass 0.33571 % (at most 0.4), 2.35 mV at clkbuf_memory_1 (16.956, 32.94)

Since the deck samples windows, we ran the top's DRC once more with another draw
(``--seed 2``, run ``so_top3_seed2``). Its windows took in parts of memories in stages
1, 2 and 3, stage 1's among them for the first time, and it passed as well, with no
M4.W.3 or M4.S.2 marker in the deck's reports.

Results
-------

Reference figures are the fourth pass's sign-off runs. The first way's are runs
``so_stage`` and ``so_top``, and the second way's are ``so_stage3`` and ``so_top3``, on
the reference routing with the memory vias cut back.

=======================  ======================  ======================  ==================
Check                    Reference               First way, pins         Second way, vias
=======================  ======================  ======================  ==================
Top drc                  fail, 570 markers       open, 68 markers        pass, 0 markers
                         (M4.W.3 534,            (M4.S.2 68)
                         M4.S.2 36)
Top drc, second draw     not run                 not run                 pass, 0 markers
Top lvs                  pass                    pass                    pass
Stage drc                pass, 0 markers         fail, 72 markers        pass, 0 markers
                                                 (M4.S.2 72)
Stage lvs                pass                    pass                    pass
Stage grid               pass                    not run                 pass
Stage IR drop, VDD/VSS   0.374% / 0.336%         not run                 0.374% / 0.336%
=======================  ======================  ======================  ==================

The second way clears the top's markers with the stage's DRC, LVS, grid and IR drop
passing, but only on a database that the flow did not build.

What failed or went unchecked
-----------------------------

The stage was not built to the end with the new grid step. Its route was stopped with
485 markers, so we do not know whether it closes, nor how its timing comes out. The
stage must be built again from its power grid and signed off in full, and the top's
GDS written from it and signed off in full, the ``levels`` check included, before the
pending row for the top's DRC can go. On the reference routing we ran only drc, lvs,
grid, power and ir at the stage and drc and lvs at the top. The other checks read the
same database apart from the supply vias' M4 inside the memories, but were not run.
Every DRC count comes from sampled windows. Our own check of the vias' M4 covered the
four memories whole, but on the power-grid step's result, not on the routed one.

The release run (record "Both levels: release run") applies the cut-back in the finish
step instead, on the routed stage, so the stage's placement and routing stay those of
the reference. There the stage and the top passed sign-off in full, drc included.
