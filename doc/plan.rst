Duckweed-INA design specification
=================================

Duckweed-INA performs in-network aggregation in one ingress pipe of the switch. Workers
send gradients as packets of int32 elements, each packet tagged with a job, a slot, a
pool bit and the worker's index. For every aggregation pass the block checks that the
worker has not yet contributed to the current round, adds the pass's elements into the
slot's running sums and, once the last worker of the round has contributed, writes the
sums back into the pass so that the switch multicasts the result. Every accepted pass
leaves the block once, in grant order, with an action code that tells the switch what to
do with it. The block itself never drops a pass.

We build the block in ASAP7 as two hardened levels. The top level ``duckweed`` holds the
ingress (arbitration, the worker-bitmap check and the job table), the output stage, the
register slave, the test logic, and four copies of the partition ``duckweed_stage``. Each
stage owns ``LANES`` element lanes, each lane with a 32-bit add unit and its share of a
sum memory. What is seen at the ports and registers is given in the Duckweed-INA interface
specification. This document says how the block is built. Its sizes, delays and areas are
planning estimates unless it says otherwise, and measured figures are recorded in runs/.

Sizing
------

``LANES`` is a constant of the design package and may take the even values 6 to 10. Our
plan value is 8. It sets the following sizes, and every script reads it from the design
instead of assuming 8.

=================================  ================  ================
Size                               Rule              At ``LANES`` = 8
=================================  ================  ================
Elements per pass                  4 x LANES         32
Elements per packet (two passes)   8 x LANES         64
PHV width                          128 x LANES + 96  1,120 bits
Sum memories per stage             LANES / 2         4
Macros in the block                2 x LANES + 2     18
=================================  ================  ================

``LANES`` was fixed at 8 after the first synthesis of both levels, as described under Cell
budget.

Data flow and pipeline
----------------------

A pass enters either on the fresh input, from the parser, or on the recirculation input,
where the second pass of each packet returns. The ingress grants one pass per cycle,
checks it against the job table and the slot's bitmap, and writes the resulting action and
multicast group into its metadata. The pass then goes through the four stages, each of
which updates its own lanes, and leaves through the output register to the traffic
manager. The traffic manager's 512-bit cell-data bus crosses the block alongside the
passes and is registered once at the top and once in each stage.

The table follows a fresh pass. Edges are rising edges of clk_core, counted from the edge
at which the pass is accepted.

============  ==============  ==========================================================
Edge          Where           Work
============  ==============  ==========================================================
0             ingress         The pass is captured in the fresh input register.
1             ingress         The arbiter grants it, and the bitmap and job table read
                              addresses are registered.
2             ingress         The bitmap word and the job entry arrive and are corrected
                              by forwarding from the two writes in flight. The worker
                              bit, the first-contribution test and the new bitmaps are
                              computed.
3             ingress         The popcount is compared with the worker count, and the
                              action and completion flag are decided. The bitmap write
                              is launched, and the action and group are written into
                              the metadata.
4, 5, 6       stage 0         Input register. Sum memory read and registered bypass
                              selects. Bypass mux, 32-bit add, sum register and output
                              register.
7 to 15       stages 1 to 3   The same, three edges per stage.
16            output stage    The output register drives out_valid and out_data.
============  ==============  ==========================================================

A recirculated pass is captured in the recirculation input register at edge 0, moves to a
second register at edge 1 and is granted at edge 2. Every later step moves by one edge.

The latency is therefore 16 cycles for a fresh pass and 17 for a recirculated one, against
the specification's limit of 18. We keep the remaining cycle in reserve for a timing fix
found at placement. If it is used, the run record that uses it says so.

The output has no backpressure. Like every stage of the switch pipeline, the traffic
manager takes one pass per cycle, so the pipeline never stalls and needs no output buffer.

Stage
-----

PHV pipeline
~~~~~~~~~~~~

Each stage registers the whole PHV three times (input, middle and output register) and
the bus once. Only the elements at PHV positions 0 to ``LANES - 1`` are processed. The
other positions and the metadata are carried through the three registers unchanged.

Lane pair and lane loop
~~~~~~~~~~~~~~~~~~~~~~~

Two lanes share one 1R1W 128x64 sum memory. Its word address is ``{pass, pool, slot}``
and the word holds the sums of lane 2m in its low half and lane 2m+1 in its high half.
The write mask works on halves, so a lane beyond the pass's element count keeps its sum.

The read address is launched from the input register and captured by the memory at the
second edge of the stage, together with the bypass selects. In the following cycle the
read data passes the bypass mux and the adder, and at the third edge the result is
captured in the sum register, which then drives the memory's write port. A write thus
reaches the memory one edge after its sum is registered, so two writes are in flight when
a pass reads:

* the pass one behind on the same address takes its operand from the sum register,
* the pass two behind takes it from a write-back copy register, because its read meets
  the write in the same cycle and we never use the memory's read-during-write result,
* every other pass reads the memory.

For a pass whose action is CONSUMED_FIRST or MULTICAST_FIRST, the stage writes the
pass's elements as the new sums instead of adding them to the stored ones.

The first case is the one-cycle lane loop: sum register, bypass mux, adder, sum register.
Same-slot passes can arrive back to back, so the loop cannot be pipelined. The longest
path into the sum register, however, starts at the memory's read clock, because the
macro's clock-to-output is longer than a flop's. Our budget at SS (0.63 V, 100 C) for that
path is below. The macro figures come from the kit's typical-only view, and the gate
figures are our planning estimates for ASAP7 cells at SS, so the whole table is an
estimate until the stage has been placed and timed.

=====================================================  ===========
Path element                                           Delay (ps)
=====================================================  ===========
Macro read clock to output (typical view)              218
Wire from the macro pins to the lane-pair logic        30
Bypass mux, three sources in two levels                70
32-bit parallel-prefix adder, about nine levels        430
Sum register setup                                     40
Path total                                             788
Path total with 5% derate                              827
Available: 941 ps period less 28 ps setup uncertainty  913
Margin                                                 86
=====================================================  ===========

The margin is meant for wiring beyond our estimate and for the SLVT cap of 35% of cells.
The macro's write and address pins need 50 ps of setup and 50 ps of hold, so the short
paths from the sum register to the memory are likely to need hold buffers at FF.

Rotation
~~~~~~~~

Each stage emits the PHV rotated by ``LANES`` elements, so that the next stage finds its
own elements at positions 0 to ``LANES - 1``. For example, stage 0 processes elements 0
to 7 and sends out elements 8 to 31 at positions 0 to 23, followed by elements 0 to 7 at
positions 24 to 31. After four stages every element is back in its original position.
The rotation is wiring only, so the four copies are the same hardened block.

Bus register and stage index
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 513 bits of the bus (data and valid) take one register in each stage, without reset or
clock gate. Together with the register at the top's west side this gives the bus latency
of 5 cycles.

Because the copies are identical, each learns its position from the strap
``stage_index``, which the top ties off. Lane j of stage k is valid when
``LANES x k + j`` is below the pass's ``elements`` field. A pass of 12 elements, for
instance, updates all eight lanes of stage 0, lanes 0 to 3 of stage 1 and nothing in
stages 2 and 3.

Ingress
-------

Arbiter and bubbles
~~~~~~~~~~~~~~~~~~~

Both readys are registers. recirc_ready is high unless the core is in reset, in
initialisation or in MBIST, or a bubble is scheduled. fresh_ready is loaded at each edge
with "no recirculated pass accepted at this edge and no bubble scheduled". A recirculated
pass accepted at edge E is granted at E + 2. Because fresh_ready is low in the cycle after
E, no fresh pass is accepted at E + 1, and the grant slot at E + 2 is free. The result is
strict priority for recirculation, and no accepted pass ever waits for a grant.

A bubble is an empty grant slot, in which the job table port serves the register slave
(one cycle) or a slot clear writes the two bitmap words and clears the four completion
flags of a slot (two cycles). A bubble at grant edge G needs no recirculated acceptance at
G - 2 and no fresh acceptance at G - 1. The scheduler therefore loads recirc_ready low at
G - 3 and fresh_ready low at G - 2, three cycles ahead of the bubble.

Bitmap check and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bitmap memory (1R1W 64x64) holds, at word ``{pass, slot}``, the 32-worker bitmaps of
both pools. It is read at edge 1 and written at edge 3, which is the same shape as a lane
pair one level up. The passes one and two behind see the new word through forwarding from
the two writes in flight, as required by the Duckweed-INA interface specification,
section Passes that meet.

A pass is the first contribution of its round when the bitmap of its pool is zero. The
ingress marks such a pass CONSUMED_FIRST or MULTICAST_FIRST, and the output stage maps
these codes back to CONSUMED and MULTICAST. Without this marking, identical stages could
not tell whether to overwrite or to add.

Completion flags
~~~~~~~~~~~~~~~~

The 128 completion flags, one for each pass, pool and slot, are a flop array. They are
read at edge 2 and written at edge 3, and forwarded like the bitmap, so a retransmission
right after the completing pass is answered UNICAST.

Job table
~~~~~~~~~

The job table is a single-port 64x28 RAM. The pipeline reads it at edge 1. The register
slave reads and writes it only in a one-cycle bubble, so there is no port conflict and
passes on either side of the bubble see the entry before or after the access.

Units and memories
------------------

The MBIST index is the position of the memory's fail bit in the MBIST status, 16 and 17
for the bitmap memory and the job table at ``LANES`` = 8.

======================================  =====  =========================================  =====================
Unit                                    Level  Memory                                     MBIST
======================================  =====  =========================================  =====================
Input registers, arbiter, bubbles       top
Bitmap check, flags, forwarding         top    fakeregfile_64x64, 1R1W, word              2 x LANES
                                               {pass, slot}, bits {pool 1, pool 0}
Job table                               top    fakeram7_64x28, single port, entry         2 x LANES + 1
                                               {GEN, GRP, WC, EN}
Initialisation                          top
Output stage                            top
Event counters                          top
AHB-Lite slave                          top
TAP, MBIST controller, reset sync       top
Lane pair m of stage k                  stage  fakeregfile_128x64, 1R1W, word             (LANES / 2) x k + m
                                               {pass, pool, slot}, bits {lane 2m+1,
                                               lane 2m}
PHV pipeline, rotation, bus register    stage
======================================  =====  =========================================  =====================

Every macro sits inside a wrapper that holds its MBIST collar and its test-mode bypass.
The kit's fakeregfile and fakeram7_64x28 views come without a usable simulation model, so
we write our own from the pins in the LEF. The Duckweed-INA interface specification,
section Simulation models of the memories, describes them.

Clocking
--------

Clocks
~~~~~~

==========  ==========  ==============  ================  =================================
Clock       Port        Functional      Shift, capture    Domain
==========  ==========  ==============  ================  =================================
clk_core    clk_core    941.18 ps       10 ns             Datapath, stages, MBIST, counters
clk_fabric  clk_fabric  2 ns            10 ns             AHB-Lite slave
tck         tck         20 ns           20 ns             TAP
==========  ==========  ==============  ================  =================================

The three clocks are asynchronous in the functional modes. In shift and capture the
tester drives clk_core and clk_fabric from one timing generator, so we time them together.

The port budgets at the top count from the mean clock arrival of the top's own
registers, the stages' registers left out. Inside the top, the clock tree delivers
clk_core to each stage's clock pin early by that stage's own insertion delay, so the
registers of the stages and of the top are balanced.

The top's tree has three kinds of branch below the root. Each stage's clock pin takes
the clock from a buffer beside it, fed from the net on its path from the root that
brings the stage's registers nearest the top's mean (Area recovery). Every other sink
west of the middle of the stage row hangs on one west buffer,
and the output region's clock gate and out_valid on one east buffer. The delay that
matches the stages' insertion delay then lies ahead of the west and east buffers, where
every path inside the top shares it, so that the 5% derates apply only to the tree below
them. The seven clock gates of the wide registers each drive 1,120 registers, and the
layout uses ICGx4 cells for them in place of the RTL's ICGx1, so that each gate's own
tree is shallow and the gate's enable, which comes from a port, meets the gate's setup.
The memories' clock pins hang on leaf buffers of the register tree.

Crossings
~~~~~~~~~

==========================  ========================  =========================================
Crossing                    Signals                   Scheme
==========================  ========================  =========================================
clk_fabric to clk_core      Register access           Four-phase request and acknowledge with
and back                                              held payload, two-flop synchronisers
clk_core to clk_fabric      core_ready                Two-flop synchroniser
tck to clk_core             RUNBIST request           Two-flop synchroniser
tck to clk_core             Test mode                 Static while used
clk_core to tck             MBIST done, status word   Done through a two-flop synchroniser,
                                                      status held stable while done is high
==========================  ========================  =========================================

The handshake returns to idle when either side is reset alone, as the Duckweed-INA
interface specification describes in section Resets.

Resets
~~~~~~

Each clock has its own active-low reset. rst_core_n and rst_fabric_n go through two-flop
synchronisers and act synchronously, because no ASAP7 scan flop has an asynchronous
reset. trst_n resets the TAP asynchronously. Datapath registers have no reset. Only
valid bits and control are reset. The core reset reaches each stage through a register at
the stage's south edge, and the synchronised core reset also gates both readys, so that
no transfer is accepted from the cycle in which the reset takes effect. The minimum
length of each reset and its effect on the other domains are given in the Duckweed-INA
interface specification, section Resets.

Modes
~~~~~

======================  ========================  ===============================================
Mode                    Clocks                    Held by case analysis
======================  ========================  ===============================================
func                    all at functional rates   scan_en 0, test mode 0, MBIST enable 0
shift                   shift and capture rates   scan_en 1, test mode 1
capture                 shift and capture rates   scan_en 0, test mode 1
mbist                   all at functional rates   scan_en 0, test mode 0, MBIST enable 1
tap                     all at functional rates   scan_en 0 only, so every path from the TAP's
                                                  decoded controls into the core is timed
======================  ========================  ===============================================

The stage has the modes func, shift, capture and mbist, with clk_core alone, and holds
its own scan_en, test_mode and mbist_enable pins in the same way.

Test
----

Scan
~~~~

Every clk_core and clk_fabric flop is a scan flop, on 32 chains. Chain i starts at
``scan_in[i]``, runs through a top segment ordered by placement and a lockup latch, then
through segment i of stages 0, 1, 2 and 3 in turn, and ends at ``scan_out[i]``. Each
stage segment ends in a lockup latch at the stage's ``scan_out[i]``. The latch is
transparent while its launching clock is low, so the next segment sees the data half a
cycle later. This answers the hold risk in shift at FF, where the clock arrives at the
four stages with different delays. A lockup latch also stands wherever a chain passes
between clk_core and clk_fabric flops.

The 32 segments of a stage differ by one flop at most, so chain lengths differ only by the
top segments, which are balanced as well. The fourth pass holds 28,493 scan flops (Cell
budget), so each chain holds about 890 flops, and one load takes about 8.9 us at
100 MHz.

The ASAP7 scan flops (SDFH) have only an inverted output, so the chains invert. The chain
map records the inversion along each chain.

The TAP's tck flops are not on the chains. They hold SCAN_MODE, and with it the test mode,
while the chains shift, so they must not change. They are tested through the TAP.

Clock gates
~~~~~~~~~~~

Integrated clock gates cover the registers of each lane pair and the PHV registers of each
stage. Their test enable is driven by scan_en, so every gated flop shifts.

MBIST
~~~~~

The MBIST controller in the top runs March C- over the 18 macros at clk_core speed. It
sends the operation, address and expected data to each stage through a register at the
stage's south edge, and each collar compares locally. The stages' broadcast latencies
therefore need not match, and a collar skips addresses beyond the depth of its memory.
A 1R1W memory is read on its read port and written on its write port, never both on one
address in one cycle. The march, its data backgrounds and the status bits are specified
in the Duckweed-INA interface specification, section MBIST.

The march is repeated with seven data backgrounds. With solid backgrounds alone, all bits
of a word hold the same value in every operation, so a bridging fault between two bits of
one word never sees opposing values and passes. Each of the six alternating backgrounds
sets bit i of the word to a different bit of the index i. Any two bit positions of a
64-bit word differ in at least one of their six index bits, so some background drives
them to opposite values and the bridge is detected.

When the RUNBIST request arrives, both readys and core_ready fall, and the march starts
only after the last accepted pass has left the output stage, so no pass in flight meets
March data. After the run the initialisation clears the bitmaps, flags and job table
again, and sets a status bit that tells software about it.

Memories in test mode
~~~~~~~~~~~~~~~~~~~~~

The macros are black boxes to automatic test pattern generation. In test mode each
wrapper holds the macro's read and write enables low and drives its read data from an
observation register, which captures an XOR fold of the address, data, mask and enables
at the macro's inputs. The logic in front of the macro is thereby observed and the logic
behind it is controlled, instead of being blind and fed from an unknown source. Holding
the enables low also keeps the memory contents through shift and capture.

Capture
~~~~~~~

In shift, clk_core and clk_fabric are pulsed together, and the lockup latches between
their flops absorb the skew. In capture, only one of the two may pulse in a capture cycle.
The clocks come from separate tester channels, with more skew between them than a path
from one domain to the other can tolerate. When one clock pulses at a time, every such
path is launched and captured by different pulses, and the race is gone.

Floorplan
---------

Stage partition
~~~~~~~~~~~~~~~

We estimate the stage at 20,000 cells. About a quarter are scan flops: the three PHV
registers of 1,121 bits, the bus register of 513 bits, the 256 sum and 256 write-back
bits come to about 4,400 before the control, and we plan with 5,000. The area follows:

==================================================  ==========
Item                                                Area (um2)
==================================================  ==========
5,000 scan flops of 0.36 um2 (SDFHx1)               1,800
15,000 other cells at about 0.08 um2                1,200
4 sum memories of 8.36 x 33.6 um                    1,124
Total                                               4,124
At 52% utilisation                                  7,930
==================================================  ==========

A rectangle 1.5 times as tall as it is wide with that area measures 72.7 by 109 um, which
we round to 73 by 110 um. These are planning estimates, and the first synthesis fixes
them.

The PHV and the bus enter on the west edge and leave on the east edge, in the same order
on both, so that each stage's outputs face the next stage's inputs across a straight
channel. Each edge carries 1,120 PHV bits, the PHV valid and 513 bus bits, 1,634 pins in
all, on the horizontal layers M4 (48 nm pitch) and M6 (64 nm pitch). These give 20.8 plus
15.6, about 36 tracks per um, or about 4,000 tracks on a 110 um edge, so pins take 41% of
them. Configuration and test pins, about 90 of them, are on the south edge.

The four sum memories stand in one row along the south edge as two mirrored pairs. The
macro's pins are on its west edge, so each pair places a memory in MY and then one in R0,
and their pin edges face a lane channel between them, which holds the two lane pairs of
those memories. The row takes 4 x 8.36 = 33.4 um of the 73 um width, which leaves about
40 um for the two lane channels and the halos. The macros block M1 to M4, so the PHV
crosses north of the row on M4 and M6 and over it on M6. With ``LANES`` of 6 or 10 the
memory count is odd, and the row ends with a single memory facing the last lane channel.

The pin order places each group of ``LANES`` elements in a horizontal zone. At ``LANES`` =
8, counting from the memory row northward, the zones hold PHV positions 0 to 7, 24 to 31,
8 to 15 and 16 to 23. The stage's own elements enter in zone 0 and its sums leave in zone
1, both next to the memory row. The other groups move by the rotation from zone 2 to zone
0, from zone 3 to zone 2 and from zone 1 to zone 3, so none moves more than two zones. The
metadata, the valid bits and the bus fill the edge north of the zones.

The first global route showed that the pins must stand only on the part of the edge north
of the memory row. Beside the row the macros block M1 to M4, so a pin there has only M6
over the memories to reach its logic, and 13,041 overflow resulted. On the 68 um of edge
north of the row the 1,634 pins take every M4 track and every other M6 track, off the
supply straps (runs/stage_pin_band.rst).

Top level
~~~~~~~~~

The top is one row, from west to east:

==========================  ==============  ==================================================
Region                      Width (um)      Contents
==========================  ==============  ==================================================
Ingress                     64              Input registers, arbiter, bitmap check, job table,
                                            register slave, test logic, bus register
Stages 0 to 3               4 x 73          Hardened partitions
Channels between stages     3 x 6           No cells, straight wiring, at most 12 um each
Output                      8               Output register
Die                         382
==========================  ==============  ==================================================

The ingress width is set by the recirculation interface, which enters on the north edge
over the ingress region: 1,120 data bits, valid and ready, 1,122 pins. They sit on the
vertical layers M5 (48 nm) and M7 (64 nm), again about 36 tracks per um. To keep pins to
about half of the tracks, the edge must be at least 1,122 / (0.5 x 36.5) = 61.5 um long,
and 64 um gives 2,330 tracks, of which pins take 48%. The bitmap and job memories stand
in the ingress region with their pins facing the logic of edges 1 to 3.

The east edge carries out_data, out_valid and the 513 bus bits, 1,634 pins on about
4,700 tracks of a 130 um edge, or 35%. The output region of 8 um holds the 1,121 output
flops (about 400 um2) at about 40% utilisation.

A channel of about 15 um runs along the south of the stages. It carries the scan, MBIST,
reset and strap wiring to the stages' south pins and holds the MBIST and reset pipeline
registers and the lockup latches between stages. The die height is the stage height plus
this channel, 110 + 15 = 125 um, with a margin at the north and south edges, about 130 um.
The die is therefore about 380 by 130 um. The fresh vector and the bus enter on the west
edge, the output and the bus leave on the east edge, and the AHB-Lite, TAP, scan, clock
and reset pins are on the south edge. Each scan output stands directly below its chain's
scan output on the last stage, so that the chain leaves the last stage straight down.

The first placement of the top sized both regions from their cell area at 50%
utilisation: the ingress region came out at 74.5 um and the output region at 18.1 um,
since 8 um could not hold the output flops with their 1,703 port buffers. The die is then
394 by 124 um (runs/top_regions.rst).

Macros are placed by scripts that find them by query and derive positions from the
rules above. Nothing is placed by coordinates copied from a run.

Layers
~~~~~~

The stage routes signals on M2 to M6 and brings its supply pins out on M6. The top routes
signals up to M7 and uses M8 and M9 for its supply mesh, which reaches the stages' M6
pins.

Power and IR drop
-----------------

Power comes from bumps on a 50 um grid over the whole die, alternating VDD and VSS. The
nearest bumps of one rail are on the diagonal, 71 um apart. Over the die this is about 8
by 3 bump sites, depending on where the grid starts.

The specification allows a static drop of 3% per rail at 1.25 times the power of the
sustained aggregation workload, which is 3% / 1.25 = 2.4% at the workload's own power.
The drops of the two levels add, so we share the 2.4% as 2.0% for the top (bumps to the
stage pins) and 0.4% for the stage (its pins to its cells). The top's share has not been
checked by hand, because the kit's RC data give no resistance for M8 and M9. It is
checked by the static IR analysis of each level.

The top's mesh has M8 and M9 straps 2 um wide, the widest that the rules allow, a VDD and
VSS pair every 6 um on M8 and every 6.25 um on M9, so that a VSS strap lies under every
bump. Each bump's 16 um pad feeds every strap of its rail that lies wholly under it, over
the pad's full length. Over each stage, M7 straps every 1.28 um join the mesh to the
stage's M6 supply pins, with a strap of each rail beside the stage's centre line, and the
two memories of the ingress region have M5, M6 and M7 straps of their own. The top routes
no signal on M7 over the stages.

The stage's own grid has M1 and M2 rails, vertical M5 straps and horizontal M6 straps,
and its supply pins are the M6 straps. A rail reaches M5 only through a stack one cut
wide, so the stage has a pair of M5 straps every 2.16 um, which keeps a stack of each
rail within about a micron of every cell, and two more pairs in the first 6 um of the
west edge, where the input buffers draw the most current. Over each memory, M5 straps
0.408 um wide every 1.92 um reach the macro's M4 supply bars, with a strap of each rail
beside the macro's centre line. Sign-off reads 0.374% on VDD and 0.336% on VSS on this
grid (runs/fourth_pass.rst), against 1.02% with straps every 5.4 um and none over the
memories.

The macros have no characterised power. We count each 128x64 at 3.0 mW, the 64x64 at
2.0 mW and the 64x28 at 1.0 mW, which is 51 mW for the block. These are estimates, and the
IR figures that use them are estimates too.

Cell budget
-----------

We count the routed cells of each level by kind with ``scripts/count_cells.tcl``. The
table gives the counts of release 1.0 (its release run) and of the area recovery's second
trial, the stage that signed off with the top laid out against it (run record "Both
levels: area and power recovery", section Second trial). The block columns count four
stages and the top's own cells, and the planned column is release 1.1's plan. Taps and
fill are physical cells only, and we list them apart. Neither level holds decap cells.

==========================  ========  ========  ========  ========  ========  ========
Kind                        Stage     Top       Block     Stage     Top       Block
                            1.0       1.0       1.0       1.1       1.1       planned
==========================  ========  ========  ========  ========  ========  ========
Scan flops                  4,791     9,329     28,493    4,791     9,271     28,435
Other flops                 0         23        23        0         81        81
Q inverters into flops      1,965     3,228     11,088    0         3,257     3,257
Other Q inverters           2,090     3,485     11,845    1,801     3,442     10,646
Input port buffers          1,685     2,832     9,572     1,686     2,832     9,576
Output port buffers         1,670     1,703     8,383     1,670     1,703     8,383
Hold cells                  2,584     3,943     14,279    1,894     1,778     9,354
Hand hold cells             0         185       185       0         3         3
Clock tree cells            562       1,001     3,249     583       1,017     3,349
Clock gates                 7         7         35        7         7         35
Lockup latches              32        34        162       32        34        162
Tie cells                   0         153       153       0         30        30
Repair buffers              574       1,896     4,192     630       1,739     4,259
Other logic                 9,325     6,982     44,282    8,537     6,994     41,142
Cells                       25,285    34,801    135,941   21,631    32,188    118,712
Taps (physical)             1,301     2,508     7,712     1,277     2,496     7,604
==========================  ========  ========  ========  ========  ========  ========

Every flop of clk_core and clk_fabric is a scan flop. In release 1.0 the scan flops
include 58 of the TAP's tck flops, which stand off the chains with SE and SI tied low;
in release 1.1 those are plain flops and count among the other flops, with the TAP's
registers that have an asynchronous set or reset. ASAP7's flops have only an inverted
output, QN, so synthesis puts an inverter after a flop wherever the logic cannot take
QN, and in release 1.1 the stage stores registers inverted where that spares one. We count an inverter as a Q inverter when a flop's QN drives it,
directly or through buffers, and as one into flops when it drives nothing but flops' D
pins. Each switching port has a buffer of its own, which sign-off's electrical check
requires, and at the top nearly all input ones are HB4xp67 delay cells, each of which
spares an input one to three hold cells. Hold cells come from hold repair after
placement, after the tree, on the global route and in the routed ECO, and the hand hold
cells are the ECO's HB1xp67 cells before the endpoints that repair leaves. Clock tree
cells are the tree's buffers, the delay that matches the stages' insertion delay at the
top, and any other buffer or inverter that drives a clock net. Repair buffers are the
other buffers that layout adds, in timing-driven placement, repair_design, setup repair
and the ECO's long-net repair. Other logic is what synthesis maps, with its own fanout
buffers.

Planned size
~~~~~~~~~~~~

The first plan estimated 95,000 cells, 20,000 in each stage and 15,000 of the top's own,
and ``LANES`` was to be set after the first synthesis to the value whose placed count
lay nearest it. ``LANES`` stays 8 (runs/lanes.rst): the 32 elements a pass, the packet of
64 elements in two passes and the 18 macros follow from it, and at 6 a packet could not
carry the 64 elements that workers send. The estimate is therefore what we correct. It
held registers and logic alone, and those come to 72,797 routed cells. The estimate
carried none of the 22,933 Q inverters, the 17,955 port buffers, the 14,580 hold cells
and the 3,250 clock tree cells.

The planned size of release 1.0 followed from its fourth pass, 136,032 cells. Release
1.1 plans each kind at its count in the second trial of the area recovery, 118,712 cells,
and ``scripts/count_cells.tcl`` fails when the routed count of four stages and the top
exceeds that by more than 3%. The tolerance thus keeps the block within release 1.1's
target of 122,300 cells.

The sign-off limits keep their ceilings of 40,000 cells a stage and 30,000 of the top's
own, twice the first estimates. The stage's 21,631 routed cells of the second trial are
within its ceiling. The top's own 32,188 are above it, as ``scripts/count_cells.tcl``
counts them, while sign-off's size check judges the synthesised netlist. The top's
placed database of that trial held 29,003 cells, and the hold cells and clock tree came
after placement.

Area recovery
~~~~~~~~~~~~~

Release 1.0 carries cells that serve no function, and cells that an unmet clock plan
or an unlucky scan order costs. Release 1.1 takes them out with every sign-off limit
kept. The table lists each change, what it removes and how we judge it before the
layout that carries it.

==============================  ============================  ==========================================
Change                          Removes                       Judged on
==============================  ============================  ==========================================
Scan order by clock gate        Hold cells on scan links      Hold buffers after the tree, stitching
                                                              wire at placement
Stage clock target              Hold cells on paths from the  The tree step's pin report, then the flat
                                top into the stages           check's clock arrivals
Plain TAP flops, shared ties    58 scan multiplexers, 123     The scan step's netlist
                                tie cells
==============================  ============================  ==========================================

**Scan order by clock gate.** In release 1.0 two thirds of the hold cells serve scan
inputs, 1,778 of the stage's 2,584 and 2,860 of the top's 4,128 (3,943 from repair and
185 from the ECO, in the release run), and nearly all of them
sit on links between flops under different clock gates, whose branches of the tree
differ by 10 to 20 ps. The chains are still cut into strips by placement, but within a
strip the order charges a link between two gates' flops 2 um on top of its length, so
that a chain runs through one gate's flops before it moves to the next. At 3 um the
block's stitching stood just over the 5% limit. The top's scan outputs stand below the
last stage's scan pins, so that the chains leave it by the shortest wire.

**Register polarity.** A flop that gives only QN can hold its register inverted, so that
QN feeds the next register's D with no inverter between them. Synthesis chooses each
register's polarity for the fewest inverters and names a flop so held with the suffix
``_inverted``, so that sign-off's comparison with the RTL pairs it by function (run
record "Register polarity"). At synthesis this takes the stage from 18,467 cells to
15,435. The top keeps release 1.0's polarity: with its registers stored inverted it
routed 35 ps short of setup on the bitmap check's flag paths.

**Stage clock target.** Each stage's registers are to see clk_core within 15 ps of the
top's mean register arrival at SS and FF. The stage's timing view does not give its
clock latency (its clock tree paths read 0 and 3.3 ns at SS), so the tree builder put
the stage pins too late. The stage's views now give its mean register arrival from its
clock pin at each corner and pin slew, and after the tree is built each stage pin's
driver is fed from the tree net, along its path from the root, that brings the pin
nearest the top's mean less that latency at both corners. Once the top is routed, the
first ECO round sizes each pin's driver again, in three Vts, and reads the stages' clocks
with the offsets that flat timing of the routed top finds against the views.

**Hold cells at their cause.** Hold cells on paths from the top into the stages go with
the clock balance, and those on scan links with the chain order. Hold uncertainty, the
derates and the hold margins of repair stay as they are.

**Cells without a function.** The TAP's flops that stay off the chains are built as
plain flops, with no scan multiplexer and no tie. An instance whose pins are tied to one
value shares one tie cell.

**Flow timing.** Every slack that the flow prints agrees with sign-off's within 2 ps in
each mode, so that a run can be judged from the flow's own reports.

The targets of release 1.1 are these. The figures of release 1.0 come from its release
run.

========================================  =====================  =====================
Target                                    Release 1.0            Release 1.1
========================================  =====================  =====================
Routed cells, four stages and the top     135,941                at most 122,300
Cell area, stage and top                  3,510.7 and 5,776.4    3% less at each level
                                          um2
Power on the workload, stage and top      61.54 and 289.41 mW    no more than 1.0
Stage clocks against the top's mean       +41 to +66 ps (SS),    within 15 ps
                                          +24 to +35 ps (FF)
Setup slack, stage, top and flat, SS      +9.4, +10.1, +9.3 ps   at least +5 ps
Hold slack, each level and flat           +4.3, +4.0, +4.0 ps    met
Scan stitching share of routed wire       4.91%                  at most 4.5%
Flow's final report against sign-off      -7.5 against +10.1 ps  within 2 ps
========================================  =====================  =====================

Release 1.2: counter freeze and clear
-------------------------------------

Release 1.2 adds the COUNTERS register, so that software can freeze the five event
counters, read them as one set and clear them without a core reset (interface
specification, Registers). It also mends a defect of release 1.1's AHB slave, which can
make a register write that a fabric reset cut with the data of the abandoned bus
(interface specification, Fabric reset alone). It comes after release 1.1 was signed off
at both levels, so we make it as a functional ECO on the routed top and leave the rest of
the signed-off layout as it is. The stage does not change.

Base and patch
~~~~~~~~~~~~~~

The base stays release 1.1. Its RTL in ``rtl/`` is the locked copy, and its flow and
constraints stay as they were when the change was asked for, so that make rebuilds the
same routed top. The RTL, bench and reference model of release 1.2 are a patch in
``eco/``, which ``make -f flow/patch.mk patch-source`` applies exactly to a copy under
``build/eco/source``. The patch touches three modules:

=========================  ==============================================================
Module                     Change
=========================  ==============================================================
duckweed_core_control      Decodes COUNTERS at word 9, holds FREEZE, makes the clear pulse
                           at the edge that takes a write with bit 1 set, and reads FREEZE
                           back in bit 0
duckweed_event_counters    Each counter clears on the pulse ahead of its event and holds
                           while FREEZE is set
duckweed_ahb_slave         Passes 0x024 to the core, answers ID with 0x4457_0101, takes a
                           core-domain write's data at the first edge of its data phase,
                           and raises the request no earlier than the third
=========================  ==============================================================

The clear pulse is decoded from the request that the core takes, so it reaches the 160
counter flops within the cycle, like the TABLE write's clear. Its clk_fabric payload is
timed by the crossing bound of one core period (timing constraints, Exceptions). FREEZE
is one flop on the core reset. Its value counts from the edge after the write, so an
event at the write's own edge is counted unless FREEZE was already set. At each edge a
counter first clears on the pulse, whatever FREEZE says, then holds if FREEZE is set,
and only then counts its event.

Release 1.1's slave took the write data when it raised the request. A write right behind
another core-domain access waits for the previous acknowledge to fall, and rst_fabric_n
reaches the slave two edges late through its synchroniser, so in between the slave could
raise the request with whatever the master, already in reset, drove on HWDATA. The
patched slave counts the edges of the data phase in two clk_fabric flops. It takes the
data at the first, and holds the request back until the third, by which time a reset
that fell before the first edge has returned the slave to idle. A core-domain access
takes two wait states more when the core is idle, and none more behind another access.

The ECO stage
~~~~~~~~~~~~~

The patch is laid into the routed top by ``flow/patch.mk``, one saved database a step:

=============  ==========================================================================
Step           Work
=============  ==========================================================================
1_synth        The patched RTL through the base's own synthesis script and settings
10_cones       The registers whose next state changed, found by a SAT sweep of both
               syntheses, get the patched synthesis' fan-in cones as new cells named
               ``eco_*``. The old cones that then drive nothing are swept. The patched
               database is proved equal to the patched synthesis at every register,
               clock-gate enable, macro pin and output before it is written.
11_place       New cells into free sites with every start cell locked. A new flop takes
               the leaf of the nearest flop on an ungated leaf of its own clock, and joins
               the chain link between two such flops that it lengthens least
12_route       The changed nets routed, every other wire kept
13, 14         Two rounds of repair on the patch's own cells and nets, each against the
               extracted parasitics of the round before, with every start cell and
               untouched start net held, then a route of what changed
15             Hold in capture, against scan_en's 4 ns budget. Each net with a scan
               enable pin within 5 ps of a miss gets an HB3xp67 and a copy of its
               buffer between the buffer and all its loads, then a route
final          Fill, extraction, views and timing, by the base's own finish steps
=============  ==========================================================================

A start cell never moves. Repair may size and buffer only the patch's cells and the
start nets that the patch itself changed, except clock nets and nets of over 50 pins,
which stay as the start built them. A new flop needs no lockup latch, since it sits
between two flops of its own clock's ungated tree. Its chain grows by one and inverts once more
from it on, so the chain map is written again from the ECO's database, and the shift
and whole-netlist simulations run on the ECO's netlist.

Planned size
~~~~~~~~~~~~

The size comes from the cone step, which compares the patched synthesis with the base's
before any cell of the patch is placed. Of 17,823 endpoints, 193 registers changed
their next state: the 160 counter bits, ``register_response_read_data[0]`` and
``register_response_error`` in the core, and ``ahb_hrdata[0]``, ``ahb_hresp``,
``fabric_request`` and the 28 stored bits of ``request_write_data`` in the fabric domain.
FREEZE and the two data-phase flops are new. Their cones hold 929 cells (246 of them
inverters, since a flop gives its value only inverted), and they replace 614 cells of
the old cones. The patch touches 478 start nets and adds 929 nets of its own.

We plan for repair to add at most 15% to the copied cells. The frozen check counts as
rerouted every net whose wires differ from the start's, so a swept net counts, and so
does each of the patch's own new nets. The 614 swept nets and the 478 touched ones make
1,092, we allow one in eight more for nets that the router must redraw beside them, such
as those cut on their own pins (record "ECO route: wires cut on their own pins"), and
the 929 new nets come on top. The sign-off configuration of the ECO holds these bounds
as goals on the frozen check's figures:

=====================  ==============  ==================================================
Figure                 Bound           From
=====================  ==============  ==================================================
cells_added            at most 1,068   929 cone cells and 15% for repair
cells_removed          at most 614     the sweep of the old cones
cells_moved            0               no start cell moves
cells_resized          0               no start cell is sized
nets_rerouted          at most 2,158   614 swept, 478 touched, one in eight more, 929 new
=====================  ==============  ==================================================

The cell count of the block grows by 315 before repair, and by at most 454 with it,
and the top's cell area by the difference of the two cones.

Verification
------------

The interface specification and this document come first, then the reference model. The
reference model applies the aggregation rule one pass at a time in grant order, and the
testbench's scoreboard uses it to predict every pass that leaves, the counters and the
MBIST status.

Two Murphi models run under ``make model`` before the bitmap check's RTL is written. The
first covers the aggregation protocol at two workers, one slot and two pools, with loss,
duplication and late delivery of messages. A message that a state does not expect is an
error, and the model checks the sums, the order and freedom from deadlock. The second
follows the ingress pipeline cycle by cycle, with the bitmap memory, the completion flags
and the two forwarding paths, against the same rule. Each model states what it leaves
out, and each counterexample becomes a test of the bench.

The self-checking top-level testbench is written from the interface specification by an
engineer other than the RTL's author. It has at most twelve runs, together under 40 s.
They cover the workload, the forwarding cases, each reset alone in mid-traffic and all
together from a random start, an access in the first cycle after each reset, each reset
at its minimum length in each cycle of a crossing, the job table and slot clear under
traffic, register accesses during core reset and MBIST, RUNBIST entered under traffic,
partial passes across stage boundaries, and the TAP (IDCODE, BYPASS, RUNBIST passing and
failing on a planted fault, and SCAN_MODE). The stage has no bench of its own. It is
tested where it stands, as instance ``dut.u_stage0`` of the top's bench.

The workload run (``+test=workload``) prints the figures ``elements_per_kcycle``,
``latency_cycles`` and ``bus_latency_cycles``. The sign-off limits hold a goal on each.
The throughput goal is at least 31,680 elements per 1,000 cycles, 99% of the 32 per cycle
that the block can sum, and the latency goals are the limits given above. The same run
gives the activity for power analysis. The sign-off command also runs mutants against the
bench from the first landing whose bench passes, and coverage from RTL freeze on.

On the final netlists, our own scripts simulate a shift through every chain, a
four-state reset in which no control output may stay unknown, and RUNBIST through the
TAP, and check timing flat across the hierarchy. Each finding of the design review has a
run or a test that covers it, as the design review record lists.

Risks
-----

=================================  ===================================================
Risk                               How we watch and answer it
=================================  ===================================================
Pin density and macro placement    Congestion map at global route of the stage. Pin
in the stage                       zones and the memory row are set by script, so they
                                   can be moved together.
The lane loop                      The budget above, rechecked at each stage of the
                                   flow at SS with the SLVT count against its cap.
Latency                            Held with one cycle in reserve, which is spent
                                   only on a recorded timing fix.
Shift hold at FF across four       Lockup latches at every stage exit and at every
stages                             crossing between clk_core and clk_fabric.
IR drop                            A planning estimate of about 2.5 W/mm2, with the
                                   bump spacing above. Checked at each level against
                                   its share.
=================================  ===================================================

RTL freeze
----------

The RTL is frozen as of commit 98b3534, after the first full pass of both levels
through routing and sign-off. Its last change counted both pools' bitmaps at edge 3 so
that the completion flags no longer wait for the pool select (runs/top_first_signoff.rst).
A later RTL change needs a reason from a report, a review or a failing test, and is
recorded in runs/ with that reason. Benches, memory models, constraints and scripts are
not part of the freeze.
