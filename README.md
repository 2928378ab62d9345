# Duckweed-INA

Duckweed-INA is the in-network aggregation stage of one ingress pipe of a switch. Each
clk_core cycle it takes one pass of a 1,120-bit packet header vector carrying 32 int32
gradient elements, checks the worker against the slot's bitmap, adds the elements into
the slot's running sums and, when the last worker of a round has contributed, writes the
sums back into the pass for multicast. It is built in ASAP7 at 1.0625 GHz as a top level
`duckweed` holding four identical hardened partitions `duckweed_stage`, 18 SRAM macros,
full scan, MBIST and a JTAG TAP.

![Placed top level: ingress region, four stages, output region](runs/top_placed.png)

The design is **not signed off**. Both levels are placed on their designed floorplans
and routed globally; clock trees, detailed routing, GDS and the full sign-off run are
the next work.

## Targets and results

Figures come from the runs named in the last column, at commit `f31a4a2` unless stated.
Placement and global-route timing is at SS with ideal clocks, 5% OCV, scan flops and
the uncertainties in; it is not sign-off timing.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Elements summed per 1,000 cycles | at least 31,680 | 32,000 | bench `+test=workload` |
| Input-to-output latency | at most 18 cycles | 16 fresh, 17 recirculated | bench `+test=workload` |
| Pass-through bus latency | at most 5 cycles | 5 | bench `+test=workload` |
| Placed cells, all levels | about 95,000 | 116,642 (4 x 22,075 + 28,342) | `scripts/count_cells.tcl`, runs/lanes.rst |
| Cells per stage, top's own | at most 40,000, 30,000 | 22,075, 28,342 | `flow/flow.mk place` |
| SLVT share | at most 35% | 19.8% stage, 3.4% top | `reports/6_dpl.rpt` |
| Stage shape and starting utilisation | 1.5:1, 52% | 1.517, 51.98% | `scripts/check_floorplan.tcl` |
| Channels between stages | at most 12 um | 6 um | `scripts/check_floorplan.tcl` |
| Setup, stage (placed, global route) | 0 ps | +38.6 ps, +75.0 ps | runs/stage_pin_escape.rst |
| Setup, top (placed, global route) | 0 ps | +5.8 ps, -26.6 ps | runs/top_counter_events.rst |
| Global-route overflow, stage and top | 0 | 0, 0 | runs/stage_pin_escape.rst, runs/top_counter_events.rst |
| Scan chains and balance | 32, longest at most 5% over the mean | 32, +0.02% whole chain | `scripts/check_scan.tcl` |
| Scan stitching wirelength | under 5% of routed | 4.59% (placement estimate) | `scripts/scan_wirelength.tcl` |
| IR drop, routed timing, DRC, LVS | the specification's | not yet run | |

The stage's global-route figure predates the scan stitch; its placed figure includes it.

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
A level is built by hand with `make -f flow/flow.mk LEVEL=duckweed_stage place` (or
`LEVEL=duckweed`).

## Open items

Every miss that a check reports stands in `signoff/pending` with its figure. The main
ones are the cell count over the plan (runs/lanes.rst), the layout groups of sign-off
that need a routed database, and the test-mode observation path of the memory wrappers,
which no bench run exercises yet. The benches reach 100% of lines and branches and catch
26 of 30 drawn mutants. Of the four survivors, three cannot change an output as far as
we can show (a forwarding select for a first contribution right behind a pass on the same
word, a clock gate's test enable, and a lane-valid compare of lane 11 whose changed bit
cannot cross its threshold), and one lies on the test-mode observation path. The RTL is
not frozen yet.
