Duckweed-INA interface specification
====================================

Duckweed-INA sits in one ingress pipe of the switch, between the parser and the traffic
manager. Each clk_core cycle it can take one pass of a packet header vector (PHV) that
carries 32 int32 gradient elements and 96 bits of metadata. For an aggregation pass it
checks the worker against the slot's bitmap, adds the elements into the slot's running
sums and, when the last worker of the round has contributed, writes the sums back into
the pass so that the switch can multicast it. Every accepted pass leaves the block
exactly once, in the order in which it was granted, with an action code in its metadata.
The block never drops a pass and never stalls its output.

This document says what is seen at the ports and registers. The plan of record
(the Duckweed-INA design specification) says how it is built. Sizes follow the package
constant ``LANES`` (lanes per stage, 8 in this design), so a pass holds ``4 x LANES`` = 32
elements and the PHV is ``32 x 4 x LANES + 96`` = 1,120 bits wide. The metadata starts at
bit ``128 x LANES``, a pass carries 1 to ``4 x LANES`` valid elements, and the RUNBIST
register is ``2 x LANES + 4`` bits long. The figures below are those at ``LANES`` = 8.

Ports of ``duckweed``
---------------------

Inputs are sampled and outputs change on the rising edge of the clock in the last column.
``PHV`` is 1,120.

=======================  =====  ===============================================  ==========
Port                     Dir    Function                                         Clock
=======================  =====  ===============================================  ==========
clk_core                 in     Datapath clock, 1.0625 GHz (period 941.18 ps)
rst_core_n               in     Core reset, active low, asynchronous to all      (any)
fresh_valid              in     Fresh pass offered                               clk_core
fresh_ready              out    Fresh pass taken at this edge if valid           clk_core
fresh_data[PHV-1:0]      in     Fresh pass                                       clk_core
recirc_valid             in     Recirculated pass offered                        clk_core
recirc_ready             out    Recirculated pass taken at this edge if valid    clk_core
recirc_data[PHV-1:0]     in     Recirculated pass                                clk_core
out_valid                out    Pass leaving, no backpressure                    clk_core
out_data[PHV-1:0]        out    Pass leaving                                     clk_core
pt_in_valid              in     Pass-through bus word valid                      clk_core
pt_in_data[511:0]        in     Pass-through bus word                            clk_core
pt_out_valid             out    Pass-through bus word valid, 5 cycles later      clk_core
pt_out_data[511:0]       out    Pass-through bus word                            clk_core
clk_fabric               in     Register bus clock, 500 MHz
rst_fabric_n             in     Fabric reset, active low, asynchronous           (any)
ahb_hsel                 in     AHB-Lite slave select                            clk_fabric
ahb_haddr[11:0]          in     Byte address                                     clk_fabric
ahb_htrans[1:0]          in     Transfer type                                    clk_fabric
ahb_hwrite               in     Write                                            clk_fabric
ahb_hsize[2:0]           in     Transfer size, only 3'b010 (word) is accepted    clk_fabric
ahb_hburst[2:0]          in     Burst type, ignored                              clk_fabric
ahb_hprot[3:0]           in     Protection, ignored                              clk_fabric
ahb_hwdata[31:0]         in     Write data                                       clk_fabric
ahb_hready               in     Previous transfer complete                       clk_fabric
ahb_hreadyout            out    This slave's transfer complete                   clk_fabric
ahb_hresp                out    0 OKAY, 1 ERROR                                  clk_fabric
ahb_hrdata[31:0]         out    Read data                                        clk_fabric
tck                      in     Test clock, 50 MHz
trst_n                   in     TAP reset, active low, asynchronous              (any)
tms                      in     Test mode select                                 tck rising
tdi                      in     Test data in                                     tck rising
tdo                      out    Test data out                                    tck falling
scan_en                  in     Scan shift enable                                clk_core
scan_in[31:0]            in     Scan chain inputs                                clk_core
scan_out[31:0]           out    Scan chain outputs                               clk_core
=======================  =====  ===============================================  ==========

The scan ports are declared in the RTL, where ``scan_out`` is tied low. The chains are
stitched in the layout.

Ports of ``duckweed_stage``
---------------------------

The four stage partitions are identical hardened blocks, named ``u_stage0`` to
``u_stage3`` in the top. Every west input and every east output is registered inside the
stage. ``MACROS_PER_STAGE`` is ``LANES / 2`` = 4.

==================================  ===  ==========================================  ======
Port                                Dir  Function                                    Edge
==================================  ===  ==========================================  ======
clk_core                            in   Clock                                       south
rst_n                               in   Synchronous reset, active low               south
stage_index[1:0]                    in   Position of this copy (strap, 0 to 3)       south
vec_in_valid                        in   Pass valid                                  west
vec_in_data[PHV-1:0]                in   Pass                                        west
vec_out_valid                       out  Pass valid, 3 cycles later                  east
vec_out_data[PHV-1:0]               out  Pass, rotated by LANES elements             east
bus_in_valid                        in   Bus word valid                              west
bus_in_data[511:0]                  in   Bus word                                    west
bus_out_valid                       out  Bus word valid, 1 cycle later               east
bus_out_data[511:0]                 out  Bus word                                    east
scan_en                             in   Scan shift enable                           south
test_mode                           in   Scan test mode (memory bypass)              south
scan_in[31:0]                       in   Scan segment inputs                         south
scan_out[31:0]                      out  Scan segment outputs                        south
mbist_enable                        in   MBIST owns the memories                     south
mbist_read                          in   MBIST read at mbist_address                 south
mbist_write                         in   MBIST write at mbist_address                south
mbist_address[6:0]                  in   MBIST address                               south
mbist_background[2:0]               in   Data background, 0 to 6                     south
mbist_invert                        in   Use the inverted background                 south
mbist_clear                         in   Clear the sticky fail bits                  south
mbist_fail[MACROS_PER_STAGE-1:0]    out  Sticky fail bit of each sum memory          south
==================================  ===  ==========================================  ======

``rst_n`` and the MBIST inputs are registered at the stage's south edge, so each acts one
cycle after it arrives.

Pass format
-----------

Element ``i`` (0 to ``4 x LANES - 1``) occupies PHV bits ``[32i+31:32i]``. The 96 metadata
bits start at bit ``128 x LANES``, 1,024. The table gives each field's offset from there.

============  ======  ====  =====================================================
Field         Offset  Bits  Meaning
============  ======  ====  =====================================================
aggregate     0       1     1 for an aggregation pass, 0 for any other pass
pass          1       1     0 for elements 0 to 31 of the packet, 1 for 32 to 63
pool          2       1     Which of the slot's two shadow copies this round uses
slot          3       5     Aggregation slot, 0 to 31
worker        8       5     Worker index
job           13      6     Job table index
generation    19      5     Must equal the job entry's generation
elements      24      6     Valid elements in this pass, 1 to 32 (``4 x LANES``)
action        30      3     Written by the block (see Action codes)
group         33      16    Written by the block with the job's multicast group
opaque        49      47    Passed through unchanged
============  ======  ====  =====================================================

Action codes
~~~~~~~~~~~~

The ``action`` field of an input pass is ignored. Codes 6 and 7 are used only between the
ingress and the output stage, where they tell the stages to overwrite the sums instead of
adding. They never appear on ``out_data``.

=====  =================  ====================================================================
Code   Name               Meaning at the output
=====  =================  ====================================================================
0      FORWARD            Not an aggregation pass. Only the action field was written.
1      CONSUMED           Contribution added. The elements are the worker's own.
2      MULTICAST          Round complete. The valid elements are the new sums.
3      UNICAST            Retransmission after completion. The valid elements are the stored sums.
4      DUPLICATE          Retransmission before completion. No state changed. The elements
                          leave unchanged.
5      ERROR              Refused (see the aggregation rule). No state changed. The elements
                          leave unchanged.
6      CONSUMED_FIRST     Internal. Leaves as CONSUMED.
7      MULTICAST_FIRST    Internal. Leaves as MULTICAST.
=====  =================  ====================================================================

Vector interfaces
-----------------

``fresh`` and ``recirc`` are valid/ready streams. A pass is accepted at a rising edge of
clk_core at which both valid and ready are high. Both readys are registers, gated only by
the synchronised core reset, so a source can see them a full cycle ahead.

``recirc_ready`` is high unless the core logic is in reset or initialisation, MBIST is
requested or running, or a bubble is scheduled. ``fresh_ready`` is loaded at each edge
with "no recirculated pass accepted at this edge and no bubble scheduled", and is also low
in reset, initialisation and MBIST. Recirculation therefore has strict priority, and no
accepted pass ever waits. A fresh pass is granted at the edge after its acceptance and a
recirculated one two edges after, so a fresh pass and a recirculated pass accepted at the
same edge are granted fresh first.

``out_valid`` and ``out_data`` are registers. A fresh pass leaves exactly 16 clk_core
cycles after the edge at which it was accepted, and a recirculated pass exactly 17. Passes
leave in grant order. There is no backpressure, so the traffic manager must take one pass
in every cycle. While ``out_valid`` is low, ``out_data`` holds no meaning.

Pass-through bus
~~~~~~~~~~~~~~~~

The traffic manager's 512-bit cell-data bus crosses the block in five registers, one at
the top's west side and one in each stage, so ``pt_out_valid`` and ``pt_out_data`` equal
``pt_in_valid`` and ``pt_in_data`` of exactly five clk_core cycles earlier. These registers
have neither reset nor clock gate. The bus keeps transferring through a core reset, the
initialisation and MBIST, because the traffic manager has no way to hold it. After
power-up ``pt_out_valid`` is known five cycles after ``pt_in_valid`` is.

Aggregation rule
----------------

A pass with ``aggregate`` = 0 leaves with ``action`` = FORWARD and every other bit
unchanged, and changes no state.

For an aggregation pass from worker ``w`` on ``{pass, pool p, slot}`` of job ``j``, the job
entry ``j`` is read and the rule below is applied. The state is a pair of 32-bit bitmaps
``bitmap[pass][slot][0..1]`` (one per pool), a completion flag ``flag[pass][pool][slot]``
and the sums ``sum[pass][pool][slot][0..31]``.

1. The job is disabled, ``generation`` differs from the entry's, ``w`` is at or above the
   entry's worker count, or ``elements`` is 0 or above ``4 x LANES``: ERROR. No state
   changes.
2. Bit ``w`` of ``bitmap[p]`` is already set, so this is a retransmission: UNICAST with the
   stored sums if ``flag[p]`` is set, else DUPLICATE. No state changes.
3. Otherwise the pass is a new contribution. It is the first of its round when
   ``bitmap[p]`` is zero. The first contribution overwrites the sums with its elements and
   clears ``flag[p]``. Any later one adds its elements to the sums, modulo 2^32. Bit ``w``
   is set in ``bitmap[p]`` and cleared in ``bitmap[1-p]``. When the popcount of the new
   ``bitmap[p]`` equals the worker count, the round completes: MULTICAST with the new sums,
   and ``flag[p]`` is set. Otherwise CONSUMED.

Every aggregation pass leaves with ``group`` set to the job entry's group field, ERROR
passes included. Only the valid elements take part: element ``i`` of the pass is valid
when ``i < elements``. An invalid element neither adds nor writes, and leaves unchanged.
The passes of one round on one ``{pass, slot}`` are expected to carry the same element
count. Where a later contribution carries more elements than the first, the sums of the
extra elements include whatever the previous round left there.

The two passes of a packet are tracked separately, so both halves complete on the same
packet as long as the recirculation port keeps the order of passes.

What the network must guarantee
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rule counts every contribution exactly once only under two assumptions about the
network, which the protocol models (model/README.rst) show to be necessary.

* A copy of worker ``w``'s round ``r`` contribution reaches the block before ``w``'s
  round ``r + 1`` contribution to the same ``{pass, slot}``, or never. The bound is one
  round, not two, because ``w``'s next contribution clears its bit in the other pool.
  For example, with two workers on pool 0: worker 0 is CONSUMED, worker 1 completes the
  round (MULTICAST a+b), worker 1 starts the next round on pool 1 (CONSUMED), and a late
  copy of worker 1's pool 0 contribution then finds its bit clear and is added again
  (MULTICAST a+2b).
* Each worker receives the results of its rounds in round order, or tells them apart by
  a round number that it carries in ``opaque``. Consecutive rounds of one slot alternate
  pools, so a result delayed by two rounds looks like the current one.

Passes that meet
~~~~~~~~~~~~~~~~

Every outcome below is exactly the one that the rule gives when the passes and register
accesses are applied one at a time, in grant order.

* Passes to the same ``{pass, slot}`` one, two or three cycles apart, in any mix of pools
  and workers, see each other's bitmap, flag and sum updates. The block forwards the two
  writes in flight, and never uses a memory's read-during-write result.
* A job table access from the AHB slave is made in a one-cycle bubble in the grant
  sequence. Passes granted before the bubble use the old entry and passes granted after
  it use the new one.
* A slot clear is made in a two-cycle bubble. Passes granted before it update the state,
  which the clear then erases. Passes granted after it see an empty slot.
* MBIST takes the memories only after the last accepted pass has left (see MBIST).
* A fresh and a recirculated pass accepted at the same edge are granted fresh first.

Registers
---------

The AHB-Lite slave on clk_fabric decodes a 4 KB space. Only word transfers
(``ahb_hsize`` = 3'b010) to word-aligned addresses are accepted. Every other access
(another size, an unaligned or unmapped address) ends with the two-cycle ERROR response
and has no effect. ``ahb_hburst`` and ``ahb_hprot`` are ignored, so a burst is served as a
sequence of single transfers.

============  ===========  ======  =============================================================
Address       Name         Access  Contents
============  ===========  ======  =============================================================
0x000         ID           RO      0x4457_0101 (release 1.1: 0x4457_0100)
0x004         STATUS       RO      Bit 0 CORE_READY, the synchronised core_ready. Bits 31:1
                                   read 0
0x008         SLOT_CLEAR   WO      Write bits [4:0] = slot to clear it. Bits 31:5 are
                                   ignored. Reads return 0
0x00C         TABLE        RW1C    Bit 0 CLEARED, set by every initialisation, write 1 to
                                   clear. Bits 31:1 read 0 and are ignored on write
0x010         ACCEPTED     RO      Passes granted, 32 bits, wrapping
0x014         MULTICAST    RO      Aggregation passes that left as MULTICAST
0x018         UNICAST      RO      Aggregation passes that left as UNICAST
0x01C         DUPLICATE    RO      Aggregation passes that left as DUPLICATE
0x020         ERROR        RO      Aggregation passes that left as ERROR
0x024         COUNTERS     RW      Bit 0 FREEZE, bit 1 CLEAR (release 1.2, below)
0x400-0x4FC   JOB[0..63]   RW      Job table entry ``(address - 0x400) / 4``
============  ===========  ======  =============================================================

Writes to a read-only register are ignored and answered OKAY. ID and STATUS are answered
in the fabric domain, with one wait state at most. Every other register lives in the core
domain and is reached through the handshake described under Clock-domain crossings. A
core-domain access takes several wait states and is answered ERROR, without effect, while
CORE_READY is low. An access already in progress when CORE_READY falls, as when MBIST is
requested in mid-access, can still be made by the core, which serves requests through
the drain, and yet be answered ERROR if the fabric side sees CORE_READY low before the
acknowledge. Software that gets ERROR from a write in that window reads the register
back.

A counter read returns its value at the moment the core side takes the request. The
core reset clears the counters, and from release 1.2 so does a write of COUNTERS.CLEAR.

Counter freeze and clear
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds COUNTERS, so that software can read the five event counters as one
consistent set and clear them without a core reset. The ID register tells the two maps
apart. Release 1.1 answers an access to 0x024 with ERROR.

=====  ======  ======  ===============================================================
Bits   Name    Access  Meaning
=====  ======  ======  ===============================================================
0      FREEZE  RW      While 1, the five counters hold and events are not counted
1      CLEAR   W       Writing 1 clears all five counters. Reads 0
31:2           RO      Read as 0, ignored on write
=====  ======  ======  ===============================================================

COUNTERS lives in the core domain like the counters themselves. It is reached through
the handshake with the same wait states as they are, and an access while CORE_READY is
low is answered ERROR and changes nothing. The rules below each have a test in the
bench.

* FREEZE is 0 after the core reset. A fabric reset alone leaves it as it was.
* Every write sets FREEZE to bit 0 of its data. The new value holds from the edge at
  which the core side takes the write, so an event at that edge is still counted unless
  FREEZE was already 1.
* CLEAR takes effect at the edge at which the core side takes the write, and an event at
  that edge is not counted.
* 0b11 clears and freezes, so all five read 0 until FREEZE is written 0. 0b10 clears and
  unfreezes, and 0b01 freezes without clearing.
* A counter read returns its value at the moment the core side takes the request. While
  FREEZE is 1 that is the frozen value, however many events have passed since.
* A read of COUNTERS returns FREEZE in bit 0 and 0 in every other bit.

Job table entry
~~~~~~~~~~~~~~~

========  ====  =================================================================
Bits      Name  Meaning
========  ====  =================================================================
0         EN    Job enabled
6:1       WC    Worker count, 1 to 32
22:7      GRP   Multicast group
27:23     GEN   Generation
31:28           Read as 0, ignored on write
========  ====  =================================================================

A write whose WC is 0 or above 32 is refused with the ERROR response and leaves the entry
unchanged, whatever EN says. The initialisation clears every entry.

Slot clear and reprogramming a slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot keeps its bitmaps, completion flags and sums when its job ends or is rewritten. A
write to SLOT_CLEAR zeroes the bitmap words of the slot for both passes and its four
completion flags. The sums are not cleared, because the first contribution of a round
overwrites them. The write is answered once the clear has been made.

Software must give a slot to another job, or to a new generation of the same job, in this
order:

1. Write the old job entry with EN = 0.
2. Clear the slot.
3. Write the new entry (or the old one with the new generation) with EN = 1.

Between steps 1 and 3, a late pass of the old job or generation is answered ERROR and
changes nothing, so it cannot leave a worker's bit set for the new round. Clearing before
disabling lets such a pass in, and clearing after enabling can erase new contributions.
Where a slot is reused without the clear, the first worker of the new job finds the old
bitmap and flag, and is answered as a retransmission of the old round (UNICAST with the
old sums if that round completed).

Clock-domain crossings
----------------------

clk_core, clk_fabric and tck are mutually asynchronous in functional operation.

* Fabric to core and back, the register access uses a four-phase request and acknowledge
  handshake. The fabric side raises the request with the access held stable, the core side
  performs it and raises the acknowledge with the response held stable, and each side
  lowers its signal after seeing the other's. Each signal crosses through a two-flop
  synchroniser. A new request is raised only after the acknowledge of the previous one has
  been seen low.
* core_ready goes from the core to the fabric through a two-flop synchroniser.
* The RUNBIST request goes from tck to clk_core through a two-flop synchroniser. MBIST done
  goes back through one, and qualifies the status word, which is stable while done is high.
* The scan test mode flag is set by the TAP and held static while it is used.

Resets
------

Each clock has its own active-low reset. rst_core_n and rst_fabric_n pass through two-flop
synchronisers and act synchronously. trst_n acts asynchronously on the TAP.

=============  ==============================  ===========================================
Reset          Minimum length                  Clears
=============  ==============================  ===========================================
rst_core_n     8 clk_core cycles, and          Every valid bit, the pipeline, bitmap check,
               3 clk_fabric cycles             job table port, counters and
                                               COUNTERS.FREEZE, MBIST controller and
                                               status, core side of the handshake, then
                                               initialisation
rst_fabric_n   4 clk_fabric cycles, and        AHB slave, fabric side of the handshake
               2 clk_fabric plus 3 clk_core
               cycles
trst_n         1 tck cycle (20 ns)             TAP controller (to Test-Logic-Reset),
                                               instruction (IDCODE), test mode flag,
                                               RUNBIST request
=============  ==============================  ===========================================

The minimum lengths cover the synchroniser, the reset register at each stage's south edge,
and the handshake flops that the reset must clear. The length in the other clock lets the
other side of the register handshake see the reset before the reset side serves a new
access: the fabric side must see CORE_READY low before the initialisation ends, and the
core must see a withdrawn request low before the slave loads the next address, each
through a two-flop synchroniser that may take one edge more when it resolves late. At the
rated clocks the first figure of each pair is the longer. Holding TMS high for five tck
cycles also reaches Test-Logic-Reset.

Core reset alone
~~~~~~~~~~~~~~~~

Let edge R be the first clk_core edge at which the synchronised core reset is asserted.
It is at most three clk_core edges after rst_core_n falls. Both readys are low from edge R
until the initialisation has finished, so no pass is accepted after edge R. Every pass
accepted up to edge R that has not yet left is discarded and never appears on
``out_valid``. The pass-through bus keeps running.

When the synchronised reset is released, the initialisation clears all 64 bitmap words,
all 64 job entries and all 128 completion flags, and sets TABLE.CLEARED. It takes 64
clk_core cycles. Then core_ready rises and both readys rise. The first pass can be
accepted at the 67th clk_core rising edge after the first one that follows rst_core_n
rising.

On the fabric side, CORE_READY reads 0 within three clk_fabric cycles after edge R. An
access still waiting for the core when that happens ends with ERROR. Core-domain accesses
are answered ERROR until CORE_READY is high again.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

The AHB slave returns to idle with ``ahb_hreadyout`` high and OKAY. An access that the core
had already taken is still made in the core, and its response is dropped. The core keeps
processing passes.

A write cut by the reset is made with its own data or not at all, whatever the master
drives after rst_fabric_n falls. The slave takes a core-domain write's data at the first
clk_fabric rising edge of its data phase, and raises the request to the core no earlier
than the third, by which time a reset that fell before the first edge has reached the
slave through its synchroniser. Only a fall within the synchroniser's setup and hold
window at that first edge, with HWDATA changing at the same instant, can let the write
take other data. Release 1.1 takes the data when it raises the request, so there a write
right behind another core-domain access can be made with what an abandoned bus carries.

rst_fabric_n acts through a two-flop synchroniser, so the slave leaves reset at edge F, the
second rising edge of clk_fabric after rst_fabric_n rises. The master must start no
transfer before edge F. Until then the slave is still in reset, so it ignores a transfer
and answers it as an idle slave, OKAY with read data 0. The first transfer may have its
address phase in the cycle that follows edge F. From then on ID and STATUS answer at
once, while core-domain accesses are answered ERROR until the synchronised core_ready is
high again, which takes at most two more clk_fabric cycles. The core reset behaves alike:
the first pass can be accepted only once a ready is high, after the initialisation.

TAP reset alone
~~~~~~~~~~~~~~~

The TAP goes to Test-Logic-Reset with IDCODE as its instruction, and test mode falls. A
running MBIST is abandoned as if the TAP had left Run-Test/Idle (see MBIST), after which
the core runs the initialisation and resumes traffic. Core and fabric are otherwise
unaffected.

MBIST
-----

The MBIST controller runs March C- over all 18 macros at clk_core speed:
⇕(w0); ⇑(r0,w1); ⇑(r1,w0); ⇓(r0,w1); ⇓(r1,w0); ⇕(r0). It repeats the march with seven
data backgrounds, so that every pair of bits in a word holds different values in some
pass. Background 0 is all zeros, and background ``b`` from 1 to 6 sets bit ``i`` of the
word to bit ``b - 1`` of ``i``, which gives alternating groups of 1, 2, 4, 8, 16 and 32
bits. In the march, 0 means the background and 1 its inverse. The controller issues one
read or one write per cycle over addresses 0 to 127. Each memory's collar skips addresses
beyond its depth and compares its read data with the expected data locally. A 1R1W
memory is read on its read port and written on its write port, never both in one cycle.
One run takes 7 x 10 x 128 = 8,960 operation cycles.

The run is started from the TAP. While RUNBIST is the current instruction and the TAP
controller is in Run-Test/Idle, the RUNBIST request is high. When the synchronised request
rises, both readys and core_ready fall: the readys are loaded low at the third clk_core
rising edge after the tck edge that enters Run-Test/Idle. The march starts only after the last accepted pass
has left the output stage, 18 cycles later, and takes 8,961 cycles, one more than its
operations for the broadcast registers. The controller then waits 16 cycles, so that the
compares of the last reads can reach it through the stages' south-edge registers, and
sets done. Done is therefore set at the clk_core rising edge 8,995 cycles after the edge
at which the readys fall. The result (done, go and one sticky fail bit per macro) is held
until the next run starts or a core reset.

When the request falls (the TAP leaves Run-Test/Idle or changes instruction), the core
runs the initialisation, sets TABLE.CLEARED and resumes traffic. A request that falls
before the run has ended abandons it, and done stays low. The fall crosses the two-flop
synchroniser and the core's mode register, and stops the controller at the fourth
clk_core rising edge after it. A request that falls before the edge three cycles ahead of
done's edge therefore abandons the run, and one that falls after that edge leaves done
set. The first pass can then be accepted at the 65th clk_core rising edge after the edge
that stops the controller when done was set, and at the 66th when the run was abandoned,
since the controller then releases the memories one cycle later. Software must reprogram
the job table and clear the slots after every MBIST run.

A request that falls during the 18-cycle drain lets the drain finish, and the
initialisation follows it. A request that rises again during that initialisation starts
a new run once the initialisation ends, and the readys may be high for a few cycles in
between. A core reset abandons a run. If the request is still high after the reset, the
initialisation runs and a new run starts, and the readys stay low until the request
falls.

The status holds one sticky fail bit per macro, in the order of the RUNBIST register
(see TAP). Sum memory ``m`` of stage ``k`` holds lanes 2m and 2m+1 of that stage.

TAP
---

The TAP follows IEEE 1149.1 as laid out in the reference lecture on the JTAG bus
(sections on the TAP controller and on the instruction set). The 16-state controller, the
instruction register and the data registers change on the rising edge of tck, and TDO on
the falling edge. In Shift-IR and Shift-DR, TDO carries bit 0 of the selected register,
and in every other state it is driven low. Registers shift least significant bit first.
There is no boundary register, so EXTEST and SAMPLE/PRELOAD are not implemented.

Every value in this section is taken from the RTL: the codes, the register lengths and
the capture values from the TAP (``rtl/duckweed_tap.sv``), the IDCODE from the top's
parameter (``rtl/duckweed.sv``), and the RUNBIST bit order from the MBIST controller's
status word and the fail bit that each memory wrapper drives. ``scripts/tap_table.py``
reads them and writes the same tables into the hand-off folder. With
``--check-document doc/interface.rst`` it compares this section with the RTL and fails on
any difference, and ``make handoff`` runs that comparison and finds each macro instance
in the final netlists.

=============================  ===============================================
Instruction register length    4 bits
Instruction register capture   0001
Instruction after reset        IDCODE, after trst_n or in Test-Logic-Reset
IDCODE                         0x1D1AA0B3
=============================  ===============================================

===========  =====  =============  ======  ==========  ===========================================
Instruction  Code   Data register  Length  Captures    Effect
===========  =====  =============  ======  ==========  ===========================================
IDCODE       0010   IDCODE         32      0x1D1AA0B3  None
RUNBIST      0011   RUNBIST        20      Status      Requests MBIST while the controller is in
                                                       Run-Test/Idle
SCAN_MODE    0100   BYPASS         1       0           Sets test mode while it is the current
                                                       instruction
BYPASS       Other  BYPASS         1       0           None. Codes 0000, 0001 and 0101 to 1111
===========  =====  =============  ======  ==========  ===========================================

The IDCODE is the top's parameter ``IDCODE``: version 0x1 in bits 31:28, part number
0xD1AA in bits 27:12, manufacturer field 0x059 in bits 11:1 and bit 0 set. The delivered
netlist and layout carry this value. Another value, such as the chip maker's own code in
the manufacturer field, needs the top to be synthesised and laid out again.

The RUNBIST register captures 0 in every bit until the synchronised done is 1. From then on
it captures done, go and the 18 fail bits, in the order below. Shifted-in data is ignored.
At any ``LANES`` the register has ``2 x LANES + 4`` bits: stage ``k``'s sum memory ``m`` at bit
``(LANES / 2) x k + m``, then the bitmap memory, the job table, go and done.

===  =====  ==============================================================  ==================
Bit  Field  Macro instance or meaning                                       Cell
===  =====  ==============================================================  ==================
0    fail   ``u_stage0/gen_lane_pair[0].u_lane_pair.u_sum_memory.u_macro``  fakeregfile_128x64
1    fail   ``u_stage0/gen_lane_pair[1].u_lane_pair.u_sum_memory.u_macro``  fakeregfile_128x64
2    fail   ``u_stage0/gen_lane_pair[2].u_lane_pair.u_sum_memory.u_macro``  fakeregfile_128x64
3    fail   ``u_stage0/gen_lane_pair[3].u_lane_pair.u_sum_memory.u_macro``  fakeregfile_128x64
4    fail   ``u_stage1/gen_lane_pair[0].u_lane_pair.u_sum_memory.u_macro``  fakeregfile_128x64
5    fail   ``u_stage1/gen_lane_pair[1].u_lane_pair.u_sum_memory.u_macro``  fakeregfile_128x64
6    fail   ``u_stage1/gen_lane_pair[2].u_lane_pair.u_sum_memory.u_macro``  fakeregfile_128x64
7    fail   ``u_stage1/gen_lane_pair[3].u_lane_pair.u_sum_memory.u_macro``  fakeregfile_128x64
8    fail   ``u_stage2/gen_lane_pair[0].u_lane_pair.u_sum_memory.u_macro``  fakeregfile_128x64
9    fail   ``u_stage2/gen_lane_pair[1].u_lane_pair.u_sum_memory.u_macro``  fakeregfile_128x64
10   fail   ``u_stage2/gen_lane_pair[2].u_lane_pair.u_sum_memory.u_macro``  fakeregfile_128x64
11   fail   ``u_stage2/gen_lane_pair[3].u_lane_pair.u_sum_memory.u_macro``  fakeregfile_128x64
12   fail   ``u_stage3/gen_lane_pair[0].u_lane_pair.u_sum_memory.u_macro``  fakeregfile_128x64
13   fail   ``u_stage3/gen_lane_pair[1].u_lane_pair.u_sum_memory.u_macro``  fakeregfile_128x64
14   fail   ``u_stage3/gen_lane_pair[2].u_lane_pair.u_sum_memory.u_macro``  fakeregfile_128x64
15   fail   ``u_stage3/gen_lane_pair[3].u_lane_pair.u_sum_memory.u_macro``  fakeregfile_128x64
16   fail   ``u_bitmap_memory.u_macro``                                     fakeregfile_64x64
17   fail   ``u_job_memory.u_macro``                                        fakeram7_64x28
18   go     1 when done is 1 and no fail bit is set
19   done   1 once the run has ended
===  =====  ==============================================================  ==================

A RUNBIST sequence is: load RUNBIST, go to Run-Test/Idle and stay there for at least 500
tck cycles, then go through Capture-DR to Shift-DR and shift out 20 bits.

Test mode and scan
------------------

SCAN_MODE drives the test mode flag. In test mode:

* each memory wrapper holds its macro's read and write enables low, so the contents are
  kept through shift and capture, and drives its read data from an observation register
  that captures, every clk_core cycle, an XOR fold of the address, data, mask and enable
  signals at the macro's inputs. The logic around each memory is then both controlled and
  observed by scan.
* the reset synchronisers are bypassed, so rst_core_n and rst_fabric_n act directly.

``scan_en`` selects shift in every scan flop and enables every clock gate. The block has 32
scan chains through every clk_core and clk_fabric flop. Chain ``i`` runs from
``scan_in[i]`` through a segment of the top, then segment ``i`` of stages 0 to 3, to
``scan_out[i]``, with a lockup latch at each stage's exit and wherever the chain passes
between clk_core and clk_fabric flops. The TAP's flops are not on the chains, because they
hold SCAN_MODE during shift. Chains invert, since the scan flops have only an inverted
output. The chain map is delivered as a hand-off view.

In shift, clk_core and clk_fabric are pulsed together at up to 100 MHz. In capture, only
one of clk_core and clk_fabric may pulse in any one capture cycle. The two arrive through
separate tester channels with more skew than a fabric-to-core crossing can tolerate, and
pulsing one at a time removes the race.

Simulation models of the memories
---------------------------------

The kit ships no usable simulation model of its register files and of the 64x28 RAM, so
the project provides its own (``sim/``), with the macros' names and pins. Contents start
unknown. A test can plant a stuck bit in one macro with plusargs:
``+stuck_instance=TEXT +stuck_bit=N +stuck_value=V`` makes bit ``N`` of every word read
from the macro whose hierarchical name contains ``TEXT`` read as ``V``. The macro
instances are named so that these texts select exactly one of them:

=================================  ===========================
TEXT                               Macro
=================================  ===========================
``u_stage<k>.gen_lane_pair[<m>]``  Stage k sum memory m
``u_bitmap_memory``                Bitmap memory
``u_job_memory``                   Job table
=================================  ===========================

Two more plusargs plant a fault in one word. ``+memory_stuck=SCOPE:WORD:BIT:VALUE`` makes
bit ``BIT`` of word ``WORD`` read and store as ``VALUE``, and
``+memory_short=SCOPE:WORD:BIT_A:BIT_B`` gives the two bits of that word the AND of their
written values. ``SCOPE`` selects the macro as ``TEXT`` does above, and a value outside
the memory stops the simulation.
