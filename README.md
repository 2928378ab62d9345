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

The design is **not signed off**. Both levels are routed to GDS and have had a full
sign-off run. The stage is signed off (`SIGNOFF PASS`). The top passes every timing,
clock, IR drop, LVS and simulation check; its DRC and RTL comparison are open on the
command's own limits, and flat timing and scan stitching miss their targets
(runs/fourth_pass.rst). The RTL is frozen as of commit 98b3534; later RTL changes need a
reason recorded in runs/ (design specification, RTL freeze).

## Targets and results

Each figure names the run that made it. Stage and top figures come from the fourth full
sign-off run of each, in runs/fourth_pass.rst, and the bench figures from the sign-off
command's bench check at both levels. Power and IR drop rest on the memories' estimated
power, since they have no characterised power, and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Elements summed per 1,000 cycles | at least 31,680 | 32,000 | bench `+test=workload` |
| Input-to-output latency | at most 18 cycles | 16 fresh, 17 recirculated | bench `+test=workload` |
| Pass-through bus latency | at most 5 cycles | 5 | bench `+test=workload` |
| Coverage, lines and branches | at least 90% | 100%, 100% (stage and top) | sign-off coverage check |
| Stage setup and hold, every mode and corner | 0 ps | +9.4 ps (setup), +4.3 ps (hold) | runs/fourth_pass.rst |
| Stage DRC, LVS, routing | clean | clean | runs/fourth_pass.rst |
| Stage IR drop | at most 0.4% | 0.374% VDD, 0.336% VSS (estimate) | runs/fourth_pass.rst |
| Top setup, every mode and corner | 0 ps | +7.9 ps (tap, SS), +12.7 ps (func, SS) | runs/fourth_pass.rst |
| Top hold, every mode and corner | 0 ps | +4.1 ps (FF) | runs/fourth_pass.rst |
| Top clock skew and clock-pin slew | 47 ps at port registers, 60 ps at TT | 23.2 ps, 25.6 ps | runs/fourth_pass.rst |
| Top flattened with the stages | 0 ps | setup -23.5 ps (func and mbist, SS), -387.7 ps (tap, SS); hold +2.4 ps (FF) | `scripts/flat_timing.tcl` |
| Top DRC, LVS, routing | clean | LVS and routing clean; DRC 570 markers, all inside the stages' memories (see below) | runs/fourth_pass.rst |
| Top IR drop, bumps on a 50 um grid | at most 2.0% | 1.64% VDD, 1.83% VSS (estimate) | runs/fourth_pass.rst |
| Placed cells, all levels | about 95,000 | 116,642 placed (4 x 22,075 + 28,342), 136,097 routed | `scripts/count_cells.tcl`, runs/lanes.rst |
| Cells after routing, stage and top's own | (none) | 25,285 and 34,957 | the runs above |
| SLVT share | at most 35% | 14.0% (17.4% stage, 4.3% top's own) | `scripts/count_cells.tcl` |
| Stage shape and starting utilisation | 1.5:1, 52% | 1.517, 51.98% | `scripts/check_floorplan.tcl` |
| Channels between stages | at most 12 um | 6 um | `scripts/check_floorplan.tcl` |
| Scan chains and balance | 32, longest at most 5% over the mean | 32, +0.05% whole chain, +0.19% stage segment | `scripts/check_scan.tcl` |
| Scan stitching wirelength | under 5% of routed | 5.06% (top 6.66%, stage 4.51%) | `scripts/scan_wirelength.tcl` |
| Scan shift through every chain | every chain | 32 of 32 at both levels | `tests/scan/shift.py` |
| Control outputs known after reset | every output | 6 of 6 stage, 7 of 7 top | `scripts/reset_sim.py` |

The placed cell count is from commit f31a4a2. The other figures of the project's own
scripts come from the final databases and netlists of the two runs above.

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
and a comparison of `signoff/duckweed.bumps.toml` with the top's grid. It takes several
hours. `make bumps` writes that file again after a change to the top's grid. A level is
built by hand with `make -f flow/flow.mk LEVEL=duckweed_stage finish gds views` (or
`LEVEL=duckweed`). `make handoff` then writes the chip team's views of both signed-off
levels, with a manifest, into `build/handoff` (integration notes, Hand-off views).

## Open items

Every miss that a check reports stands in `signoff/pending` with its figure and the run
that measured it. The main ones, in the order we mean to take them:

- Flat timing. The gate enable from recirc_valid misses by 23.5 ps, because flattened the
  port budget counts from a mean clock arrival that includes the stages' registers, 35 ps
  later than the top's own at SS. Test mode through a stage's datapath in the tap mode
  misses the 941 ps crossing bound by 387.7 ps and needs a change to test mode inside
  each stage, an RTL change after the freeze.
- Scan stitching at 5.06% of the wirelength, over its 5%, because the chain order puts
  every top flop before stage 0.
- The cell count over the plan (runs/lanes.rst).

Two rows are open because of the command itself, each with a reason starting `tool:`.

- `duckweed:drc`. The top's DRC draws the LEF pins of the memories placed at the top but
  not those of the sum memories inside the stage's GDS. The V4 enclosures under the
  stage's memory straps then read as stand-alone M4, and all 570 markers lie inside those
  memories' footprints. The stage's own DRC, which draws their pins, passes.
- `duckweed:rtl`. The RTL comparison passes in full on the top's synthesised netlist, and
  fails on 19 registers once the flops become scan flops, with scan_en held at 0. The
  equivalence check between the synthesised and the final netlist passes, so the two
  together stand in for the comparison, with the gate-level bench.

The benches reach 100% of lines and branches at both levels and pass the mutant bars.
Survivors at the top are a forwarding select right behind a pass on the same word, a
clock gate's test enable, the test-mode select of a sum memory's read data, one bit of
the MBIST drain counter and the handshake's response enable; at the stage, those listed
in runs/stage_first_signoff.rst. We believe the first two cannot change an output; the
others are test gaps.
