Duckweed-INA integration notes
==============================

Duckweed-INA is the in-network aggregation block of one ingress pipe. It is delivered as
one hardened top level, ``duckweed``, that contains four copies of the hardened partition
``duckweed_stage``, and the chip places one copy of the top in each pipe. These notes list
what the chip team receives and the rules that the chip, the tester and the software must
follow. Ports, registers and behaviour are specified in the Duckweed-INA interface
specification. The floorplan, clocking and test structure are described in the
Duckweed-INA design specification.

Hand-off views
--------------

The Makefile builds every view from a clean checkout of the repository. The status of the
sign-off of each level, and what was or was not run, is recorded in runs/ and in the
README.

=====================  ===================================================================
View                   Contents
=====================  ===================================================================
GDS                    The top ``duckweed`` with the four partitions ``u_stage0`` to
                       ``u_stage3`` merged in.
LEF                    Abstract of the top: pins, obstructions and the supply mesh on M8
                       and M9.
Netlists               Final netlists of ``duckweed`` and ``duckweed_stage``, with the scan
                       chains stitched and the lockup latches and clock trees in place.
Liberty                Timing model of the top at the slow and fast corners. Its macro
                       paths rest on the memories' typical-only views, so they are
                       estimates.
SPEF                   Extracted parasitics of both levels.
SDC                    One constraint file per mode: func, shift, capture, mbist and tap
                       for the top, and func, shift, capture and mbist for the stage.
Chain map              For each of the 32 chains: its scan input and output, the cells
                       in shift order, the lockup latches and the inversion at each cell.
TAP instructions       The instruction table of the Duckweed-INA interface specification,
                       section TAP.
MBIST status           The macro order of the fail bits in the Duckweed-INA interface
                       specification, section MBIST.
=====================  ===================================================================

Placement in the pipe
---------------------

The block sits between the parser and the traffic manager. The parser's output enters on
the west edge as the fresh vector, the recirculation port enters on the north edge over
the ingress region, and the output leaves on the east edge towards the traffic manager.
The traffic manager's 512-bit cell-data bus enters on the west edge and leaves on the
east edge, five registers later. It has no reset and no clock gate, and it keeps running
through a core reset, the initialisation and MBIST.

The block is timed with the external delays below. For an input, the delay is the time
after the clock edge at which the chip delivers the signal at the pin. For an output, it
is the time that the chip's own logic needs before the next edge. Every port is timed as
driven by BUFx2_ASAP7_75t_R and loaded with 5 fF.

====================  ==============  ================  =================
Interface             Edge            Functional modes  Shift and capture
====================  ==============  ================  =================
Fresh vector          west            420 ps            4 ns
Recirculated vector   north           500 ps            4 ns
Vector out            east            380 ps            4 ns
Pass-through bus      west in,        470 ps            4 ns
                      east out
AHB-Lite              south           900 ps            4 ns
Scan                  south                             4 ns
TAP                   south           9 ns              9 ns
Clocks and resets     south           asynchronous      asynchronous
====================  ==============  ================  =================

These budgets count from the mean arrival of clk_core at the block's port registers. The
chip's clock tree must therefore balance to those registers, using the insertion delay
in the block's Liberty view, and not to the clk_core pin.

Both readys can be low for long periods: through a core reset and the initialisation,
through an MBIST run, and for the bubbles in which the register slave reaches the job
table. The parser and the recirculation port must hold their passes while the ready is
low. The output has no backpressure, so the traffic manager must take a pass in every
cycle in which out_valid is high. The recirculation port must keep the order of passes,
because the two halves of a packet complete on the same packet only in that case.

Clocks and resets
-----------------

clk_core, clk_fabric and tck are mutually asynchronous, and the block assumes no
relationship between them. Their periods in each mode are given in the Duckweed-INA design
specification, section Clocking.

Each clock has its own active-low reset. The resets may be asserted asynchronously, but
rst_core_n and rst_fabric_n act through synchronisers, so their clocks must run while they
are low. At power-up all three resets should be asserted, each for at least its minimum
length. Any reset may later be asserted alone, with the effects given in the Duckweed-INA
interface specification, section Resets, which also gives the minimum length of each.

JTAG chain
----------

The block's TAP is one device in the chip's JTAG chain, between the chip's tdi and tdo
in the position that the chip team chooses. It has a 4-bit instruction register that
captures 0001, a 1-bit bypass register and a 32-bit IDCODE, which is selected after reset.
The manufacturer field of the IDCODE is a top-level parameter that the chip team sets.
The block has no boundary register, because the pad ring owns boundary scan, so EXTEST
and SAMPLE/PRELOAD are not implemented. tdo changes on the falling edge of tck and is
driven low outside the shift states. trst_n must be driven from the chip's TAP reset. The
controller and instruction set follow the reference lecture on the JTAG bus, sections on
the TAP controller and on the instruction set.

Test patterns
-------------

Scan patterns must follow these rules:

1. Load SCAN_MODE through the TAP before the first shift. The test mode stays set only
   while SCAN_MODE is the current instruction, so the TAP must then stay idle, with
   trst_n high, and no instruction may be loaded until the scan patterns end. Test mode
   must be static while it is used.
2. In shift, scan_en is high and clk_core and clk_fabric are pulsed together, at up to
   100 MHz.
3. In capture, scan_en is low, and only one of clk_core and clk_fabric may pulse in each
   capture cycle. The reason is given in the Duckweed-INA design specification, section
   Test.
4. In test mode the reset synchronisers are bypassed, so rst_core_n and rst_fabric_n act
   directly. They must be high during shift.
5. The chains invert. The chain map gives the inversion at each cell.

The TAP's own flops are not on the chains and are tested through the TAP. The macros keep
their contents through shift and capture and are tested by MBIST, not by scan.

MBIST is run through the TAP with the RUNBIST sequence of the Duckweed-INA interface
specification, section TAP. The run takes 8,960 operation cycles, plus 18 cycles for the
pipeline to drain and a few for the synchronisers and broadcast registers, about 9,000
clk_core cycles or 8.5 us at the functional rate. The 500 tck cycles that the sequence
spends in Run-Test/Idle last 10 us at 50 MHz, which covers the run. If the tester runs
clk_core slower, the idle time must be stretched to cover 9,000 clk_core cycles. The
result (done, go and one fail bit per macro) is read as that section describes. Traffic stops for the whole run, and the job table is cleared
afterwards.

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
enables the new entry, in that order. The Duckweed-INA interface specification, section
Slot clear and reprogramming a slot, explains what goes wrong in any other order. The
counters wrap at 32 bits and are cleared only by a core reset.

Power bumps
-----------

The block takes its supply from bumps over its whole area, landing on its M8 and M9
mesh. Its static IR analysis assumes the bump grid described in the Duckweed-INA design
specification, section Power and IR drop, with VDD and VSS alternating. The chip's bump
map must place bumps over the block on that grid, or the block's IR analysis must be
run again with the chip's map. The block's share of the drop runs from the bumps to its
cells. The package and the bumps themselves are the chip's.
