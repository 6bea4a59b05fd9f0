# Themisto-LDP

Themisto-LDP is the lidar deskew and camera projection engine of a robotaxi sensor-fusion SoC.
It takes lidar points, IMU pose samples and configuration packets on one 128-bit stream at
400 MHz, places every point in the pose frame at its firing time, projects it into up to two of
eight cameras with a rolling-shutter correction in binary32 arithmetic, keeps the nearest depth
of each image cell in a z-buffer per camera, and streams each camera's buffer out as a band at
800 MHz. It is one flat block on ASAP7 with 22 SRAM macros, after the memory release that
withdrew the 256x64 shape: each camera's z-buffer is two 128x64 banks.

![Units of the routed block](runs/pictures/units.png)

The picture shows release 1.3's routed database, with each standard cell coloured by its unit
and each SRAM macro drawn darker in the same colour, with the lane or depth index on it. Only
registers and macros keep their unit's name after synthesis, so every other cell is given the unit
of the registers it feeds. Clock tree and repair buffers are grey. Ingest and the decoder lie west
by the ingest port, the transform in the centre-west, the pose history and interpolator along the
north edge, and the eight depth units with their sixteen z-buffer banks in the east beside the
band port. `openroad -python -exit scripts/layout_picture.py DATABASE PNG` draws the picture
from any placed or routed database and prints each unit's centroid.

**Status: release 1.3 is not signed off.** Its build (`make signoff NUM_CORES=8` on a fresh clone
of 90ef0a4, resumed after two flow fixes, run record `runs/2026-12-25-release13-build.rst`) routed
clean and met timing. Sign-off passes every check on it but `rtl`, which cannot judge this design:
its verdict turns on structure that leaves every register and output unchanged. Against one
synthesized netlist, the RTL without the reset repair below passes and the same RTL with an
unused reset synchronizer added fails on 6,104 registers (`runs/2026-12-25-rtl-check.rst`). Its two
items stand in `tb/pending` as tool rows, the lockstep bench (`make lockstep`) stands in for it,
and sign-off reads SIGNOFF OPEN (27 passed, `rtl` open, `signoff run --record` at 6a4ac9e on the
release build). Releases 1.1 and 1.2 were signed off before it (SIGNOFF PASS,
`doc/release_notes.rst`).

Release 1.3 is a new layout on release 1.2's outline, floorplan, clocks and locked limits. Its RTL
is release 1.2's (with the `status_drop` rule now part of the sources) and two repairs:

- `in_ready` closes as soon as either reset pin falls. A third reset synchronizer,
  `u_core_reset_ingest`, on `clk_ingest` and fed by `rst_core_n`, gates it beside the ingest
  reset's own, so no beat transfers at an ingest edge after `rst_core_n` falls (the bench's
  `resets_core_sweep` took 96 beats over 48 phases on the RTL before, and none now);
- with four lanes the transform starts points at least 13 cycles apart in place of 16, and four
  lanes fed one pair a point retire 62.500 pairs per 1,000 cycles in place of 58.393 (`lane_rate`
  with 16 points a column); the default build of three lanes is unchanged.

The constraints bound the end of the bank clear (`u_core_ready_sync`) like the other ingest-side
synchronizers in both modes, and `shift.sdc` names `scan_en` as the clock gates' test enable. Each reset
pin's path to `in_ready`, which runs through a synchronizer's preset pin, is timed in the flow and
by `scripts/reset_in_ready.tcl` against 900 ps inside the block (2.0 ns with the port's output
delay), and not by sign-off (see Open).

Closed:

- the reset repair, with the bench's new `in_ready` rules, `resets_core_sweep`, and the ingest
  unit bench's `core_phase`;
- the four-lane rate, with `lane_rate` at three and four lanes (`tb/lanes_run.sh`) and the
  transform unit bench's `single` case, all in CI;
- the crossing bound on the end of the bank clear, in `func.sdc`, `shift.sdc` and so in the
  hand-off SDC;
- the reset pins' arcs to `in_ready` in the boundary models, checked by `make model-compare`, and
  the integration note's account of what each reset reaches;
- the interface, specification and verification guide: fourteen gaps and two false statements,
  and the reset and rate text above;
- a core reset while a finished FRAME job waits for its entry: `resets_phase` now resets the core,
  and both domains, in that state and plays `short` after it, and it fails on an RTL copy whose
  interpolator keeps that wait across the reset (`runs/2026-12-26-frame-reset.rst`).

Open:

- sign-off's `rtl` check fails on release 1.3's build, on 5,463 registers' next states and the
  FIFO register files' read enables. Of 19 synthesized variants it passed only on release 1.2's
  RTL and on 1.3's without the reset repair, and an unused reset synchronizer added to the latter
  made it fail on 6,104 lane, interpolator and transform registers against the same netlist, while
  `equiv`, `gatesim` and the lockstep bench pass. It is listed as a tool row in `tb/pending`, so
  the release is not signed off;
- the reset pins' paths to `in_ready` are not timed by sign-off: they run through the
  synchronizers' preset pins, and sign-off's one-period bound on reset inputs leaves 150 ps after
  the port's 1.1 ns output delay, where the routed paths take 556 ps (`rst_ingest_n`) and 510 ps
  (`rst_core_n`) at the slow corner; the flow and `make reset-paths` hold them to 900 ps, listed
  in `tb/pending`;
- `signoff run --release` gives SIGNOFF FAIL on `rtl` alone (28 passed), since a release allows
  no open item;
- the clock trees carry 1,660 dummy loads from the tree builder (201 um2, 1.3% of the cell area).
  A tree built without them held timing at global route; it is proposed for the next layout and
  is not in the flow (`runs/2026-12-26-cts-dummy-loads.rst`).

A second build (`make signoff NUM_CORES=8` on a fresh clone of 82ab8a0, run record
`runs/2026-12-26-second-build.rst`) gave every stage's result equal to the release build's, from
`1_synth.v` through `7_eco.odb`, its GDS and every hand-off view, the Liberty models included,
and sign-off there wrote the same verdict and the same `signoff.csv`.

Scripts and patches that the release 1.3 layout no longer runs stay in the tree, outside the build
and CI:

- the lane-column floorplan and its targets (`scripts/lane_report.py`,
  `scripts/release_targets.py`, `make release-targets`) run at commit 5c97321, whose
  `macro_place.tcl` draws the column;
- the `status_drop` functional ECO of release 1.2 (`eco/status_drop`, `make eco-patch
  ECO=status_drop`) runs at commit c76cf16;
- `eco/resize_example` names a cell of commit 5c97321's netlist, so it applies only to that base
  (`make eco-patch ECO=resize_example`); it has not been run.

## Targets and results

The table gives release 1.1's signed-off figures: `signoff`'s own, on `7_eco.odb` of the fourth
flow run (`runs/2026-12-23-fourth-signoff.rst`, commit 46867ad), unless the row names another run.
Release 1.3's build, which sign-off leaves open only on `rtl`, gave setup +23.3 ps (func, SS), hold
+8.2 ps at FF, 116.4 mW at TT, 15,677.8 um2 of cells, 781,454 um of wire, IR drop 1.80%, clock pin
slew 39.5 ps, 46.875 pairs per 1,000 cycles and a 4-cycle loop on RTL and on the routed netlist,
coverage 99.55% and 98.85%, mutants 26 of 30 and 19 of 20, and the boundary models within 2 ps of
flat timing on 4 x 4,380 arcs (`runs/2026-12-25-release13-build.rst`).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1.25 ns, no violation | +5.6 ps (func), +483 ps (shift) | fourth sign-off |
| Ingest clock | 2.5 ns | met, in the figure above | fourth sign-off |
| Hold at SS, TT and FF | no violation | +21.1 ps at SS, +13.5 ps at TT, +7.0 ps at FF | fourth sign-off |
| Sustained throughput | at least 46.875 pairs / 1,000 cycles | 46.875 on RTL and on the routed netlist | bench and gatesim, fourth sign-off |
| Depth-test loop, grant to write | at most 4 cycles | 4 on RTL and on the routed netlist | bench and gatesim, fourth sign-off |
| Starting utilization | 56% | 55.65% with flops at scan size | `floorplan`, CI floorplan check |
| Outline | width 1.5 x height, fixed at RTL freeze, at most 44,232 um2 | 257.58 x 171.72 um die (44,232 um2), 253.26 x 167.40 um core | fourth sign-off (goals) |
| Planned size | about 50,000 instances | 105,315 cells at synthesis, 115,100 placed | fourth sign-off |
| SLVT share | at most 35% of cells | 8.4% of logic cells | `scripts/layout_targets.tcl`, fourth run |
| Signal layers | M1 to M7, M8 and M9 power only | 0 um of signal wire on M8 and M9, 767 mm in all | fourth sign-off (routing) |
| Static IR drop | at most 3% per rail | VDD 1.60%, VSS 1.80% | fourth sign-off (ir) |
| DRC and LVS | no class beyond a stock block's | none beyond stock in 94 of 468 windows, LVS clean | fourth sign-off |
| Clock slew | at most 60 ps at TT | 50.7 ps | fourth sign-off (clocks) |
| Port register skew | 5% of the period | passes | fourth sign-off (clocks) |
| Clock insertion at the registers | at most 500 ps and 250 ps (own budget) | 318 ps on `clk_core`, 66 ps on `clk_ingest` at SS | `scripts/layout_targets.tcl`, fourth run |
| Scan chains | 8, chain 0 on `clk_ingest` | 15 flops in chain 0, 2,402 or 2,403 in chains 1 to 7, all shift | `scripts/scan_shift.sh` on `7_eco.v` |
| Four-state reset | no unknown control output | pass | `scripts/fourstate_reset.sh`, fourth run |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.9% of branches | fourth sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20 | fourth sign-off |
| Power on the workload | for the IR analysis | 116.6 mW at TT (sign-off's power corner), 87.9 mW of it in the macros (estimate) | fourth sign-off (power) |
| Boundary models against flat timing | within 5 ps, every signal port, both corners | within 2.0 ps on 4 x 4,368 arcs | `make model-compare`, fourth run |

## Using the repository

You need the machine's `signoff` command (the project's sign-off tool), OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog,
Python 3 and, for `make model` only, the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its gate, the lane bench (`tb/lanes_run.sh`), the ingest and transform unit benches, `signoff run --early` on the placed database and the floorplan check |
| `make place`, `make cts`, `make route`, `make final` | the flow up to that stage; a stage runs again only when the content of an input has changed |
| `make eco` | the timing ECO on the routed database, `build/flow/7_eco.odb` and `.gds`, the database that sign-off judges; it repairs only true violations and leaves a clean database unrouted |
| `make views` | the hand-off views under `build/flow/views`, written from `7_eco.odb`, with the late and early boundary models of each corner |
| `make model-compare` | the boundary timing models against flat timing at every signal port, both corners, two slews and three loads (`scripts/model_compare.sh`) |
| `make eco-source ECO=NAME`, `make eco-synth ECO=NAME` | a functional ECO's source patches in `eco/NAME` applied to a copy of the sources, and that copy synthesized |
| `make eco-patch ECO=NAME` | the gate-level patch `eco/NAME/netlist.eco` applied to `7_eco.odb`, giving `build/eco/NAME/flow/8_eco.odb` and `.gds` |
| `make signoff` | a clean rebuild through the views, `signoff run --record` on `signoff/themisto_ldp.toml`, the model comparison, the own scripts below, `make reset-paths`, `make hold-report` and `make lockstep` |
| `make signoff-checks` | the same on the build as it stands, after rerunning every stage whose inputs changed |
| `make reset-paths` | each reset pin's path to `in_ready` on `7_eco.odb` at the slow and fast corners, with the preset and clear arcs that sign-off leaves off, against 900 ps inside the block (`scripts/reset_in_ready.tcl`) |
| `make lockstep` | the bench on the RTL and `7_eco.v` side by side, every output compared at every clock edge (`tb/lockstep/lockstep_run.sh`); it stands in for sign-off's `rtl` check |
| `make hold-report` | hold-repair cells by stage and endpoint class, with the flow-against-sign-off gap of each class (`scripts/hold_report.tcl`) |
| `bash tb/lanes_run.sh` | the top-level bench at three and four lanes (`LANES_LIST`): `lane_rate`, `resets_core_sweep` and the four reset runs |
| `make scan` | the scan shift run through every chain of `7_eco.v` (`scripts/scan_shift.sh`) |
| `make model` | the Murphi model of the depth-test loop (outside CI) |
| `scripts/fourstate_reset.sh` | the four-state reset run in Icarus |
| `TARGET_DB=7_eco.odb openroad -no_init -exit scripts/layout_targets.tcl` | SLVT share, routed utilization and clock insertion on the signed-off database |
| `python3 model/gen_cases.py` | regenerates the bench's cases in `tests/cases` |

`build/` holds every generated file and is never committed. Detailed routing needs about 40 GB
of memory. The scan shift run is zero-delay and two-state and drives both clocks from one tester
clock, and the DRC check samples 94 of the die's 468 windows. CI (`.ci/run`) runs the bench,
coverage and mutants beside the flow through placement, the lane bench and the two unit benches.
On clean clones with an empty `HOME` its 8 steps passed in 2,357 s (3353cf7, beside other
synthesis and simulation runs), in 2,630 s (438d4c7, alone, the flow through placement taking
2,201 s of it) and in 2,359 s (800653b, beside a sign-off run).

## Documents

- `doc/specification.rst`: the design, its units, arithmetic, loop, resets, clocking, size and
  RTL freeze.
- `doc/interface.rst`: ports, packets, bands, resets and every ordering case, for verification.
- `doc/integration.rst`: views, the memory release and the rebank figures, clocks, resets, scan
  and power for the chip integration.
- `doc/lane_schedule.rst`: the lane's schedule table.
- `doc/floorplan.rst` and `doc/flow.rst`: the floorplan, pins, power grid and flow stages.
- `doc/verification.rst`: the testbench, its runs and the own scripts.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/release_notes.rst`: what releases 1.0 to 1.3 contain, their figures and open items.
- `runs/`: the table of runs and a record of each run that decided something.
