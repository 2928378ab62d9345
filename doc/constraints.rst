Duckweed-INA timing constraints
===============================

Duckweed-INA is timed at two levels, the top ``duckweed`` and the hardened partition
``duckweed_stage``, each in every mode of the Duckweed-INA design specification (section
Modes). Each mode has its own SDC, which sets the mode's case analysis and sources two
files that the modes of its level share. The files are in ps and fF, the units of the ASAP7
Liberty.

============================  ==============================================================
File                          Contents
============================  ==============================================================
sdc/LEVEL.MODE.sdc            The mode's name and case analysis
sdc/LEVEL.common.tcl          Clocks, uncertainty, port drivers and loads, derates
sdc/LEVEL.ports.tcl           Port budgets by clock and interface, asynchronous inputs and
                              clock crossings
============================  ==============================================================

Clocks and ports
----------------

Periods and uncertainties are the specification's limits. On-chip variation is a 5% derate,
early and late, on every cell and net, and 10% on the three memory types, which have a
typical view only. Every port is driven by BUFx2_ASAP7_75t_R and loaded with 5 fF.

Port budgets count from the mean clock arrival at the registers. The delays are written
with ``at_mean_arrival`` from the sign-off kit's ``sdc.tcl``, which gives the bare clock
before the clock tree exists and a reference register at the mean arrival once it does. A
flow must therefore read the SDC again after clock tree synthesis, with
``clock_tree_built`` set. The top's budgets are the specification's and are used as they
stand. TDO changes on the falling edge of tck and the next device samples it on the rising
edge, so its 9 ns outside leave about 1 ns inside the top.

Test controls at the top
~~~~~~~~~~~~~~~~~~~~~~~~

At the stage, scan_en, test_mode and mbist_enable are ports and are held directly. At the
top, test mode and the MBIST enable are register outputs, and sign-off reads the layout
flat, so the SDC holds the register's own output pin. The procedure ``hold_register``
finds the flop by its name, which synthesis takes from the register, and sets the
inverted value on its QN pin, because the ASAP7 flops have no Q. A pattern that finds no
register stops the SDC read, so a change of names cannot pass silently.

============  ======================================  =====================  ============================
Control       Register                                Pattern                First synthesis
============  ======================================  =====================  ============================
Test mode     ``test_mode`` in the TAP                ``*test_mode$*``       ``test_mode$_DFF_PN0_``
MBIST enable  ``mbist_enable`` in the MBIST           ``*mbist_enable$*``    ``mbist_enable$_SDFFE_PN0P_``
              controller
============  ======================================  =====================  ============================

scan_en is a port at both levels. It is held by case analysis in every mode but capture.
In capture it is left free and takes the scan pins' 4 ns budget, so that its paths to
every scan flop's SE pin and to every clock gate's test enable are timed at the scan
clocks, and capture then times the shift paths as well.

Resets in test modes
~~~~~~~~~~~~~~~~~~~~

In test mode the reset synchronisers are bypassed, so rst_core_n and rst_fabric_n reach
the flops directly and the tester drives them like any other input. In capture they
therefore take the tester's 4 ns against their own clocks. The specification's limits give
no budget for them, so the top's sign-off configuration must give it for the capture mode.
The Duckweed-INA integration notes (section Test patterns) keep both resets high in shift
and trst_n high until the patterns end, so those modes hold them by case analysis. In the
tap mode, where test mode is free, the same bypass is timed against the functional
budgets, which are tighter.

Stage port budgets
------------------

Every port of the stage that carries data is registered inside it, and the register at the
other end, in the next stage or in the top, stands across a channel of at most 12 um. A
path across the stage's edge is therefore register to register, and we split its cycle
between the launching block, the channel and the capturing block. Both blocks count from
the mean clock arrival at their own registers, so insertion delay cancels. The channel's
share holds its wire, which is a few ps at 12 um, and the difference between the two
blocks' mean arrivals, which the top's clock tree has to keep small.

The launch side is bounded by the top. Stage 3's bus register drives pt_out_data across the
output region, and the pass-through budget at the east edge leaves the top 443 ps from that
register to the pin. We give the stage's launch side 400 ps, which leaves the output region
43 ps for its wire and the port buffer. The capture side takes what remains. A flop, a
buffer and a 5 fF pin take about 80 ps at SS and 40 ps at FF in the kit's Liberty, so both
sides have ample margin.

For hold, the launch side guarantees a minimum delay, which the capturing stage takes as its
minimum input delay. This keeps hold buffers off the 1,634 west inputs. The stage's minimum
output delay is the hold uncertainty less that minimum, so that the launching stage meets
the minimum after its own uncertainty.

Every scan_in and scan_out is driven by a lockup latch that is open while the clock is low,
so the chain's path from one block to the next starts at the falling edge and has half a
cycle. Scan ports have a split of their own, with scan_in's delay counted from the falling
edge.

=================================================  ===========  ===========
Budget (ps)                                        Data ports   Scan ports
=================================================  ===========  ===========
Time from launch to capture                        941.2        470.6
Less the setup uncertainty of 28                   913.2        442.6
Launch side                                        400          200
Channel                                            60           60
Capture side                                       453.2        182.6
Input delay, maximum (launch side and channel)     460          260
Output delay, maximum (channel and capture side)   513          242
Launch side minimum, and input delay minimum       20           20
Output delay, minimum                              -12          -12
=================================================  ===========  ===========

Data ports are vec_*, bus_*, rst_n, stage_index and the MBIST broadcast inputs, and
mbist_fail among the outputs. The same delays hold in shift and capture, where the paths are
the same and the cycle is 10 ns. test_mode is held by case analysis in every mode of the
stage, and scan_en in every mode but capture. In capture scan_en is left free, so that its
paths to the scan flops and the clock gates are timed, and it takes the top's 4 ns with
1 ns more for the top's own distribution, from 0 to 5 ns. Flat timing checks the whole
path from the top's pin. The stage's sign-off configuration needs these budgets as
``[[timing.port]]`` entries, with input_ns and output_ns as minimum and maximum in ns.

Exceptions
----------

There are no clock groups, no multicycle paths and no false path inside one clock. Each
crossing and each asynchronous input is bounded by ``set_max_delay -ignore_clock_latency``,
with ``set_false_path -hold``. The bounds come in two sizes, and the specification's
max_delay_ns of 10.0 ns is the ceiling on both.

Synchronised crossings and resets take 941 ps, one clk_core period and the shortest in the
design. The handshake request and acknowledge, core-ready, and the MBIST request and done
are levels that pass a two-flop synchroniser. With the source-to-first-stage path inside
one clk_core period, the qualified payload that travels beside a level (the request
fields and the response) settles at its destination at least one destination cycle
before the synchronised level lets it be taken. The resets assert asynchronously and are
released through their own synchronisers. The same bound keeps their assertion inside one
cycle everywhere in the domain.

The static TAP signals take 10,000 ps, one scan clock period. test_mode changes at
Update-IR and is first used at the first scan clock of the test, at least one scan period
later. The MBIST status word is stable while done is high, and the tester reads it only
after done has passed its synchroniser (interface specification, Clock-domain crossings).
Neither signal is sampled while it changes, so a longer path costs nothing but must
still settle within the period. The bound names the registers (``test_mode`` in the TAP,
``mbist_status[0]`` to ``mbist_status[18]`` in the MBIST controller) and overrides the
941 ps bound between tck and clk_core for them alone. In func and mbist, case analysis
holds test_mode, so only the tap mode times it.

=============================  =====================  ===============  =============================================
From                           To                     Modes            Reason
=============================  =====================  ===============  =============================================
rst_core_n, rst_fabric_n,      any                    func, mbist,     Asynchronous resets into two-flop
trst_n                                                tap              synchronisers, or into the TAP's flops
scan_in                        any                    func, mbist,     The tester leaves the scan pins idle outside
                                                      tap              shift and capture
any                            scan_out               func, mbist,     As above
                                                      tap
clk_core                       clk_fabric             func, mbist,     Handshake acknowledge and core_ready, through
                                                      tap              synchronisers
clk_fabric                     clk_core               func, mbist,     Handshake request with its held payload
                                                      tap
tck                            clk_core               all              RUNBIST request, through a synchroniser
clk_core                       tck                    all              MBIST done, through a synchroniser
test_mode register (tck)       clk_core               all              Static, 10 ns, as above
mbist_status registers         tck                    all              Static, 10 ns, as above
(clk_core)
=============================  =====================  ===============  =============================================

The asynchronous and idle pins also have a zero port delay. It gives the timer a launch or
capture clock, without which OpenSTA's ``check_setup`` reports their first flops as
unconstrained, and the bound replaces it. In shift and capture, clk_core and clk_fabric
share one waveform and are timed together for setup. Their trees differ by some 550 ps
at SS, so a hold check between them would ask for half a nanosecond of delay on every
functional path between the domains. Neither mode needs it: in capture only one of the two
clocks pulses in a cycle, and in shift the chains pass between them only through lockup
latches, which hold the bit for half a cycle. Hold between registers of the two clocks is
therefore not checked in shift and capture. The scan inputs keep their hold check, since
chain 0 begins on clk_fabric flops behind a port that is timed against clk_core. An earlier bound from tck to clk_fabric, for test mode into
the fabric reset's bypass, matched no path of the routed top in any mode and was removed.

Timer limits
------------

In shift, scan_en holds every clock gate's test enable high. OpenSTA then passes no rising
edge through the kit's ICG, because the condition on its falling arc disables the default
arc, and every gated flop looks unclocked. Sign-off times these flops from a mended copy of
the Liberty, and any of our own timing of the shift mode must read such a copy as well.

Validation
----------

Each SDC was read in OpenROAD at SS and FF on the flow's placed netlist of its level, with
the stage's timing views at the top, followed by ``check_setup -verbose`` and
``report_checks``. Parasitics were not read. At each level, ``signoff --early`` passed its
checks exceptions and constrained.

========  ===============================================================================
Level     Result
========  ===============================================================================
Stage     No warning while reading. ``check_setup`` clean in all four modes. sdc passes
          in ``signoff --early`` once the stage's configuration holds the budgets above
Top       No warning while reading. ``check_setup`` clean in func, mbist and tap. In
          shift and capture the 32 scan_out ports show as unconstrained until the stages'
          chains are stitched, because the stage's view drives them constant. In the
          functional modes sign-off reports the same ports for want of a budget until
          then
========  ===============================================================================
