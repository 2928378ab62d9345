# Duckweed-INA

Duckweed-INA is the in-network aggregation stage of one ingress pipe of a switch. Each
clk_core cycle it takes one pass of a 1,120-bit packet header vector carrying 32 int32
gradient elements, checks the worker against the slot's bitmap, adds the elements into
the slot's running sums and, when the last worker of a round has contributed, writes the
sums back into the pass for multicast. It is built in ASAP7 at 1.0625 GHz as a top level
`duckweed` holding four identical hardened partitions `duckweed_stage`, 18 SRAM macros,
full scan, MBIST and a JTAG TAP.

![Placement of the top level: the ingress region, the four stages and the output region, with the memories outlined](runs/top_placement.png)

The routed layouts are in runs/ (`top_routed.png`, `stage_fourth_pass.png`).

The design is **not signed off**. Both levels were built from a clean checkout and
signed off in the closure run (runs/closure.rst, commit 5bd43b9 brought forward to
bda910e during the run). The stage is signed off (`SIGNOFF PASS`, 29 checks). The top
passes every timing, clock, IR drop, LVS, RTL comparison and simulation check. Its DRC is
open under a row of the command's own, and its crossings check, which failed on three
scan inputs in that run, passes with the entry added after it. Flat timing of the top
with the stages misses hold at FF by 8.3 ps. The RTL is frozen as of commit 98b3534;
later RTL changes need a reason recorded in runs/ (design specification, RTL freeze).

## Targets and results

Each figure names the run that made it. Stage and top figures, and those of the project's
own scripts, come from the closure run (runs/closure.rst), and the bench figures from the
sign-off command's bench check at both levels in that run. Power and IR drop rest on the memories' estimated
power, since they have no characterised power, and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Elements summed per 1,000 cycles | at least 31,680 | 32,000 | bench `+test=workload` |
| Input-to-output latency | at most 18 cycles | 16 fresh, 17 recirculated | bench `+test=workload` |
| Pass-through bus latency | at most 5 cycles | 5 | bench `+test=workload` |
| Coverage, lines and branches | at least 90% | 100%, 100% (stage and top) | sign-off coverage check |
| Stage setup and hold, every mode and corner | 0 ps | +9.4 ps (setup), +4.3 ps (hold) | runs/closure.rst |
| Stage DRC, LVS, routing | clean | clean | runs/closure.rst |
| Stage IR drop | at most 0.4% | 0.374% VDD, 0.336% VSS (estimate) | runs/closure.rst |
| Top setup, every mode and corner | 0 ps | +2.8 ps (func, mbist and tap, SS) | runs/closure.rst |
| Top hold, every mode and corner | 0 ps | +4.0 ps (FF) | runs/closure.rst |
| Top clock skew and clock-pin slew | 47 ps at port registers, 60 ps at TT | 20.0 ps (SS), 24.5 ps | runs/closure.rst |
| Top flattened with the stages | 0 ps | setup +2.8 ps (func, mbist and tap, SS); hold -8.3 ps (every mode, FF) | `scripts/flat_timing.tcl`, runs/closure.rst |
| Top DRC, LVS, routing | clean | LVS and routing clean; DRC 570 markers, all inside the stages' memories (see below) | runs/closure.rst |
| Top IR drop, bumps on a 50 um grid | at most 2.0% | 1.64% VDD, 1.83% VSS (estimate) | runs/closure.rst |
| Routed cells, all levels | the plan's 136,032, within 3% | 136,030 (4 x 25,285 + 34,890) | `scripts/count_cells.tcl`, design specification (Cell budget) |
| SLVT share | at most 35% | 14.0% | `scripts/count_cells.tcl` |
| Stage shape and starting utilisation | 1.5:1, 52% | 1.517, 51.98% | `scripts/check_floorplan.tcl` |
| Channels between stages | at most 12 um | 6 um | `scripts/check_floorplan.tcl` |
| Scan chains and balance | 32, longest at most 5% over the mean | 32, +0.05% whole chain, +0.19% stage segment | `scripts/check_scan.tcl` |
| Scan stitching wirelength | under 5% of routed | 4.91% (top 6.07%, stage 4.51%) | `scripts/scan_wirelength.tcl` |
| Scan shift through every chain | every chain | 32 of 32 at both levels | `tests/scan/shift.py` |
| Whole final netlist: scan, RUNBIST, TAP | every chain, all 18 macros, IDCODE | pass, pass, pass | `tests/gate/gatesim.py` |
| Control outputs known after reset | every output | 6 of 6 stage, 7 of 7 top | `scripts/reset_sim.py` |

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
command on each, the stage first, since the top's IR check takes the stages' power from
the stage's report. It then runs `make checks`, the project's own checks on the final
views: the reset simulations, flat timing and clock-tree slew of the top in every mode at
SS and FF, the cell count, the scan checks and shift simulations, the floorplan checks,
the simulations of the whole final netlist (scan, RUNBIST and TAP), the memory
observation and background runs, the adder-term proof, and a comparison of
`signoff/duckweed.bumps.toml` with the top's grid. It takes several
hours. `make bumps` writes that file again after a change to the top's grid. A level is
built by hand with `make -f flow/flow.mk LEVEL=duckweed_stage finish gds views` (or
`LEVEL=duckweed`). `make handoff` then writes the chip team's views of both signed-off
levels, with a manifest, into `build/handoff` (integration notes, Hand-off views).

## Open items

Every miss that a check reports stands in `signoff/pending` with its figure and the run
that measured it. In the order we mean to take them:

- Flat hold at FF, -8.3 ps in every mode, from the top's bus registers into stage 0.
  The stages' registers see clk_core 32 to 43 ps (FF) and 57 to 68 ps (SS) after the
  top's own, although the plan has them match. Moving the stage pins up their delay
  chains after the tree made this worse and was taken out again; the next attempt gives
  each stage pin a buffer of its own (runs/closure.rst).
- `duckweed:drc`, a row of the command's own (reason starting `tool:`). The top's DRC
  does not draw the LEF pins of the sum memories inside the stage's GDS, so the V4
  enclosures under the stage's memory straps read as stand-alone M4, and all 570
  markers lie inside those memories. The stage's own DRC passes. Cutting the memory
  vias' M4 back to their cuts clears them on the fourth pass's routing
  (runs/top_drc_memories.rst). That grid step is in `flow/pdn_stage.tcl` since commit
  1524ca8, after the closure run, and no stage has yet been built and routed with it.
- The closure run was not one uninterrupted `make signoff`, and the flow at the head of
  `main` (the grid step above and the stage pins left as the tree builds them) has not
  yet built both levels. Release 1.0 waits for that run.

The benches reach 100% of lines and branches at both levels and pass the mutant bars. In
the closure run the top's bench caught 29 of 30 drawn mutants and the stage's 30 of 30.
The one survivor at the top, one bit of the MBIST drain counter, only moves done by four
cycles, which the specification does not fix (Duckweed-INA design review).
