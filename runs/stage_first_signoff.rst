Stage: first full sign-off run
==============================

This is the stage's first full pass from the main flow: ``make -f flow/flow.mk
LEVEL=duckweed_stage finish gds views timing`` at 4 threads from the placed stage of
commit f31a4a2 (routing scripts of commit 8ae11ce, which leave the stage as the record
"Stage: first route, fill, GDS and sign-off run" built it), then every check of the
sign-off command::

    signoff run signoff/duckweed_stage.toml -j 6 --record

The routed picture in ``runs/stage_routed.png`` is the same file, byte for byte, as the
one that the development copy gave, and sign-off's setup slack is the same to the
femtosecond, so the flow repeats at a fixed thread count.

Results
-------

The recorded run ends SIGNOFF FAIL with one failed and one open check. Everything else passes,
drc included.

=================================  ==================  ===============================
Figure                             Limit               Measured
=================================  ==================  ===============================
Setup, worst mode and corner       0 ps                +1.6 ps (func, SS)
Hold, worst mode and corner        0 ps                +2.0 ps (func, FF)
Clock skew, latency at SS          (none)              46.3 ps, 338 ps
Port register skew                 (none)              24.4 ps
Router violations, drc markers     0                   0, 0
Cells placed after routing         (none)              25,751 (3,131 hold buffers)
Wire length                        (none)              272,843 um
Power, workload                    (none)              61.2 mW, of which 35.6 mW macros
IR drop, VDD and VSS               0.4%                1.02%, 0.99% (open)
Coverage, lines and branches       90%                 100%, 100%
Mutants, all and control           85%, 70%            90%, 75%
Gate-level bench                   every run passes    22 of 24 runs (failed)
=================================  ==================  ===============================

Power and IR drop rest on the memories' estimated 3.0 mW each, since the register files
have no characterised power, so both are estimates.

What failed
-----------

The first full run of the morning failed coverage (70.4% of branches) and mutants (11 of
30) because the stage's bench ran only ``+test=workload``. The stage now runs all twelve
tests of the top's bench, and both checks pass.

IR drop is 7.1 mV at the sum memories' supply pins and 5 to 6 mV at the north corners,
against 2.8 mV. The rest of the logic sits at 2 to 3 mV, so the grid as a whole is short,
not one spot. The M1 and M2 rails are fed by M5 straps every 5.4 um, which leaves up to
2.7 um of 18 nm rail between a cell and its strap, and the memories' M4 bars meet only
one or two straps across their 8.3 um width. At placement, with estimated power, halving
the strap pitch cut the worst drop from 11.6 mV to 7.4 mV and the average from 0.57 mV to
0.24 mV; that grid is being routed in a development copy and is not in this run.

The gate-level bench fails in the stuck-bit MBIST test (``+test=mbist
+stuck_instance=u_stage2.gen_lane_pair[1]``) on both netlists: the final netlist names
the block ``u_gen_lane_pair[1]``, so the memory model planted no fault and the expected
MBIST failure never came. The model now compares names without the ``u_`` prefixes, and
``signoff run signoff/duckweed_stage.toml --only bench,gatesim`` then passed all 24 runs
on both netlists. A full run after that mend ended SIGNOFF OPEN, with 27 checks passed and
IR drop alone open.

Mutant survivors
----------------

Of the drawn mutants, these survive and stand as known weaknesses of the bench: a lane
clock gate's enable stuck at 1 (it only wastes power), the lane pair's middle-stage
valid without its reset, one carry-propagate term of a lane adder stuck at 0 (no run
carries a long enough chain through that lane), the lane-valid and unicast terms of a
lane pair's input activity, the test-mode select of a sum memory's read data, and the
MBIST collar's read strobe stuck at 0.
