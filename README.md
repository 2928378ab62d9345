# Duckweed-INA

Duckweed-INA is the in-network aggregation stage of one ingress pipe of a switch. Each
clk_core cycle it takes one pass of a 1,120-bit packet header vector carrying 32 int32
gradient elements, checks the worker against the slot's bitmap, adds the elements into
the slot's running sums and, when the last worker of a round has contributed, writes the
sums back into the pass for multicast. It is built in ASAP7 at 1.0625 GHz as a top level
`duckweed` holding four identical hardened partitions `duckweed_stage`, 18 SRAM macros,
full scan, MBIST and a JTAG TAP.

![Placement of the top level: the ingress region, the four stages and the output region, with the memories outlined](runs/top_placement.png)

The routed layouts are in runs/ (`release_1_1_top.png`, `release_1_1_stage.png`), and
runs/release_1_2.png marks release 1.2's patch in the top.

## Releases

The delivered design is release 1.2, at the head of this repository. It is release
1.1's stage and release 1.1's routed top with a functional patch laid into it (design
specification, Release 1.2). The patch adds the COUNTERS register, with which software
freezes the five event counters, reads them as one set and clears them (interface
specification, Registers). It also mends the AHB slave, so that a register write cut by
a fabric reset is made with its own data or not at all (interface specification, Fabric
reset alone). Release 1.1 carries that defect: there a write right behind another
core-domain access can be made with what an abandoned bus carries. The RTL, bench and
reference model changes are the patch `eco/release_1_2.patch`, and `flow/patch.mk` lays
it into the routed top that make rebuilds from the unchanged base. `make handoff` hands
off release 1.2, the stage and the patched top.

Release 1.2 is not signed off. No uninterrupted `make signoff` of it has run from a
clean checkout. `make signoff` ends with release 1.1's frozen top open on its two
scan_en rows in `signoff/pending`, and with `make checks-eco` failing on the gaps at
short edges that the whole-die layout check finds at both levels (Open items). The
build of runs/layout_rules.rst ran `make signoff` in one working copy, after the stage
had been built to its views by its own step. There the sign-off command gave `SIGNOFF
PASS` on the stage, with 29 checks passed, and on the patched top, with 31 checks
passed and the patch's goals met. Release 1.1's top, rebuilt on the same build, fails
only on scan_en, which now takes its 4 ns budget in capture, at five SE pins that the
patch delays. That top is not delivered. The finish step of both tops removes eight
supply vias over the job memory whose V7 cuts stood outside M8, which sign-off's sampled
windows had missed. The build of runs/release_1_2.rst, the first of release 1.2, still
had them.

Release 1.1 is commit 6be85ac (runs/release_1_1.rst). One uninterrupted `make signoff`
from a clean checkout of it gave `SIGNOFF PASS` at both levels, and the release bars
passed at both. Its top carries those eight vias. Release 1.0 is commit ac2c401
(runs/release.rst). The RTL in `rtl/` is frozen as of commit 98b3534, and later changes
to the delivered design are made in the patch (design specification, RTL freeze).

## Targets and results

Each figure of release 1.2 comes from the build of runs/layout_rules.rst: the sign-off
command's runs on the stage and the patched top, its bench check for the bench figures,
and the project's own scripts, run by `make checks-eco`, as named. They equal those of
the earlier build of runs/release_1_2.rst, except the top's VSS drop and the whole-die
rules, which that build did not measure. Release 1.1's figures
come from its release run. Power and IR drop rest on the memories' estimated power, since
they have no characterised power, and are estimates.

| Target | Limit | Release 1.2 | Release 1.1 | Source |
|---|---|---|---|---|
| Elements summed per 1,000 cycles | at least 31,680 | 32,000 | 32,000 | bench `+test=workload` |
| Input-to-output latency | at most 18 cycles | 17, the worst pass | 17 | bench `+test=workload` |
| Pass-through bus latency | at most 5 cycles | 5 | 5 | bench `+test=workload` |
| Coverage, lines and branches | at least 90% | 100%, 100% (patched RTL) | 100%, 100% | sign-off coverage check |
| Stage setup and hold, every mode and corner | 0 ps | +14.8 ps, +1.8 ps (scan_en in capture, FF) | +15.7 ps, +4.5 ps | stage sign-off |
| Stage DRC, LVS, routing | clean | DRC in its sampled windows, LVS and routing pass | DRC in its sampled windows, LVS and routing pass | stage sign-off |
| Stage IR drop, VDD and VSS | at most 0.4% | 0.340%, 0.357% (estimate) | 0.337%, 0.355% | stage sign-off |
| Stage die area | at most 7,430 um2 | 7,125 um2 | 7,125 um2 | stage sign-off |
| Stage cell area and power | release 1.1 goals, 3,405.3 um2 and 61.53 mW | 3,385.0 um2, 60.91 mW | 3,385.4 um2, 60.92 mW | stage sign-off |
| Top setup, every mode and corner | 0 ps | +18.7 ps (func, SS) | +18.4 ps | ECO top sign-off |
| Top hold, every mode and corner | 0 ps | +2.8 ps (func and capture, FF) | +4.0 ps (scan_en untimed) | ECO top sign-off |
| scan_en in capture, 4 ns budget | met | stage +3,584 ps setup, +1.8 ps hold; top met within capture's +826 ps setup (SS) and +2.8 ps hold (FF); release 1.1's top -7.2 ps hold, open | not timed | sign-off of both levels |
| Top port skew (SS) and clock-pin slew (TT) | 47 ps, 60 ps | 38.8 ps, 35.5 ps | 39.1 ps, 35.5 ps | ECO top sign-off |
| Top flattened with the stages | 0 ps | setup +18.7 ps (SS), hold +2.8 ps (FF), in every mode | setup +18.4 ps, hold +4.0 ps | `scripts/flat_timing.tcl` |
| Stage clocks against the top's registers | within 15 ps | +0.1 to +6.4 ps (SS), -13.6 to +2.0 ps (FF) | +0.9 to +11.5 ps (SS), -11.5 to +2.6 ps (FF) | `scripts/flat_timing.tcl` |
| Top DRC, LVS, routing | clean | DRC in its sampled windows and with `--seed 21`, LVS and routing pass | clean in the sampled windows | ECO top sign-off |
| Top IR drop, bumps on a 50 um grid | at most 2.0% | 1.71% VDD, 1.79% VSS (estimate) | 1.71% VDD, 1.73% VSS | ECO top sign-off |
| Cuts inside their metals, whole die | none outside | none at either level | 56 V7 cuts outside M8 in the top | `scripts/layout_rules.py` |
| Spacing at short edges, whole die | the design rule manual's | missed: 7,829 gaps in the stage and 42,786 in the patched top, down to 18 nm | not measured | `scripts/layout_rules.py` |
| Top die area | at most 49,000 um2 | 47,956 um2 | 47,956 um2 | ECO top sign-off |
| Top cell area and power | release 1.1 goals, 5,603 um2 and 289.4 mW | 5,574.0 um2, 286.3 mW | 5,553.1 um2, 286.6 mW | ECO top sign-off |
| Routed cells, all levels | the plan, within 3% | 119,780 against 118,712 | 119,495 against 118,712 | `scripts/count_cells.tcl` |
| Scan chains and balance | 32, longest at most 5% over the mean | 32, +0.26% whole chain | 32, +0.05% whole chain | `scripts/check_scan.tcl` |
| Scan stitching wirelength | under 5% of routed | 4.95% | 4.96% | `scripts/scan_wirelength.tcl` |
| Scan shift through every chain | every chain | 32 of 32 at both levels | 32 of 32 at both levels | `tests/scan/shift.py` |
| Whole final netlist: scan, RUNBIST, TAP | every chain, all 18 macros, IDCODE | pass, pass, pass | pass, pass, pass | `tests/gate/gatesim.py` |
| Control outputs known after reset | every output | 6 of 6 stage, 7 of 7 top | 6 of 6 stage, 7 of 7 top | `scripts/reset_sim.py` |

Release 1.2's patch has targets of its own, which its sign-off configuration holds
(design specification, Release 1.2, Planned size).

| Figure | Bound | Release 1.2 |
|---|---|---|
| Start cells moved, resized | 0, 0 | 0, 0 |
| Cells added | at most 1,068 | 931 (929 cone cells, a delay cell and a buffer on scan_en) |
| Cells removed | at most 614 | 614 |
| Nets rerouted | at most 2,158 | 2,066 |
| `frozen`, `equiv`, `rtl` | pass | pass, pass, pass |
| Mutants on the patched RTL | survivors listed | 29 of 30 caught, the survivor equivalent (runs/release_1_2.rst); 20 of 20 in control |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | The design specification (`plan.rst`), the interface specification, integration notes, constraints, design review and project checks |
| `rtl/`, `sim/` | Release 1.1's SystemVerilog RTL, one module per file, and the project's own memory models |
| `tb/` | Release 1.1's self-checking top-level bench and its test plan |
| `model/` | Protocol models (Murphi) and the pass-level reference model |
| `eco/` | Release 1.2's patch of the RTL, bench and reference model, applied to a copy under `build/eco/source` |
| `sdc/` | One SDC per mode and level |
| `flow/` | Yosys and OpenROAD scripts, one per step, driven by `flow/flow.mk`, and release 1.2's ECO stage, driven by `flow/patch.mk` |
| `scripts/`, `tests/` | The project's own checks (floorplan, cell count, scan, shift simulation) |
| `signoff/`, `designs/` | Sign-off configurations, the locked limits and the design descriptions |
| `runs/` | Run records and pictures |

## Tools and tests

The project needs the `signoff` command (the sign-off checks), Yosys with `read_slang`,
OpenROAD, Verilator 5, KLayout with its Python module (`$PYTHON_EXE`), and the ASAP7
platform under `$FLOW_HOME`. `make model` also needs `rumur` (Debian package) and is run
outside CI.

The test command is:

    make ci

It runs `signoff run` with `--only lock,design,bench,coverage,mutants` on release 1.1's
top, `--only lock,design,bench` on release 1.2's patched copy
(`signoff/duckweed_eco.toml`) and `--only lock,design` on the stage, the stage's flow
through placement with its floorplan and scan checks, `signoff run --early` on both
levels, and the whole-die layout check on drawn faults (`tests/layout/rules.py`), all
in `build/ci/`.

`make signoff` builds both levels from a clean checkout to GDS, lays release 1.2's patch
into the routed top (`make -f flow/patch.mk patch`), runs the sign-off command on the
stage, the top and the patched top, and runs `make checks-eco`, the project's own checks
on the patched top's final views, after comparing `signoff/duckweed_eco.except.toml`
with the cone step's list (`make -f flow/patch.mk patch-except` writes it again). The
checks are the reset simulations, flat timing and clock-tree slew of the top in every
mode at SS and FF, the cell count, the whole-die layout rules of both levels' GDS, the
scan checks and shift simulations, the floorplan checks, the simulations of the whole final netlist (scan, RUNBIST and TAP), the memory
observation and background runs, the adder-term proof, and a comparison of
`signoff/duckweed.bumps.toml` with the top's grid. The stage's sign-off runs beside the
top's flow, the top's beside the ECO stage, and the checks beside the patched top's
sign-off, each into a log under `build/logs` that is printed when it ends. The top's
sign-off waits for the stage's, since its IR check takes the stages' power from the
stage's report. At `THREADS=8` on the build of runs/release_1_2.rst the stage took 87
minutes of steps, the top 99 and the patch 40, and the patched top's sign-off and the
checks 46 minutes each, side by side. A clean run takes five to six hours. `make bumps`
writes the bumps file again after a change to the top's grid. A level is built by hand with
`make -f flow/flow.mk LEVEL=duckweed_stage finish gds views` (or `LEVEL=duckweed`).
`make handoff` then writes the chip team's views of the stage and the patched top, with
a manifest, into `build/handoff` (integration notes, Hand-off views).

## Open items

What stands open, what the checks do not bind, and what we know to be unfinished, is
this:

- scan_en misses hold in capture by 7.2 ps (FF) and 3.6 ps (TT) on five SE pins of
  release 1.1's frozen top (`signoff/pending`), so `make signoff` ends with that top
  open. The patched top, which is delivered, delays these pins and passes.
- The gaps at short edges on M1 and M3 break the design rule manual's tip spacing at
  both levels, and `make checks-eco` fails on them, so `make signoff` ends with an
  error. The stage has 7,829 of them and the patched top, stages included, 42,786, down
  to 18 nm against 25 to 31 nm (runs/layout_rules.rst). Sign-off's deck does not check
  these rules. Clearing them needs the manual's tip rule in the router's view and a new
  layout of both levels.
- The release bars have not been applied to release 1.2.
- The bench's cut-write sweep runs in zero-delay simulation, so it never shows a
  synchroniser that resolves one edge late. A fabric reset that falls within the
  synchroniser's setup and hold window at a write's first data-phase edge, while HWDATA
  changes at that instant, can still let the write take other data (interface
  specification, Fabric reset alone).
- The top's port skew at SS rose to 39.1 ps in release 1.1, from 17.7 ps, against the
  limit of 47 ps. runs/port_skew.rst traces it to the recirculation clock gate's input
  and output nets, and proposes a fix for a release whose base may change.
- Hold cells number 10,137 in release 1.1, where the plan counts 9,354, and scan
  stitching stays above the 4.5% that we aimed at, under the 5% limit
  (runs/recovery.rst).
- The stage's finish summary reads setup 7.1 ps below sign-off's, where release 1.1
  aimed at 2 ps. The timing step's reports agree with sign-off's in every mode.
- A core-domain write that the core takes as CORE_READY falls can be made and still be
  answered ERROR (design review, E2). The interface specification states it, and the
  bench does not test it.
- The memories have typical timing views only and no characterised power, so the timing
  of paths through them, power and IR drop are estimates.

The benches reach 100% of lines and branches at both levels and on release 1.2's patched
RTL. The design's own bench catches 30 of 30 drawn mutants and 20 of 20 in the control
logic at each level of release 1.1, and 29 of 30 and 20 of 20 on the patched RTL, whose
survivor is equivalent (runs/release_1_2.rst).
