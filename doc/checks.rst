Project checks
==============

The sign-off command judges most of the design, but it leaves out a few points that we
check with scripts of our own: the reset behaviour of the netlists in a four-state
simulation, the timing of the top with the stages flattened in, the slew along the clock
trees, the share of SLVT cells, and the layout rules that its DRC reads in windows only
or not at all. Earlier scripts check the floorplan and the scan
chains, and a simulation of the whole final netlist checks scan, MBIST and the TAP. Each
script runs from the repository's root, prints one figure or a short table, ends with
``pass`` or with ``FAIL`` lines, and exits with status 1 when it fails or cannot run: a
missing tool or file, a line it cannot read, or a time-out.

=================================  =========================================  ==================================
Script                             What it checks                             Figure
=================================  =========================================  ==================================
``scripts/reset_sim.py``           No control output is unknown after resets  Control outputs checked, and the
                                   of minimum length                          samples of each that are unknown
``scripts/flat_timing.tcl``        Setup and hold of the top with the four    WNS and TNS, setup and hold, per
                                   stages' own netlists linked in             mode and corner
``scripts/clock_slew.tcl``         Slew at every clock tree pin against the   Worst slew by kind of pin, pins
                                   SDC's and the Liberty's limit              over their limit, the limit used
``scripts/count_cells.tcl``        Routed cells within 3% of the planned      Cells of each level by kind, the
                                   size, no cell without a load, SLVT cells   total against the plan, SLVT share
                                   at most 35%
``scripts/check_floorplan.tcl``    Outline, memories, stage row and pins      Misses of the floorplan rules
                                   against the floorplan rules
``scripts/layout_rules.py``        Over the whole die, each cut inside its    Markers by rule, the smallest
                                   metals, and spacing at short edges on M1   gap and the first places
                                   to M3, M8 and M9
``scripts/check_scan.tcl``         Chains traced from the database: count,    Chains, flops, longest chain and
                                   balance, coverage, lockup latches,         its excess over the mean, lockup
                                   scan enable                                latches
``scripts/scan_wirelength.tcl``    Wire spent on scan stitching               Share of the level's wirelength,
                                                                              limit 5%
``scripts/hold_cells.tcl``         Hold cells by the endpoint they serve and  Hold cells by kind of endpoint,
                                   the mode and corner that ask for them      mode and corner
``tests/scan/shift.py``            Every chain of a netlist shifts a pattern  Chains that deliver the pattern at
                                   at the length and inversion of its map     their length and inversion
``tests/gate/gatesim.py``          Scan, RUNBIST and the TAP on one netlist   Measured chain lengths, flops
                                   of the top and the four stages             clocked and changed by each
                                                                              capture, RUNBIST status per run
``scripts/bump_sources.tcl``       Writes the IR-drop feed points under each  Bumps and feed points; make signoff
                                   bump of the 50 um grid from the top's M9   fails where the committed file
                                   straps                                     differs from a fresh one
``scripts/tap_table.py``           TAP table and RUNBIST bit order read from  Instructions and RUNBIST bits;
                                   the RTL, against the final netlists and    misses of the netlists or the
                                   the interface specification                specification
``scripts/handoff.py``             Hand-off folder of make handoff: every     Files written; missing views or a
                                   view present, the top's GDS with four      GDS miss
                                   stages and fill, a manifest
=================================  =========================================  ==================================

Running them
------------

The first four run on the final views of both levels, ``final.v``, ``final.spef`` and
``final.odb`` under ``build/duckweed/`` and ``build/duckweed_stage/``. Until those exist
we run them on the placed views, ``6_dpl.v`` and ``6_dpl.odb``, without SPEF, and the
timing scripts then say so in their output. The Tcl scripts take their inputs from
environment variables, so the same commands serve both.

=================  =====================================================================
Variable           Meaning
=================  =====================================================================
``TOP_NETLIST``    Netlist of ``duckweed``; the four stage instances stay unresolved in it
``STAGE_NETLIST``  Netlist of ``duckweed_stage``, linked into ``u_stage0`` to ``u_stage3``
``TOP_SPEF``       Parasitics of the top's own nets
``STAGE_SPEF``     Parasitics of the stage, read once for each of the four instances
``MODE``           func, shift, capture, mbist or tap
``CORNER``         SS or FF; each session holds one corner alone
``SDC_FILE``       Default ``sdc/duckweed.MODE.sdc``
``CLOCKS``         ``propagated`` (the default with SPEF) or ``ideal`` (without)
``LEVEL``          ``duckweed`` (default), or ``duckweed_stage`` for the stage alone
``WORK_DIR``       Folder for reports and the shift mode's Liberty copy
=================  =====================================================================

A session of the top, for example::

    env TOP_NETLIST=build/duckweed/final.v STAGE_NETLIST=build/duckweed_stage/final.v \
      TOP_SPEF=build/duckweed/final.spef STAGE_SPEF=build/duckweed_stage/final.spef \
      MODE=func CORNER=SS WORK_DIR=build/checks2/flat_timing \
      sta -no_init -no_splash -exit -threads 4 scripts/flat_timing.tcl

``make signoff`` runs the reset simulation of both levels, then ``flat_timing.tcl`` and
``clock_slew.tcl`` for the five modes at SS and FF, then ``count_cells.tcl``, and fails if
any of them fails.

Reset simulation
----------------

``scripts/reset_sim.py --level LEVEL --netlist NETLIST [--stage-netlist NETLIST] --work
DIR`` builds a bench of ``tests/reset/`` with Icarus Verilog, on the netlist, the ASAP7
cell models where the platform keeps them and the memory models in ``sim/``. The platform
models only the RVT cells, so the script writes renamed copies of them for the LVT and
SLVT cells into the work folder. A cell without a model stops the run.

Each bench asserts the resets at power-up and releases each after its minimum length in
the Duckweed-INA interface specification (section Resets): 8 clk_core cycles for
rst_core_n, 4 clk_fabric cycles for rst_fabric_n and one tck cycle for trst_n. The
stage's rst_n follows the top's synchronised core reset, so it is held for 8 cycles too.
Other inputs are idle and known, except the pass-through bus valid, which is left unknown
until the core reset ends, since that bus has no reset. From each release the bench
samples every control output at the falling edge of its clock (TDO at the rising edge of
tck) and counts the samples that are not 0 or 1. The top's window is 150 clk_core cycles,
past the initialisation, and the stage's is 40.

=========  ================================================================================
Level      Control outputs
=========  ================================================================================
Top        fresh_ready, recirc_ready, out_valid, ahb_hreadyout, ahb_hresp, tdo, and
           pt_out_valid from five cycles after pt_in_valid is known
Stage      vec_out_valid, mbist_fail[3:0], and bus_out_valid from one cycle after
           bus_in_valid is known
=========  ================================================================================

``scan_out`` is left out, since the chains serve test only. The cells have no delays, so
on a netlist with a clock tree a flop behind a deeper branch can see its data change in
the same time step. That can move a value by a cycle, but it cannot make a known value
unknown, which is all that the bench judges.

Flat timing
-----------

``scripts/flat_timing.tcl`` runs in OpenSTA, one mode and one corner a session. It reads
the corner's Liberty of the cells and memories, the top's netlist and the stage's, and
links the top. It stops if the top does not hold exactly ``u_stage0`` to ``u_stage3``, if
a stage instance is empty, or if a cell other than a tap or filler has no timing view.
The top's SPEF is read as it is and the stage's once under each instance with ``-path``,
and every net that has a load must then carry parasitics. Any warning while the Liberty,
the SPEF or the SDC is read fails the session, and so does any finding of
``check_setup``, since an unconstrained endpoint would hide its paths from the slack.

The parasitics are read before the SDC, because the SDC measures the mean clock arrival
for its port budgets, and only once: a second read under ``-path`` adds to the first
instead of replacing it. On the placed views with parasitics estimated from placement,
reading them after the SDC gave the same slacks.

The session reads the top's own SDC, with one difference. The port budgets are the top's
contract at its ports, and every register at a port is the top's, so the top's sign-off
counts them from the mean clock arrival of the top's own registers. Flattened, the
stages' 19,308 registers would join that mean, and on the fourth pass they moved the
reference by 35 ps at SS, which reads as a miss at the ports that the top does not have.
The script therefore names the stage instances to the SDC (``::flat_partitions``), whose
``port_reference`` then leaves their registers out of the mean. In any other session the
stages are timing views with no registers, and ``port_reference`` is the sign-off
command's ``at_mean_arrival``.

With propagated clocks, the script also prints the mean clk_core arrival of the top's own
registers and of each stage's, and each stage's difference from the top. The plan has the
top's tree deliver each stage's clock early by the stage's own insertion delay, so the
differences show how well the tree met that plan.

In shift, the case analysis holds each clock gate's test enable high, and OpenSTA then
takes the ICG's conditional falling arc alone, so no rising edge passes the gate. The
script therefore reads a copy of the sequential Liberty without the ICG cells'
conditional arcs in that mode, as the Duckweed-INA timing constraints (section Timer
limits) require. Without it, 42,904 endpoints of the placed top are unconstrained in
shift; with it, none.

The script prints setup and hold WNS and TNS, writes the five worst paths of each and the
``check_setup`` report to ``WORK_DIR``, and fails on a negative slack.

Clock tree slew
---------------

``scripts/clock_slew.tcl`` loads a session as ``flat_timing.tcl`` does, propagates every
clock and reads the slew at every pin of the clock networks: buffer and inverter pins,
clock gates, muxes and other cells on the tree, register clock pins and the memories'
clock pins. Each pin is held to the tightest of the SDC's ``set_max_transition`` on the
design, the SDC's ``set_max_transition -clock_path`` of the clocks that reach it, and the
Liberty's ``max_transition`` of the pin, or ``default_max_transition`` of its library for
an output. The script prints which of these limits it used and at how many pins.

We read the limits ourselves because the installed OpenSTA applies the ``-data_path``
limit at a propagated clock pin and skips ideal ones, so its ``report_check_types`` never
checks a ``-clock_path`` limit. The SDC limits are read back through ``write_sdc``, and
any ``set_max_transition`` line that the script does not understand stops it.

None of our SDCs sets ``set_max_transition``, so today every limit comes from the ASAP7
Liberty: 320 ps on cell inputs and as the libraries' default on outputs. The memories'
Liberty sets no limit on their clock pins, and the script lists those pins as having
none.

Cell count and SLVT share
-------------------------

``scripts/count_cells.tcl`` counts the cells of each level's database by kind, leaving
out memories and blocks and listing taps and fill apart, and multiplies the stage by its
four copies. The kinds and the planned size are those of the design specification
(section Cell budget), which the script holds as a table. It fails when the total is
more than 3% above the planned size (``PLANNED_CELLS`` overrides it), when any cell
drives nothing, or when the design's SLVT share is above 35%. It also prints the tie
cells that duplicate another tie on the same instance's pins. The final run points
``STAGE_DATABASE`` and ``TOP_DATABASE`` at the levels' ``final.odb``, from which the
final netlists are written.

We saw it fail on two bad inputs made from the fourth pass's databases: with
``PLANNED_CELLS=125000`` it read +8.9%, and with 1,200 unloaded buffers added to a copy
of the stage it read 140,897 cells (+3.6%) and 1,200 cells that drive nothing.

Floorplan and scan
------------------

``scripts/check_floorplan.tcl`` (``DATABASE``, and ``FLOORPLAN_DATABASE`` for the stage's
utilisation) checks the rules of the Physical flow (sections Stage floorplan and Top
floorplan): at the stage, 52% utilisation at the floorplan, a core 1.5 times as tall as
wide, the memories' row and pairs, and the west and east pins in the same order on M4 and
M6; at the top, the stages in one row in index order with channels of at most 12 um, each
pin on its edge, and routing up to M7.

``scripts/check_scan.tcl`` (``SCAN_DB``, and at the top ``SCAN_BLOCK_MAPS``) traces the
32 chains and checks their count, their balance within 5% of the mean, that every
clk_core and clk_fabric flop is on a chain, the lockup latches at clock changes and stage
exits, and that every scan enable comes from ``scan_en``.
``scripts/scan_wirelength.tcl`` (``SCAN_DB``, and at the top ``SCAN_BLOCK_DBS``) gives
the stitching wire as a share of the level's wirelength, routed or estimated from
placement, and fails at 5%.

``scripts/hold_cells.tcl`` (``LEVEL``, ``DATABASE``, ``SPEF``, ``STAGE_VIEWS``,
``WORK_DIR``) follows each hold cell of a level to the endpoints it serves: a scan input,
a register's data pin, a stage's input at the top, a memory pin, an output port or other
logic. A cell that serves several kinds counts under the first. For each endpoint it
finds the sign-off mode and corner with the least hold slack, one session a mode and
corner, and counts the cells under that mode and corner. It is a measurement, not a pass
or fail of the design, and it fails only when it cannot run or when its cells do not add
up to the hold cells that ``scripts/count_cells.tcl`` counts.

``tests/scan/shift.py --netlist NETLIST --chain-map MAP --work DIR`` shifts a pattern
through every chain of a netlist in Verilator and checks that each chain delivers it at
the length and inversion of the chain map, which ``scripts/chain_map.tcl`` writes from the
database (``SCAN_DB``, ``SCAN_MAP``).

Whole-die layout rules
----------------------

The sign-off command's DRC runs the flow's KLayout deck on a sample of 10 um windows of a
large die, so a fault outside them goes unseen. The deck also leaves out the design rule
manual's spacing rules that depend on edge length. Its rules for a tip facing a side or
another tip on M1 to M3, and for a short edge on M8 and M9, drop every marker that
touches a long edge, and a gap between two shapes always does.
``scripts/layout_rules.py --gds GDS --top CELL --report FILE`` reads the whole die in
KLayout's hierarchical mode and checks two things.

Every cut of V1 to V8 must lie inside the metal below it and the metal above it (rule
AUX.1 of each via layer). Edges that face each other across a gap, measured by
projection, must stand at least the spacing that the manual gives for their lengths. A
tip is an edge of 36 nm or less on M1 to M3, and one under 80 nm on M8 and M9. Pin shapes
(datatype 251) count as metal, as the drawing (datatype 0) does. Side-to-side spacing
and corners are left to the deck, which checks them.

=====  =============================================  ===============
Rule   Edges, M1 to M3                                Spacing (nm)
=====  =============================================  ===============
S.2    A tip and an edge over 36 nm                   25
S.3    Two tips of 24 to 36 nm                        27
S.4    Two tips under 24 nm                           31
S.5    A tip of 24 to 36 nm and one under 24 nm       31
=====  =============================================  ===============

=====  =============================================  ===============
Rule   Edges, M8 and M9                               Spacing (nm)
=====  =============================================  ===============
S.2    A tip and an edge of 80 nm or more             43
S.3    Two tips                                       46
S.4    Any edge and one of 60 to 80 nm                60
S.5    Any edge and one of 80 to 120 nm               80
S.6    Any edge and one of 120 to 500 nm              120
S.7    Any edge and one of 500 to 1,000 nm            500
S.8    Any edge and one of 1,000 nm or more           1,000
=====  =============================================  ===============

The script fails on any marker, and its report gives the count, the smallest gap and the
first 20 places of each rule. ``make checks`` runs it on the final GDS of both levels.
``tests/layout/rules.py``, which CI runs, draws each fault 1 nm inside its rule and the
same shapes at the rule, and passes only if every fault is found and nothing at the rule
is. It failed on each of six altered copies of the script: with the tip-to-side spacing
of M1 to M3 lowered to 24 nm (3 of its 77 cases), with the pin datatype left out (1),
with the metal below or above a cut left out (8 each), with every spacing check
emptied (27), and with the exit status held at 0.

Whole-netlist simulation
------------------------

The sign-off command's gate-level bench simulates the stages as RTL, so we also simulate
one netlist made of the top's ``final.v`` with the stage's ``final.v`` linked into
``u_stage0`` to ``u_stage3``::

    python3 tests/gate/gatesim.py --netlist TOP --stage-netlist STAGE --chain-map MAP \
      --work DIR --run scan|runbist|tap

The script builds the netlist in Verilator with the bench ``tests/gate/gatesim_tb.sv``,
the cell models that ``tests/scan/shift.py`` derives from the slow corner's Liberty, its
clock gate model, and the memory models in ``sim/``. The cells have no delay. The script
lists every scan flop of the two netlists and writes a file into the work folder through
which the bench reads each flop's QN, D and CLK pins by instance name. The three runs
share one model, which is rebuilt only when a source changes. The chain map is read at run
time, so an edited map needs no rebuild.

Scan run
~~~~~~~~

The bench first loads SCAN_MODE through the TAP and leaves the TAP in Run-Test/Idle, and
we check that test_mode is high at the input of each of the four stages, at the start and
again at the end. It then shifts with scan_en high at the tester's 10 ns period, pulsing
clk_core and clk_fabric together, and samples every scan_out before each rising edge.
The patterns follow one another without a pause.

===============  ===========================================  =========================
Pattern          Bits at each scan_in                         Shifts
===============  ===========================================  =========================
Flush            0011 repeated                                Longest chain + 64
Walking one      Zeros, with a single 1 after more than the   Twice the longest + 96
                 longest chain's length of zeros
Walking zero     The walking one inverted                     Twice the longest + 96
Load for         A 32-bit LFSR per chain                      Longest chain
clk_core
Load for         The LFSR continued, shifted in while the     Longest chain
clk_fabric       clk_core capture is unloaded
Zeros            Zeros, while the clk_fabric capture is       Longest chain
                 unloaded
===============  ===========================================  =========================

While the chains only shift, every bit at scan_out must equal the bit that entered its
chain one map length earlier, inverted where the map says the chain inverts. The walking
one gives each chain's length, the number of shifts from its 1 at scan_in to the single
changed bit at scan_out, and this must equal the map's count of flops.

After each random load the bench reads every flop's output, and each must hold the bit
that the map's order and polarity put there. The bench then drops scan_en, reads every
flop's D pin, pulses one clock alone, reads every flop's clock pin while it is high, and
reads the outputs after the clock falls. We predict that a flop whose clock pin rose takes
its D and that every other flop keeps its loaded value. No flop of the other clock may see
its clock rise, since the interface specification (section Test mode and scan) allows one
capture clock per cycle. The outputs after the edge must equal the prediction, and so must
every bit of the next unload, through the map's order and polarity.

The prediction is an independent check of the capture and unload because it is read
inside the netlist, at the D pins by instance name, with no use of the scan path, while
the unloaded bits reach scan_out only through every scan multiplexer and lockup latch of
their chain. A scan multiplexer that still selects SI in capture, a flop on the wrong
capture clock, a wrong order or polarity in the map, or a fault in the unload path makes
the two differ. Whether the logic computes the right function is the equivalence check's
work, and whether a clock gate should be open is not judged here: a flop behind a closed
gate is predicted to hold its value.

RUNBIST run
~~~~~~~~~~~

clk_core runs at 1.0625 GHz and clk_fabric at 500 MHz. The bench holds the three resets
low for 40 ns, waits for fresh_ready after the initialisation, loads RUNBIST, stays in
Run-Test/Idle for the interface specification's 500 tck cycles at 50 MHz, and then shifts
52 bits out through Capture-DR and Shift-DR. The first 20 are the status, and the bits
shifted in must come back after 20 bits. fresh_ready must be low during the run. The
memory models take ``+memory_stuck=SCOPE:WORD:BIT:VALUE``, which makes one bit of one
word of the model whose instance name contains SCOPE read and store as VALUE, and a model
confirms a planted bit in the log. Each run must plant exactly the bits it asks for.

==============================  =======================================  ===============
Run                             Plusargs                                 Expected status
==============================  =======================================  ===============
No fault                        None                                     done, go
No fault, random start          ``+verilator+rand+reset+2``              done, go
                                ``+verilator+seed+7``
Stage 2 sum memory 1            ``u_stage2.gen_lane_pair[1]:77:45:1``    done, fail bit 9
Bitmap memory                   ``u_bitmap_memory:13:50:0``              done, fail bit 16
Job table                       ``u_job_memory:41:19:1``                 done, fail bit 17
==============================  =======================================  ===============

TAP run
~~~~~~~

The TAP run drives tck at 50 MHz and reads TDO before each rising edge. TDO must not
change at a rising edge, and it must be 0 in every cycle outside Shift-IR and Shift-DR.
Every instruction load must shift out the captured 0001. The expected IDCODE is the
interface specification's 0x1D1AA0B3, or the value of ``--idcode``.

=================================  =========================================================
Step                               Expected
=================================  =========================================================
Reset by trst_n and TMS, 64-bit    IDCODE in the first 32 bits, the bits shifted in after
data scan                          32 bits, test_mode low at every stage
8-bit instruction scan, ending     0001 captured, the bits shifted in back after 4 bits
on 1111
16-bit data scan in BYPASS, and    0 captured, the bits shifted in back after 1 bit
in the unused code 0110
IDCODE loaded, 64-bit data scan    As after reset
SCAN_MODE loaded                   test_mode high at every stage after Update-IR, after
                                   four idle cycles and after a data scan, whose register
                                   is BYPASS
BYPASS, SCAN_MODE again, trst_n    test_mode low, high, then low at every stage
=================================  =========================================================

Results
~~~~~~~

We ran the three runs as ``make checks`` does, with THREADS=3, on the reference build of
the fourth pass, and all three pass. Building the model took 184 s, with 1.7 GB of memory
at its peak, and the times below are those of the runs once the model was built.

=======  ============================================================================  ======
Run      Result                                                                        Time
=======  ============================================================================  ======
scan     All 32 chains deliver every pattern. Chains 0 to 18 measure 889 flops and     3 s
         invert, chains 19 to 31 measure 888 and do not, as in the map. 28,435 of
         the 28,493 scan flops are on chains, and the other 58 are the TAP's. The
         clk_core capture clocks 19,769 of the 28,353 clk_core flops and changes
         9,690. The others shift, so their clock gates were closed in capture. The
         clk_fabric capture clocks all 82 clk_fabric flops and changes 8. Both
         unloads match the prediction.
runbist  Without a fault, from zeros and from a random start, the status reads         18 s
         done and go. Each stuck bit gives no go with only its macro's fail bit
         set, 9, 16 or 17.
tap      IDCODE 0x1D1AA0B3 over 32 bits after reset and when loaded. BYPASS, the       1 s
         unused code and SCAN_MODE select one bit capturing 0. The instruction
         register captures 0001 over 4 bits. TDO changes only at falling edges and
         is 0 outside the shifts. test_mode follows SCAN_MODE at all four stages.
=======  ============================================================================  ======

How the checks were shown to fail
---------------------------------

Each new script was run on a bad input in a build folder, with these results.

===================  ==========================================================  ============================
Script               Bad input                                                   Result
===================  ==========================================================  ============================
reset_sim.py         Stage netlist with 1'bx on the D pin of the south-edge      mbist_fail[3:0] unknown,
                     reset register                                              exit 1
reset_sim.py         Top netlist with 1'bx on the D pin of the core reset        fresh_ready, recirc_ready
                     synchroniser's first flop                                   and out_valid unknown, exit 1
flat_timing.tcl      Copy of the func SDC with the clk_core period halved        Setup WNS -358.8 ps at SS,
                                                                                 exit 1
clock_slew.tcl       Stage's func SDC with ``set_max_transition -clock_path      397 pins over, exit 1
                     25`` on clk_core, on the stage's clock tree
flat_timing.tcl      Stage SPEF that does not match the stage netlist            Stops on the SPEF's
                                                                                 warnings, exit 1
bump_sources.tcl     The stage's grid, which has no M9                           "no M9 straps on VDD",
                                                                                 exit 1
make signoff         signoff/duckweed.bumps.toml with one feed point moved       "differs from the grid",
                     by 100 um                                                   status 1
gatesim.py scan      Top chain map with flops 400 and 401 of chain 5 swapped     2 flops hold another value
                                                                                 than the map places there,
                                                                                 exit 1
gatesim.py scan      Top chain map with flop 500 of chain 3 removed              Chain 3's walking one after
                                                                                 889 shifts, the map gives
                                                                                 888, and the flop is on no
                                                                                 chain, exit 1
gatesim.py scan      Stage netlist with the SI of flop mid_data[758] (chain 4)   Chain 4 delivers no walking
                     tied to 0 and the SE of flop mid_data[1106] (chain 12)      one. Chain 12 shifts, but 1
                     tied to 1                                                   flop differs from the
                                                                                 prediction after the
                                                                                 clk_core capture and 1
                                                                                 unloaded bit differs, exit 1
gatesim.py tap       ``--idcode 0x1D1AA0B2``                                     Reads 0x1D1AA0B3 against
                                                                                 0x1D1AA0B2, exit 1
gatesim.py runbist   ``--unexpected-stuck u_job_memory:5:3:1``, a stuck bit      Both runs without fault read
                     left unexpected in the runs without fault                   no go with fail bit 17,
                                                                                 exit 1
===================  ==========================================================  ============================
