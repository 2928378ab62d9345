Duckweed-INA integration notes
==============================

Duckweed-INA is the in-network aggregation block of one ingress pipe. It is delivered as
one hardened top level, ``duckweed``, that contains four copies of the hardened partition
``duckweed_stage``, and the chip places one copy of the top in each pipe. These notes list
what the chip team receives and the rules that the chip, the tester and the software must
follow. Ports, registers and behaviour are specified in the Duckweed-INA interface
specification. The floorplan, clocking and test structure are described in the
Duckweed-INA design specification.

Figures in these notes come from the fourth full pass of both levels (run record "Both
levels: fourth pass, the stage's grid, a second ECO round, hand hold cells") and from its
sign-off reports, unless a paragraph names another run.

Hand-off views
--------------

``make signoff`` builds both levels to GDS and signs them off. ``make handoff`` then
writes the hand-off folder, ``build/handoff`` by default, from the two signed-off
databases in ``build/duckweed`` and ``build/duckweed_stage``. ``TOP_VIEWS``,
``STAGE_VIEWS`` and ``HANDOFF_DIR`` name other folders. The flow reads the stage's views
from beside the top, so the two database folders must be siblings named ``duckweed`` and
``duckweed_stage``.

The target takes every view from the flow's own ``views`` step of each level. Make builds
a missing view, or one older than its database or its script, but never the database
itself, so the GDS, netlists and parasitics are those that sign-off judged. The target
fails, and leaves no manifest, when a database file or the top's GDS is missing, when a
view cannot be made, or when a check below fails.

==================================  ==========================================================
File                                Contents
==================================  ==========================================================
``duckweed.gds``                    The top with the four partitions ``u_stage0`` to
                                    ``u_stage3`` merged in, and filler cells in every free
                                    site of both levels. No metal fill is drawn. The three
                                    memory types are empty cells, because the kit has no
                                    layout for them
``duckweed.v``,                     Final netlists, with the scan chains stitched and the
``duckweed_stage.v``                lockup latches, clock trees and hold cells in place.
                                    Filler and tap cells are left out
``duckweed.lef``,                   Abstracts. The top's signal pins lie on M4 to M7 at its
``duckweed_stage.lef``              edges and its VDD and VSS pins are its M9 straps. The
                                    stage's supply pins are its M6 straps. Every metal layer
                                    up to each level's top supply layer is obstructed over
                                    the whole outline
``LEVEL.ss.lib``, ``.tt.lib``,      Timing models of each level in the func mode, at SS, TT
``.ff.lib``                         and FF, each written in a session that holds its corner
                                    alone. The ports' driving cell is left out of the arcs
``LEVEL.ss.spef``, ``.tt.spef``,    Parasitics of each level. The three files of a level are
``.ff.spef``                        one and the same extraction (see Estimates)
``LEVEL.MODE.sdc``                  Constraints of each mode as the flow read them after the
                                    clock tree: func, shift, capture, mbist and tap at the top,
                                    and the first four at the stage
``duckweed.chains``,                Scan chain maps (see Scan chain map)
``duckweed_stage.chains``
``duckweed.tap``                    TAP parameters, instruction table and RUNBIST bit order
``MANIFEST``                        Each file with its SHA-256 checksum, the commit and the
                                    database that made it
==================================  ==========================================================

The target checks three things before it writes the manifest. The top's GDS must hold
four instances of a non-empty ``duckweed_stage`` and filler cells. ``scripts/tap_table.py``
writes the TAP table from the RTL, finds each memory of the RUNBIST bit order with its
cell in the final netlists, and compares the table with the interface specification,
section TAP. Each check was seen to fail once on a bad input: the GDS check on a copy
with the stage's cell emptied, the netlist check on the stage's netlist given as the
top's, and the comparison on a copy of the specification with a wrong code, capture value
and bit.

The manifest names the commit with ``git describe --always --dirty`` of the checkout that
wrote the folder, and the run by the path and time of the level's ``final.odb``. A view
that make did not need to build again was made by an earlier run of the same flow.

We ran the target on copies of the fourth pass's two database folders. It made the top's
LEF, its Liberty at three corners and its five SDCs, which no run had made before, and
wrote 29 files and the manifest. The views of the stage that it made again, and the top's
chain map, are byte for byte those of the signed-off run.

Placement in the pipe
---------------------

The block sits between the parser and the traffic manager. The parser's output enters on
the west edge as the fresh vector, the recirculation port enters on the north edge over
the ingress region, and the output leaves on the east edge towards the traffic manager.
The traffic manager's 512-bit cell-data bus enters on the west edge and leaves on the
east edge, five registers later. It has no reset and no clock gate, and it keeps running
through a core reset, the initialisation and MBIST.

Both readys can be low for long periods: through a core reset and the initialisation,
through an MBIST run, and for the bubbles in which the register slave reaches the job
table. The parser and the recirculation port must hold their passes while the ready is
low. The output has no backpressure, so the traffic manager must take a pass in every
cycle in which out_valid is high. The recirculation port must keep the order of passes,
because the two halves of a packet complete on the same packet only in that case.

Port budgets
------------

The block is timed with the external delays below, which ``sdc/duckweed.ports.tcl`` sets
and the Duckweed-INA timing constraints explain. For an input, the delay is the time after
the clock edge at which the chip delivers the signal at the pin. For an output, it is the
time that the chip's own logic needs before the next edge. The minimum delay is 0 on every
port. Every port is timed as driven by BUFx2_ASAP7_75t_R and loaded with 5 fF.

====================  ======================  ==========  ================  =================
Interface             Ports                   Clock       func, mbist, tap  shift, capture
====================  ======================  ==========  ================  =================
Fresh vector          ``fresh_*``             clk_core    420 ps            4 ns
Recirculated vector   ``recirc_*``            clk_core    500 ps            4 ns
Vector out            ``out_*``               clk_core    380 ps            4 ns
Pass-through bus      ``pt_*``                clk_core    470 ps            4 ns
AHB-Lite              ``ahb_*``               clk_fabric  900 ps            4 ns
Scan                  ``scan_in``,            clk_core    idle, 941 ps      4 ns
                      ``scan_out``                        bound
Scan enable           ``scan_en``             clk_core    held low          held high in
                                                                            shift, 4 ns in
                                                                            capture
TAP                   ``tms``, ``tdi``,       tck         9 ns              9 ns
                      ``tdo``
Core and fabric       ``rst_core_n``,         its own     941 ps bound,     held high in
resets                ``rst_fabric_n``                    no hold check     shift, 4 ns in
                                                                            capture
TAP reset             ``trst_n``              tck         941 ps bound,     held high
                                                          no hold check
====================  ======================  ==========  ================  =================

A bound is a maximum delay inside the block, from the pin to its first flop or from the
last flop to the pin, and takes the place of a budget for an asynchronous or idle pin.

A budget counts from the mean clock arrival at the top's own registers of that clock. The
SDC takes the register nearest that mean as its reference, and the stages' registers and
the memories do not count, because the top sees each stage only through its timing view.
The chip's clock tree must therefore balance its own registers to that mean, not to the
clk_core pin. In the fourth pass the mean was 490.6 ps at SS in the top's final report,
and it would have been 526.1 ps with the stages' registers included.

The Liberty view's clock tree figures do not give this mean. The top's ``duckweed.ss.lib``
that ``make handoff`` wrote from the fourth pass's database gives clk_core a minimum clock
tree path of 387.8 ps and a maximum of 236.6 ps at SS, while the top's routed clock report
puts its registers at 410.7 to 477.8 ps. We have not found the cause, and the chip team
should take the mean from the top's final report until we have.

scan_en is timed in capture against the same 4 ns, at both levels and flat, to the SE
pin of every scan flop and the test enable of every clock gate. The patterns may
therefore change it up to 4 ns after a scan clock's rising edge, as they change the other
scan inputs, and it settles before the next edge at 100 MHz.

Clocks and resets
-----------------

clk_core, clk_fabric and tck are mutually asynchronous in functional operation. The
register handshake is correct at any clk_core period of 941.18 ps or more together with
any clk_fabric period of 2 ns or more, in any phase, provided that each reset meets both
of its minimum lengths below. In shift and capture the tester drives clk_core and
clk_fabric from one timing generator.

==========  ==========  ===============  ================  ==============================
Clock       Functional  Shift, capture   Reset             Minimum reset length
==========  ==========  ===============  ================  ==============================
clk_core    941.18 ps   10 ns            ``rst_core_n``    8 clk_core cycles, and 3
                                                           clk_fabric cycles
clk_fabric  2 ns        10 ns            ``rst_fabric_n``  4 clk_fabric cycles, and 2
                                                           clk_fabric plus 3 clk_core
                                                           cycles
tck         20 ns       20 ns            ``trst_n``        1 tck cycle (20 ns)
==========  ==========  ===============  ================  ==============================

The resets are active low and may be asserted asynchronously. rst_core_n and
rst_fabric_n act through two-flop synchronisers, so their clocks must run while they are
low. trst_n acts asynchronously on the TAP. At power-up all three resets are asserted,
each for at least its minimum length. Any reset may later be asserted alone, with the
effects given in the interface specification, section Resets. The reset simulation of the
project checks (``scripts/reset_sim.py``) holds each reset for exactly its minimum length
on the final netlists, and passed at both levels in the fourth pass.

JTAG chain
----------

The block's TAP is one device in the chip's JTAG chain, between the chip's tdi and tdo in
the position that the chip team chooses. Boundary-scan software needs the figures below,
which the interface specification, section TAP, gives with the full instruction table.

============================  ============================================================
Instruction register length   4 bits
Instruction register capture  0001
Bypass register               1 bit, captures 0
IDCODE                        0x1D1AA0B3, selected after trst_n and in Test-Logic-Reset
============================  ============================================================

The IDCODE is fixed in the delivered netlist and layout. Its manufacturer field (bits 11:1)
reads 0x059, and another value needs the top to be synthesised and laid out again from
its ``IDCODE`` parameter. The block has no boundary register, because the pad ring owns
boundary scan, so EXTEST and SAMPLE/PRELOAD are not implemented. tdo changes on the falling
edge of tck and is driven low outside the shift states, never left floating. trst_n must
be driven from the chip's TAP reset.

Test patterns
-------------

Scan mode
~~~~~~~~~

Test mode is the TAP's decode of the instruction SCAN_MODE (0100). We enter it with an
instruction scan that shifts in 0100. Test mode rises at the rising edge of tck that
leaves Update-IR. It stays high while SCAN_MODE is the current instruction, through data
scans and in Run-Test/Idle, and tck may then stop. In test mode the memories keep their
contents, their outputs come from observation registers, and the reset synchronisers are
bypassed.

We leave scan mode by loading another instruction, when test mode falls at the edge that
leaves Update-IR, or by Test-Logic-Reset, either through trst_n or with TMS high for five
tck cycles. A TMS sequence that passes Select-IR-Scan with TMS high also reaches
Test-Logic-Reset, so the patterns must not move the TAP until they end. The flops then
hold the last pattern, so we assert rst_core_n and rst_fabric_n for their minimum lengths
after test mode has fallen, before functional use.

Rules for the patterns
~~~~~~~~~~~~~~~~~~~~~~

1. Load SCAN_MODE before the first shift, and keep trst_n high and load no other
   instruction until the patterns end. Test mode must be static while it is used.
2. In shift, scan_en is high and clk_core and clk_fabric are pulsed together, at up to
   100 MHz. rst_core_n and rst_fabric_n are high.
3. In capture, scan_en is low, and only one of clk_core and clk_fabric may pulse in each
   capture cycle. The two arrive through separate tester channels with more skew than a
   crossing between them can tolerate, and pulsing one at a time removes the race
   (interface specification, Test mode and scan). The resets are ordinary inputs in
   capture, timed at 4 ns like the other ports.
4. Each scan flop inverts, since the ASAP7 scan flops have only an inverted output. The
   chain map gives the polarity at each cell.

The TAP's own flops are not on the chains and are tested through the TAP. The macros keep
their contents through shift and capture and are tested by MBIST, not by scan.

Scan chain map
~~~~~~~~~~~~~~

``scripts/chain_map.tcl`` traces each chain through the final database and writes one
text file per level. Lines starting with ``#`` are comments. ``level NAME`` and
``chains 32`` open the file. Each chain then has a header line, one line per cell from
scan_in to scan_out, and a line ``end``::

    chain 0 scan_in[0] scan_out[0] flops 889 latches 6 inverting 1
      1 flop SDFHx1_ASAP7_75t_L clk_fabric - request_write_data\[25\]$_DFFE_PP_
      - latch DLLx1_ASAP7_75t_R clk_core - u_stage0/scan_lockup_0_clk_core

The header gives the chain's ports, its counts of flops and lockup latches, and whether
scan_out carries scan_in inverted. A cell line gives the flop's shift position (``-``
for a latch), its kind, its cell, the clock port at the root of its clock, the polarity
of its output against scan_in (``+`` for the same value, ``-`` for the inverse) and its
instance. Synthesis stores some registers inverted, so that a pipeline needs no inverter
between its flops, and names such a flop with ``_inverted`` before its ``$``, as in
``sum\[43\]_inverted$_DFF_P_``. That flop holds the complement of the RTL's register
``sum[43]``, so a pattern tool that loads or reads registers by their RTL names inverts
the value there. The top's map expands each stage's segment, with the stage's instance
name before a ``/``. In the fourth pass the top's chains hold 888 or 889 flops each, 28,435 in
all, with 161 lockup latches, and the shift simulation of the project checks moved a
pattern through all 32 chains at both levels.

MBIST
~~~~~

MBIST is run through the TAP with the RUNBIST sequence of the interface specification,
section TAP. The run takes 8,960 operation cycles, plus 18 cycles for the pipeline to
drain and a few for the synchronisers and broadcast registers, about 9,000 clk_core cycles
or 8.5 us at the functional rate. The 500 tck cycles that the sequence spends in
Run-Test/Idle last 10 us at 50 MHz, which covers the run. If the tester runs clk_core
slower, the idle time must be stretched to cover 9,000 clk_core cycles. The result (done,
go and one fail bit per macro) is read as that section describes. Traffic stops for the
whole run, and the job table is cleared afterwards.

Software
--------

After every core reset and after every MBIST run, the initialisation clears the job
table, the bitmaps and the completion flags, and sets TABLE.CLEARED. Software must then:

1. wait until STATUS.CORE_READY is 1,
2. clear TABLE.CLEARED by writing 1 to it,
3. write every job entry that it uses, with EN set.

Finding TABLE.CLEARED set at any later time means that the table was cleared since
software last programmed it, and the table must be programmed again. While CORE_READY is
low, every access to a core-domain register is answered ERROR and has no effect, so
software retries after CORE_READY has risen.

A job entry's worker count must be 1 to 32. A write with any other count is answered
ERROR and leaves the entry unchanged. To give a slot to another job, or to a new
generation of the same job, software disables the old entry, clears the slot, and then
enables the new entry, in that order. The interface specification, section Slot clear
and reprogramming a slot, explains what goes wrong in any other order. The counters wrap
at 32 bits and are cleared by a core reset and by a COUNTERS write with CLEAR set.

Power bumps and rails
---------------------

The block takes its supply from bumps over its whole area, landing on its M9 straps. Its
IR analysis assumes the bump pattern below, which ``scripts/bump_sources.tcl`` derives
from the top's grid (``make bumps``) into the supply points of the sign-off configuration.
The project checks compare the two on every sign-off.

==========================  ===============================================================
Die                         394.794 by 123.930 um
Bump grid                   50 um pitch, centred on the die, 3 rows of 8 bumps
First bump                  (22.397, 11.965) um, VDD
Rails                       VDD and VSS alternate along rows and columns, 12 bumps each
Pad                         16 um across
M9 straps (vertical)        2.0 um wide, a VSS and VDD pair every 6.25 um, a VSS strap
                            centred under every bump column
M8 straps (horizontal)      2.0 um wide, a pair every 6 um
Landing                     A VDD bump on 2 VDD straps, a VSS bump on 3 VSS straps
Supply                      0.7 V
==========================  ===============================================================

Over each stage, M7 straps every 1.28 um join the mesh to the stage's M6 supply pins, and
the stage has its own grid down to the rails. The drops of the two levels add. The budget
is 2.4% at the workload's power, shared as 2.0% for the top, from the bumps to the stages'
pins, and 0.4% for the stage, from its pins to its cells.

==========  ================================  =========================================
Rail        Top (limit 2.0%)                  Stage (limit 0.4%)
==========  ================================  =========================================
VDD         1.64%, 11.5 mV at ``u_stage1``    0.374%, 2.62 mV at ``input1079``
VSS         1.83%, 12.8 mV at                 0.336%, 2.35 mV at ``clkbuf_memory_1``
            ``u_job_memory.u_macro``
==========  ================================  =========================================

The chip's bump map must place bumps over the block on this pattern, or the block's IR
analysis must be run again with the chip's map in place of the generated supply points.
The package and the bumps themselves are the chip's.

Estimates
---------

Some views rest on data that the kit does not provide, and these figures are estimates.

Memory power
  The kit's memories have no characterised power. Sign-off takes what their Liberty
  states and a fixed figure per macro, 3.0 mW for each 128x64, 2.0 mW for the 64x64 and
  1.0 mW for the 64x28. The memories make 35.6 of the stage's 61.5 mW at TT on the
  workload, and the top reads 289.5 mW in all, with each stage counted at its own run's
  figure.
IR drop
  The analysis is static, with ideal supplies at the bump points, and draws each memory's
  current from the estimate above. The package, the bumps and dynamic drop are not
  analysed.
Memory timing
  The memories have a typical timing view only, which every corner reads. The SDC derates
  them by 10%, early and late, in place of the 5% on the other cells, and sign-off marks
  every path through them as an estimate. The stage's worst setup path, +9.4 ps at SS,
  starts at a sum memory's read data.
Parasitics
  ASAP7 has one set of extraction rules, so the three SPEF files of a level are one
  extraction. Corner variation of the wires is not modelled, and sign-off reads the same
  wire capacitance at every corner, 75.6 pF at the top and 59.15 pF at the stage.
Memory layout
  The GDS holds the memories as empty cells. The top's DRC in the fourth pass found 570
  markers inside the stages' sum memories, where the memories' own supply bars are not
  drawn, and the stage's DRC, which draws them, passes. The chip team merges the memories'
  layout and runs DRC on the result.
