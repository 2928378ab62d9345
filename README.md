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

Release 1.0 is commit ac2c401. One uninterrupted `make signoff` from a clean checkout of
it (the release run, runs/release.rst) gave `SIGNOFF PASS` at both levels, the stage on
29 checks and the top on 30, and every one of the project's checks passed. The release
bars (`signoff run --release`), applied then to both levels on the same build, passed at
both with nothing open (runs/release.rst, section Release bars). The RTL is frozen as
of commit 98b3534; later RTL changes need a reason recorded in runs/ (design
specification, RTL freeze).

## Targets and results

Each figure comes from the release run (runs/release.rst): the sign-off command's runs at
both levels, its bench check for the bench figures, and the project's own scripts as
named. Power and IR drop rest on the memories' estimated power, since they have no
characterised power, and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Elements summed per 1,000 cycles | at least 31,680 | 32,000 | bench `+test=workload` |
| Input-to-output latency | at most 18 cycles | 16 fresh, 17 recirculated | bench `+test=workload` |
| Pass-through bus latency | at most 5 cycles | 5 | bench `+test=workload` |
| Coverage, lines and branches | at least 90% | 100%, 100% (stage and top) | sign-off coverage check |
| Stage setup and hold, every mode and corner | 0 ps | +9.4 ps (setup), +4.3 ps (hold) | stage sign-off |
| Stage DRC, LVS, routing | clean | clean | stage sign-off |
| Stage IR drop | at most 0.4% | 0.374% VDD, 0.336% VSS (estimate) | stage sign-off |
| Stage die area | at most 7,430 um2 | 7,422 um2 | stage sign-off |
| Top setup, every mode and corner | 0 ps | +10.1 ps (func, mbist and tap, SS) | top sign-off |
| Top hold, every mode and corner | 0 ps | +4.0 ps (FF) | top sign-off |
| Top clock skew and clock-pin slew | 47 ps at port registers, 60 ps at TT | 17.7 ps (SS), 24.5 ps | top sign-off |
| Top flattened with the stages | 0 ps | setup +9.3 ps (SS), hold +4.0 ps (FF), every mode | `scripts/flat_timing.tcl` |
| Top DRC, LVS, routing | clean | clean | top sign-off |
| Top IR drop, bumps on a 50 um grid | at most 2.0% | 1.64% VDD, 1.83% VSS (estimate) | top sign-off |
| Top die area | at most 49,000 um2 | 48,927 um2 | top sign-off |
| Routed cells, all levels | the plan's 136,032, within 3% | 135,941 (4 x 25,285 + 34,801) | `scripts/count_cells.tcl`, design specification (Cell budget) |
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

- Release 1.1, an area and power recovery, is under way (design specification, Area
  recovery, and runs/recovery.rst). The stage stores registers inverted where that
  spares an inverter, under names of their own so that sign-off pairs them with the RTL,
  and synthesis maps memories to registers so that the event counters' delay line keeps
  the RTL's names. The top keeps release 1.0's polarity, since with its registers
  inverted it missed setup by 35.5 ps. The third round of changes (runs/recovery.rst,
  section Third round of changes) brings scan stitching under its limit and every stage
  clock within the plan's 15 ps. The top's scan outputs stand below the last stage's
  scan pins, links between clock gates are charged 2 um instead of 3 when the chains are
  ordered, and the first ECO round sets the stages' clock pins by flat timing with copy
  buffers in three Vts. An ECO route stops after 20 iterations and sends its markers to
  a session of its own, and a third ECO round repeats the second.
- The third trial's stage passed sign-off at every check: 21,757 cells against 25,285,
  3,384.8 um2 of cells (3.6% below release 1.0), 60.92 mW, setup +6.9 ps and hold +4.2
  ps. The top trial, laid out against the second trial's stage and taken through three
  ECO rounds, reached setup +14.3 ps and hold +4.0 ps, 5,555.4 um2 of cells (3.8% below
  release 1.0) and 286.43 mW. In flat timing its stage clocks stand within +1.8 to +7.6
  ps of the top's registers at SS and -11.4 to +2.8 ps at FF, and with the third trial's
  stage the block's scan stitching is 4.96%. Its sign-off passed every check but
  `electrical` before the third round, and `electrical`, `slack`, `routing` and
  `parasitics` after it.
- The third trial's top, laid out against that stage in eight threads as a release run
  would, reached setup +18.4 ps and hold +3.9 ps, 5,553.1 um2 of cells (3.9% below
  release 1.0), stage clocks within +1.1 to +7.3 ps at SS and -12.8 to +2.8 ps at FF in
  flat timing, 119,471 cells in the block and scan stitching of 4.96%. Sign-off's
  `electrical`, `slack`, `routing`, `parasitics` and `power` passed on it; its other
  checks have not run.
- No release run of release 1.1 has finished. The one that we started stuck in the
  stage's last ECO round, on the fault that the 20-iteration stop now ends, and we
  stopped it. Release 1.0 stays the release. The sign-off configurations carry release
  1.1's area and power goals, runs/signoff.csv holds the second trial's figures and
  `scripts/count_cells.tcl` release 1.1's plan, so a full sign-off or `make checks` of
  release 1.0's build now fails those.
- Scan stitching stays above the 4.5% that we aimed at, at every attempt
  (runs/recovery.rst). Each stage chain climbs some 40 um past the memory row and back,
  and links between flops already run close to the cells' pitch.
- In release 1.0 the stages' registers see clk_core after the top's own, by 24 to 35 ps
  at FF and 41 to 66 ps at SS in flat timing, where the plan allows 15 ps, and scan
  stitching takes 4.91% of the routed wire, under the 5% limit but over the 4.5% that we
  aimed at. Flat timing passes in every mode.
- The memories have typical timing views only and no characterised power, so the timing
  of paths through them, power and IR drop are estimates.

The benches reach 100% of lines and branches at both levels and pass the mutant bars. In
the release run the top's bench caught 29 of 30 drawn mutants and the stage's 30 of 30.
The survivor, one bit of the MBIST drain counter, moved done four cycles earlier. The
interface specification now gives done's exact edge, and the reset_tap run ends two
RUNBIST runs on either side of it. With that, the top's benches catch 30 of 30 (sign-off
function checks at commit 3959357 on the release build, Duckweed-INA design review,
section Review runs). Later commits than release 1.0 change only the bench and the
documents, and the release bars passed at both levels again at commit 3959357 on the
release run's build (runs/release.rst, section Bench change after the release).
