Stage: first route, fill, GDS and sign-off run
==============================================

This run takes the stage from detailed placement to a routed, filled and extracted
layout with its GDS and hand-off views, and through the sign-off command. It follows the
record "Stage: first clock tree and global route after it", whose global route did not
converge. We worked on a copy under ``build/route_dev`` of the placed and stitched stage
as the flow built it after the pin-escape change (22,075 cells, +38.6 ps setup and +9.5 ps
hold at placement), with the targets of ``flow/route.mk`` from a makefile that includes
flow.mk and it, and ``BUILD_ROOT=build/route_dev``. Sign-off ran as::

    signoff run signoff/duckweed_stage.toml --out build/route_dev/signoff_stage2 \
      -D build=build/route_dev -j 4 --only function,logic,timing,layout,lvs,project
    signoff run signoff/duckweed_stage.toml --out build/route_dev/signoff_stage_drc \
      -D build=build/route_dev -j 4 --only drc

Clock tree
----------

The sum memories' clock pins take 25 fF each. Hung on a leaf of the register tree
beside two memories, they were clocked 75 ps after the registers at SS, and the sum
registers' writes missed hold by 65 ps at FF. Each memory clock pin now gets a BUFx12 of
its own, fed from the net that feeds the nearest leaf, so that it sits at the registers'
depth. After the tree the registers span 325 to 364 ps at SS, memories included. The tree
builder stopped on its dummy loads (``[ERROR CTS-0118] No phyiscal master cell found for
dummy cell INVx3_ASAP7_75t_L``), so they are left off.

Reading the SDC a second time after the tree crashed OpenSTA in ``set_load`` on the
supply ports once the timing graph existed; the second reading now skips them.

Hold margin and congestion
--------------------------

On the first two copies (the placements before the pin-escape strips) a 10 ps hold margin
after the tree took 2,772 buffers, and global routing still overflowed by 7,134 after ten
iterations, all of it in the pin bands of the west and east edges north of the memory
row, where the pins already fill M4. The tree step now keeps 5 ps, which took 1,935
buffers on the pin-escape placement, and there the first global route converges::

    Total           822081        469793           57.15%             0 /  0 /  0

but the hold buffers of the repair that followed overflowed it again
(``[WARNING GRT-0704] Try reduce the layer adjustment from 25% to 20%``). A full reroute
cleared the overflow but moved clock leaves in the pin bands by up to 60 ps, so each
round of repair called for another (bus_out_data clocked at 240.8 ps against a mean of
180 at FF), and a second round overflowed by 39 to 660. The clock and data detours came
from the 25% reserve: with 20% held back, the first route read +9.3 ps setup and -7.6 ps
hold instead of -41.6 and -13.3, one repair round met both, and its nets were routed
incrementally::

    Total           855583        468403           54.75%             0 /  0 /  0

Correlation with sign-off
-------------------------

The first routed run passed in the flow and failed at sign-off: -6.2 ps setup on four
scan inputs, -0.04 ps hold at FF on one scan link, 28 D pins of vec_out_data up to 386 ps
against the 320 ps slew limit, and every cell of the GDS out of place. The port budgets
count from the register nearest the mean arrival, which the SDC picks when it is read;
the flow read it before any parasitics and took a register 15 ps away from sign-off's.
Global routing now reads the SDC again on its parasitics, and so does the timing report
on the extracted ones. Repair at global route keeps 20% of slew and 7 ps of hold in hand.
The GDS had been read from the DEF at 1 nm and merged with cells drawn at 0.25 nm: a
KLayout layout takes the unit of each file read into it without scaling what it holds,
which shrank the placement fourfold. The DEF is now read at 0.25 nm.

Figures
-------

Sign-off figures of the routed stage; SS for setup, FF for hold unless named.

==========================  ====================  ====================
Figure                      First routed run      Second routed run
==========================  ====================  ====================
Setup, func/mbist SS        -6.2 ps (4 ends)      +1.6 ps
Setup, func TT / FF         +54.6 / +86.8 ps      +62.8 / +91.3 ps
Setup, shift/capture SS     +4,523 ps             +4,531 ps
Hold, every mode FF         -0.04 ps (1 end)      +2.0 ps
Hold, every mode SS / TT    +7.3 / +3.6 ps        +8.8 / +5.5 ps
Slew over limit             28 pins               none
Router markers              0                     0
Antenna violations          0 (no rules)          0 (no rules)
Cells / hold buffers        25,615                25,751 / 3,131
Cell area, utilisation      3,530 um2, 66.6%      3,540 um2, 66.7%
Wire length, vias           274,848 um, 306,800   272,842 um, 302,316
Clock latency (SS mean)     340 ps                338 ps
Clock skew, port skew       45.4 ps, 22.8 ps      46.3 ps, 24.4 ps
Clock pin slew (TT)         21.5 ps               21.5 ps
LVS / DRC                   GDS misplaced / --    pass / pass
==========================  ====================  ====================

Run times of the second run on 4 threads: tree 58 s, global route 131 s, detailed route
1,632 s (11,871 markers after the first pass, 0 at the end), fill and extraction 67 s,
GDS 3 s, views 2 s and 21 s a corner, timing 55 to 64 s a mode. Sign-off took 849 s
without DRC and 296 s for DRC alone.

What failed or went unchecked
-----------------------------

Sign-off does not pass. The stage's bench does not build
(``%Error-MODMISSING: rtl/duckweed_job_memory.sv:65:3: Cannot find file containing
module: 'fakeram7_64x28'``): its files take the top's RTL, whose job memory has no
``[[macro]]`` entry in the stage's configuration. Bench, coverage and mutants therefore
error, and gatesim, power and IR stay open. ``structure`` lists the 32 scan lockup
latches, which no ``[[allow]]`` entry names yet, and ``record`` finds no row in
runs/signoff.csv. The other checks that fail do so only because their pending rows now
cover nothing: equiv, rtl, crossings, placement, macros, grid, routing, antenna, lvs, drc,
corners, parasitics, slack, clocks and electrical.

Hold is thin (+2.0 ps at FF), and the memories' paths rest on their typical-only views.
The lane and PHV clock gates sit near the root of the tree; their enable checks pass,
but the gating checks were not looked at one by one. The top was not taken past
placement: its M8 and M9 mesh is not built yet, and its tree, which must deliver clk_core
to each stage early by the insertion delay in the stage's routed views, is untried.
Flat timing across the levels was not run.
