Register polarity
=================

ASAP7's flops give only QN, so synthesis puts an inverter after a flop wherever the logic
needs the register upright. Release 1.0 carries 22,933 of them in the block (design
specification, Cell budget). A register can instead be stored inverted: its D takes the
complement of the next value, and QN then gives the register upright. Along a pipeline
every other register is so stored, and QN feeds the next D with no inverter between them.

We tried this in synthesis, with the layout flow unchanged, and judged it on the
synthesised netlist of each level before any layout. In the first trial the inverted
flops kept their registers' names, and sign-off's comparison with the RTL paired them
by name and refused them. Renamed, so that the comparison pairs them by function, they
pass (section "Inverted registers under names of their own"), and the pass is on at
the stage. The top keeps release 1.0's polarity for its timing (section "Layout").

How it works
------------

``flow/register_polarity.cc`` is a Yosys pass that runs before the flops are mapped. It
chooses each register's polarity so as to leave the fewest inverters on QN, exactly over
the links between flops, and leaves a register upright on a tie. A register stored
inverted gets an inverter on each side, which the logic mapping then absorbs. The pass
writes ``inverted_registers.txt`` beside the netlist. These registers keep their
polarity, since other files read them at the flop's output.

=========================================  ==================================================
Registers kept upright                     Reason
=========================================  ==================================================
``test_mode``, ``mbist_enable``            The constraints hold their outputs by case analysis
Every flop on tck                          The TAP, the TDO path and the RUNBIST simulation
The MBIST controller                       The RUNBIST simulation reads its state
Every synchroniser                         Scan stitching and the crossing check find the pairs
The stage's reset register                 The reset simulation follows it
Flops before a clock gate's enable         They decide which clock edges pass
=========================================  ==================================================

We also tried storing inverted every register whose D comes from logic. At the stage that
gave 16,162 cells, and preferring the upright value into logic gave 15,891, against
15,435 for the exact choice.

Results
-------

The counts come from each level's ``1_synth.v`` and its floorplan database, with the
classification of ``scripts/count_cells.tcl``. The area is Yosys's chip area, memories
included.

==============  ========  =======  ======  ==============  ============  ========  ========
Level           Polarity  Cells    Flops   Q inverters     Other Q       Area      Stored
                                           into flops      inverters     (um2)     inverted
==============  ========  =======  ======  ==============  ============  ========  ========
duckweed_stage  1.0       18,467   4,791   2,005           2,050         3,640.5   0
duckweed_stage  pass      15,435   4,791   0               1,801         3,488.5   1,669
duckweed        1.0       23,687   9,352   3,329           3,384         4,075.3   0
duckweed        pass      19,137   9,352   5               2,180         3,843.3   3,463
==============  ========  =======  ======  ==============  ============  ========  ========

Over four stages and the top the synthesised block would fall from 97,555 cells to
80,877, and the cell area by 6.0% at the stage and 6.2% at the top. Most of the other Q
inverters that remain sit on paths from a port through one register to a port, such as
the stage's bus and the top's ``out_data``, which need one inverter on either side.

Sign-off's ``rtl`` and ``equiv``, run with ``--only rtl,equiv`` on each floorplan database
(linked as ``final.odb`` into a build folder of its own, with ``1_synth.v`` beside it):

==============  ========  ======================  ======================
Level           Polarity  equiv                   rtl
==============  ========  ======================  ======================
duckweed_stage  1.0       pass, 6 of 6, 19 s      pass, 6 of 6, 23 s
duckweed_stage  pass      pass, 6 of 6, 21 s      fail, 4 of 6, 32 s
duckweed        1.0       pass, 6 of 6, 24 s      pass, 6 of 6, 80 s
duckweed        pass      pass, 6 of 6, 24 s      fail, 3 of 6, 70 s
==============  ========  ======================  ======================

``equiv`` passes because both netlists that it compares carry the same polarity. ``rtl``
pairs registers with the RTL by name and compares their next states, and at the stage it
printed::

   fail outputs: 260 of 1638 outputs differ from the RTL: vec_out_valid, vec_out_data[768], ...
   fail registers: 2838 of 4798 registers' next states differ from the RTL: ...
   note: 19 registers of the RTL have no partner: ...compare_background[1], ...
   note: 4 registers of the final netlist have no partner: gen_lane_pair[0].u_lane_pair.mbist_fail, ...

and at the top::

   fail outputs: 38 of 1671 outputs differ from the RTL: ahb_hreadyout, ahb_hresp, out_valid, ...
   fail registers: 4791 of 9276 registers' next states differ from the RTL: ...
   fail macros: 1141 of 6937 macro inputs differ from the RTL: u_stage0/vec_in_data[0], ...

The differing registers are the inverted ones (1,665 of 1,669 at the stage, 3,457 of
3,463 at the top, the rest unpaired), and the upright registers whose D reads one of
them. With release 1.0's polarity the lists of unproved points are empty.

First trial
-----------

The check was right to refuse a flop that carries a register's name and holds its
complement. As a check of the pass itself, not in place of sign-off, we simulated the
stage's two netlists side by side with Icarus on the same random traffic, MBIST runs and
resets. Over two seeds none of about 4.7 million compared output bits differed, and a
netlist with one AND gate made an OR gave 990 differences.

Inverted registers under names of their own
-------------------------------------------

Sign-off pairs renamed, merged and cloned registers with the RTL by function, and only a
flop with a register's own name is held to that register. So the pass now renames each
flop that it stores inverted, with ``_inverted`` before the name's first ``$``
(``copy[0]_inverted$_DFF_P_``), and writes the new names to ``inverted_registers.txt``.
It also keeps upright the sources of the clock-domain crossings that the sign-off
configuration names, since the crossing check finds them by name. Renaming the
first trial's 1,669 inverted flops of the stage in a copy of its floorplan database
made ``rtl`` pass, and so did the pass's own netlists:

==============  =========================================  ======================  ======================
Level           Database given as ``final.odb``            equiv                   rtl
==============  =========================================  ======================  ======================
duckweed_stage  First trial's floorplan, flops renamed     not run                 pass, 6 of 6, 32 s
duckweed_stage  First trial after stitching, renamed       not run                 pass, 6 of 6, 33 s
duckweed_stage  The same, SI pins of 2,000 pairs swapped   not run                 pass, 33 to 37 s
                (two seeds)
duckweed_stage  Renaming pass, floorplan                   pass, 6 of 6, 22 s      pass, 6 of 6, 33 s
duckweed        Renaming pass, floorplan                   pass, 6 of 6, 24 s      pass, 6 of 6, 41 s
==============  =========================================  ======================  ======================

The runs with swapped scan inputs repeat, for the paired-by-function flops, the test that
showed the delay line's pairing to follow the chain order (run record "Both levels: area
and power recovery", section Comparison with the RTL at the top). The renaming pass
stores as many registers inverted as the first trial did (1,669 at the stage and 3,463
at the top), and synthesis gives 15,435 cells at the stage and 19,113 at the top, against
18,467 and 23,682 with release 1.0's polarity. None of the crossing sources had been
inverted before.

Every other file that reads a register works on the netlist's own flops: the chain map,
the shift, capture, RUNBIST and TAP simulations, the reset simulation and the
observation run. The registers that they read at a flop's output by name (test_mode,
mbist_enable, the TAP, the MBIST controller, the synchronisers) stay upright. The chain
map notes that a flop named ``*_inverted$*`` holds its register's complement.

Layout
------

Both levels were laid out with the pass on, in a clean ``make signoff`` of commit
2fdbdeb (run record "Both levels: area and power recovery", section Second trial). The
stage closed, and its sign-off passed every check with 3,372.9 um2 of cells, 3.9% below
release 1.0. The top routed at -35.1 ps of setup before its ECO and finished at
-35.5 ps, on paths from ``bitmap_write_data`` through the bitmap check's 30 levels of
logic to its flags. The same flow with the top's polarity left as in release 1.0, against
the same stage, routed the top at +9.0 ps. So ``REGISTER_POLARITY`` is 1 at the stage and
0 at the top (``flow/flow.mk``).

To repeat the runs: ``make -f flow/flow.mk LEVEL=duckweed_stage BUILD_ROOT=build/polarity
floorplan`` (then ``LEVEL=duckweed``), and the sign-off run above with ``-D build=`` set to
a folder holding the floorplan database as ``final.odb``. Each level sets ``REGISTER_POLARITY`` in ``flow/flow.mk``, and
``REGISTER_POLARITY=0`` on the command line gives release 1.0's polarity at both.
