# Duckweed-INA

Duckweed-INA is the in-network aggregation stage of one ingress pipe of a switch. Each
clk_core cycle it takes one pass of a 1,120-bit packet header vector carrying 32 int32
gradient elements, checks the worker against the slot's bitmap, adds the elements into
the slot's running sums and, when the last worker of a round has contributed, writes the
sums back into the pass for multicast. It is built in ASAP7 at 1.0625 GHz as a top level
`duckweed` holding four identical hardened partitions `duckweed_stage`, 18 SRAM macros,
full scan, MBIST and a JTAG TAP.

![Placement of the top level: the ingress region, the four stages and the output region, with the memories outlined](runs/top_placement.png)

The routed layouts are in runs/ (`release_1_1_top.png`, `release_1_1_stage.png`).

Release 1.1 is commit 6be85ac. It takes out of release 1.0 cells that served no function
or that an unmet clock plan cost (design specification, Area recovery). One
uninterrupted `make signoff` from a clean checkout of it (the release run,
runs/release_1_1.rst) gave `SIGNOFF PASS` at both levels, the stage on 28 checks and the
top on 30, and every one of the project's checks passed. The release bars
(`signoff run --release`), applied then to both levels on the same build, passed at both
with nothing open, the stage on 29 checks and the top on 30. The commits after it
change the ECO route (runs/eco_cut_pins.rst) and the documents, and no release run has
been made of them.

Release 1.0 is commit ac2c401 (runs/release.rst). It still builds from its commit, but
the sign-off configurations and `scripts/count_cells.tcl` now carry release 1.1's goals
and plan, so a sign-off of release 1.0's build against the head fails those. The RTL is
frozen as of commit 98b3534. Later RTL changes need a reason recorded in runs/ (design
specification, RTL freeze).

## Targets and results

Each figure of release 1.1 comes from its release run: the sign-off command's runs at
both levels, its bench check for the bench figures, and the project's own scripts as
named. Release 1.0's figures come from its own release run. Power and IR drop rest on
the memories' estimated power, since they have no characterised power, and are
estimates.

| Target | Limit | Release 1.1 | Release 1.0 | Source |
|---|---|---|---|---|
| Elements summed per 1,000 cycles | at least 31,680 | 32,000 | 32,000 | bench `+test=workload` |
| Input-to-output latency | at most 18 cycles | 17, the worst pass | 16 fresh, 17 recirculated | bench `+test=workload` |
| Pass-through bus latency | at most 5 cycles | 5 | 5 | bench `+test=workload` |
| Coverage, lines and branches | at least 90% | 100%, 100% | 100%, 100% | sign-off coverage check |
| Stage setup and hold, every mode and corner | 0 ps | +15.7 ps, +4.5 ps | +9.4 ps, +4.3 ps | stage sign-off |
| Stage DRC, LVS, routing | clean | clean | clean | stage sign-off |
| Stage IR drop, VDD and VSS | at most 0.4% | 0.337%, 0.355% (estimate) | 0.374%, 0.336% | stage sign-off |
| Stage die area | at most 7,430 um2 | 7,125 um2 | 7,422 um2 | stage sign-off |
| Stage cell area and power | release 1.1 goals, 3,405.3 um2 and 61.53 mW | 3,385.4 um2, 60.92 mW | 3,510.7 um2, 61.54 mW | stage sign-off |
| Top setup, every mode and corner | 0 ps | +18.4 ps (func, mbist and tap, SS) | +10.1 ps | top sign-off |
| Top hold, every mode and corner | 0 ps | +4.0 ps (FF) | +4.0 ps | top sign-off |
| Top port skew (SS) and clock-pin slew (TT) | 47 ps, 60 ps | 39.1 ps, 35.5 ps | 17.7 ps, 24.5 ps | top sign-off |
| Top flattened with the stages | 0 ps | setup +18.4 ps (SS), hold +4.0 ps (FF), every mode | setup +9.3 ps, hold +4.0 ps | `scripts/flat_timing.tcl` |
| Stage clocks against the top's registers | within 15 ps | +0.9 to +11.5 ps (SS), -11.5 to +2.6 ps (FF) | +40.8 to +65.6 ps (SS), +23.6 to +35.0 ps (FF) | `scripts/flat_timing.tcl` |
| Top DRC, LVS, routing | clean | clean | clean | top sign-off |
| Top IR drop, bumps on a 50 um grid | at most 2.0% | 1.71% VDD, 1.73% VSS (estimate) | 1.64%, 1.83% | top sign-off |
| Top die area | at most 49,000 um2 | 47,956 um2 | 48,927 um2 | top sign-off |
| Top cell area and power | release 1.1 goals, 5,603 um2 and 289.4 mW | 5,553.1 um2, 286.6 mW | 5,776.4 um2, 289.41 mW | top sign-off |
| Routed cells, all levels | the plan, within 3% | 119,495 (4 x 21,763 + 32,443) against 118,712 | 135,941 against 136,032 | `scripts/count_cells.tcl`, design specification (Cell budget) |
| SLVT share | at most 35% | 17.2% | 14.0% | `scripts/count_cells.tcl` |
| Stage shape and starting utilisation | 1.5:1, 52% | 1.517, 51.96% | 1.517, 51.98% | `scripts/check_floorplan.tcl` |
| Channels between stages | at most 12 um | 6 um | 6 um | `scripts/check_floorplan.tcl` |
| Scan chains and balance | 32, longest at most 5% over the mean | 32, +0.05% whole chain, +0.19% stage segment | the same | `scripts/check_scan.tcl` |
| Scan stitching wirelength | under 5% of routed | 4.96% (top 5.68%, stage 4.71%) | 4.91% | `scripts/scan_wirelength.tcl` |
| Scan shift through every chain | every chain | 32 of 32 at both levels | 32 of 32 | `tests/scan/shift.py` |
| Whole final netlist: scan, RUNBIST, TAP | every chain, all 18 macros, IDCODE | pass, pass, pass | pass, pass, pass | `tests/gate/gatesim.py` |
| Control outputs known after reset | every output | 6 of 6 stage, 7 of 7 top | 6 of 6, 7 of 7 | `scripts/reset_sim.py` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | The design specification (`plan.rst`), the interface specification, integration notes, constraints, design review and project checks |
| `rtl/`, `sim/` | SystemVerilog RTL, one module per file, and the project's own memory models |
| `tb/` | The self-checking top-level bench and its test plan |
| `model/` | Protocol models (Murphi) and the pass-level reference model |
| `sdc/` | One SDC per mode and level |
| `flow/` | Yosys and OpenROAD scripts, one per step, driven by `flow/flow.mk` |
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

It runs `signoff run` with `--only lock,design,bench,coverage,mutants` on the top and
`--only lock,design` on the stage, the stage's flow through placement with its
floorplan and scan checks, and `signoff run --early` on both levels, all in `build/ci/`.

`make signoff` builds both levels from a clean checkout to GDS and runs the sign-off
command on each and `make checks`, the project's own checks on the final views: the
reset simulations, flat timing and clock-tree slew of the top in every mode at SS and FF,
the cell count, the scan checks and shift simulations, the floorplan checks, the
simulations of the whole final netlist (scan, RUNBIST and TAP), the memory observation
and background runs, the adder-term proof, and a comparison of
`signoff/duckweed.bumps.toml` with the top's grid. The stage's sign-off runs beside the
top's flow, and the checks beside the top's sign-off, each into a log under `build/logs`
that is printed when it ends. The top's sign-off waits for the stage's, since its IR
check takes the stages' power from the stage's report. At `THREADS=8` a clean run takes
three to five hours, depending on the machine. The release run took a little over three
hours, and a clean run of commit 41313f0 on another machine took 280 minutes, with the
same verdicts and figures. `make bumps` writes that file again after a change to the
top's grid. A level is
built by hand with `make -f flow/flow.mk LEVEL=duckweed_stage finish gds views` (or
`LEVEL=duckweed`). `make handoff` then writes the chip team's views of both signed-off
levels, with a manifest, into `build/handoff` (integration notes, Hand-off views).

## Open items

No row stands open at either level, so `signoff/pending` is gone. What the checks do not
bind, and what we know to be unfinished, is this:

- Three of the six ECO rounds of release 1.1's run stopped on a pin without an access
  point (DRT-1231) and recovered by routing again, which cost about an hour. The cause
  is a wire that the router cut on a pin of its own net. The flow now clears such nets
  before each ECO route (runs/eco_cut_pins.rst), which ran the stage's three rounds in
  26 minutes at six threads, against 67 at eight. That change came after release 1.1
  and has not been through a release run.
- The top's port skew at SS rose to 39.1 ps in release 1.1, from 17.7 ps, against the
  limit of 47 ps. We have not traced the cause.
- Hold cells number 10,137 in release 1.1, where the plan counts 9,354, and scan
  stitching stays above the 4.5% that we aimed at, at 4.96% under the 5% limit
  (runs/recovery.rst). Each stage chain climbs some 40 um past the memory row and back,
  and links between flops already run close to the cells' pitch.
- The stage's finish summary reads setup 7.1 ps below sign-off's, where release 1.1
  aimed at 2 ps. The timing step's reports agree with sign-off's in every mode.
- The memories have typical timing views only and no characterised power, so the timing
  of paths through them, power and IR drop are estimates.

The benches reach 100% of lines and branches at both levels and pass the mutant bars.
In release 1.1's run the project's benches caught 30 of 30 drawn mutants at each level.
At the release bars, which count the design's own bench alone, the top's bench catches
27 of 30 (90%) and 19 of 20 in the control logic, and at the stage 27 of 30 and 15 of
20, the same scores as release 1.0. The survivors are listed in runs/release_1_1.rst,
and the bench has not yet been strengthened against them.
