# Duckweed-INA

Duckweed-INA is the in-network aggregation stage of one ingress pipe of a switch. Each
clk_core cycle it takes one pass of a 1,120-bit packet header vector carrying 32 int32
gradient elements, checks the worker against the slot's bitmap, adds the elements into
the slot's running sums and, when the last worker of a round has contributed, writes the
sums back into the pass for multicast. It is built in ASAP7 at 1.0625 GHz as a top level
`duckweed` holding four identical hardened partitions `duckweed_stage`, 18 SRAM macros,
full scan, MBIST and a JTAG TAP.

![Routed top level: ingress region, four stages, output region](runs/top_routed.png)

The design is **not signed off**. Both levels are routed to GDS and have had a full
sign-off run. The stage passes every check but IR drop. The top passes setup, slew,
clock skew, IR drop, DRC and LVS, and misses hold by 0.34 ps on two input-port registers
at FF (runs/third_pass.rst). The RTL is frozen as of commit 98b3534; later RTL
changes need a reason recorded in runs/ (design specification, RTL freeze).

## Targets and results

Each figure names the run that made it. Stage and top figures come from the third full
sign-off run of each, in runs/third_pass.rst, and the bench figures from the sign-off
command's bench check at both levels. Power and IR drop
rest on the memories' estimated power, since they have no characterised power.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Elements summed per 1,000 cycles | at least 31,680 | 32,000 | bench `+test=workload` |
| Input-to-output latency | at most 18 cycles | 16 fresh, 17 recirculated | bench `+test=workload` |
| Pass-through bus latency | at most 5 cycles | 5 | bench `+test=workload` |
| Coverage, lines and branches | at least 90% | 100%, 100% (stage and top) | sign-off coverage check |
| Stage setup and hold, every mode and corner | 0 ps | +7.3 ps (setup), +3.9 ps (hold) | runs/third_pass.rst |
| Stage DRC, LVS, routing | clean | clean | runs/third_pass.rst |
| Stage IR drop | at most 0.4% | 1.02% VDD, 0.99% VSS (estimate) | runs/third_pass.rst |
| Top setup, every mode and corner | 0 ps | pass (worst at SS in every mode) | runs/third_pass.rst |
| Top hold, every mode and corner | 0 ps | -0.34 ps at FF (2 endpoints), input ports into their first registers | runs/third_pass.rst |
| Top clock skew and clock-pin slew | 47 ps at port registers, 60 ps at TT | 27.8 ps, 28.3 ps | runs/third_pass.rst |
| Top flattened with the stages | 0 ps | setup -18.7 ps (func and mbist, SS), -248.8 ps (tap, SS), hold -1.6 ps (FF) | `scripts/flat_timing.tcl` |
| Top DRC, LVS, routing | clean | clean (DRC on sampled windows) | runs/third_pass.rst |
| Top IR drop, bumps on a 50 um grid | at most 2.0% | 1.66% VDD, 1.84% VSS (estimate) | runs/third_pass.rst |
| Placed cells, all levels | about 95,000 | 116,642 placed (4 x 22,075 + 28,342), 137,344 routed | `scripts/count_cells.tcl`, runs/lanes.rst |
| Cells after routing, stage and top's own | (none) | 25,776 and 34,240 | the runs above |
| SLVT share | at most 35% | 13.9% (17.0% stage, 4.4% top's own) | `scripts/count_cells.tcl` |
| Stage shape and starting utilisation | 1.5:1, 52% | 1.517, 51.98% | `scripts/check_floorplan.tcl` |
| Channels between stages | at most 12 um | 6 um | `scripts/check_floorplan.tcl` |
| Scan chains and balance | 32, longest at most 5% over the mean | 32, +0.05% whole chain, +0.19% stage segment | `scripts/check_scan.tcl` |
| Scan stitching wirelength | under 5% of routed | 5.17% (top 6.54%, stage 4.68%) | `scripts/scan_wirelength.tcl` |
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
`LEVEL=duckweed`).

## Open items

Every miss that a check reports stands in `signoff/pending` with its figure and the run
that measured it. The main ones, in the order we mean to take them:

- The stage's grid, at 1.02% against 0.4%. A development grid with wide M5 over the
  memories and M5 straps every 2.16 um is estimated at about 0.35% by a development
  solver. Its detailed route kept one marker at the west edge, and the sign-off command
  has not measured it (runs/third_pass.rst).
- The top's last hold misses, two input-port registers at FF by 0.34 ps. Their port
  buffers are BUFx2 rather than the delay cell, and the ECO's hold repair leaves them
  alone even with an 8 ps margin. Delay cells placed by hand cleared them in a
  development ECO, and a third path of the same kind then read -0.36 ps.
- Flat timing: the gate enable from recirc_valid against the mean arrival over all
  levels (18.7 ps), stage 0's inputs at FF (1.6 ps), and test mode through a stage's
  datapath in the tap mode (248.8 ps), which needs a change to test mode inside each
  stage, an RTL change after the freeze.
- The cell count over the plan (runs/lanes.rst).
- Scan stitching at 5.17% of the wirelength, over its 5%, because the chain order puts
  every top flop before stage 0.

One row is open because of the command itself. Its [[inserted]] table takes only ports,
so the top's equivalence check counts the stages' 32 scan inputs, which the top's scan
stitching rewires, as differences (`duckweed:equiv`, reason starting `tool:`). Tried again
with signoff 1.6d, it still takes ports only. Until it can name them, the gate-level bench
on the final netlist, which passes, and the shift simulation of `make signoff` stand in
for that part of the comparison.

The benches reach 100% of lines and branches at both levels and pass the mutant bars.
Survivors at the top are a forwarding select right behind a pass on the same word, a
clock gate's test enable, the test-mode select of a sum memory's read data, one bit of
the MBIST drain counter and the handshake's response enable; at the stage, those listed
in runs/stage_first_signoff.rst. We believe the first two cannot change an output; the
others are test gaps.
