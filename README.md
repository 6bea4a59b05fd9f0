# Themisto-LDP

Themisto-LDP is the lidar deskew and camera projection engine of a robotaxi sensor-fusion SoC.
It takes lidar points, IMU pose samples and configuration packets on one 128-bit stream at
400 MHz, places every point in the pose frame at its firing time, projects it into up to two of
eight cameras with a rolling-shutter correction in binary32 arithmetic, keeps the nearest depth
of each image cell in a z-buffer per camera, and streams each camera's buffer out as a band at
800 MHz. It is one flat block on ASAP7 with 22 SRAM macros, after the memory release that
withdrew the 256x64 shape: each camera's z-buffer is two 128x64 banks.

![Units of the routed block](runs/pictures/units.png)

The picture shows the third run's signed-off database, whose placement the fourth run repeats cell for cell, with each standard cell coloured by its unit and each
SRAM macro drawn darker in the same colour, with the lane or depth index on it. Only registers and
macros keep their unit's name after synthesis, so every other cell is given the unit of the
registers it feeds. Clock tree and repair buffers are grey. Ingest and the decoder lie west by
the ingest port, the transform in the centre-west, the pose history and interpolator along the
north edge, the eight depth units with their sixteen z-buffer banks in the east beside the band
port, the crossbar between the lanes and the banks, and two of the three lanes along the south
edge. No lane's logic lies next to its own calibration RAM, and lane 0's lies among the depth
banks. `openroad -python -exit scripts/layout_picture.py DATABASE PNG` draws the picture from any
placed or routed database and prints each unit's centroid.

**Status: releases 1.1 and 1.2 are signed off (SIGNOFF PASS). Release 1.2 is the `status_drop`
ECO.** RTL is frozen with its outline (see the specification).

Release 1.1: one `make signoff NUM_CORES=8` on a fresh clone of commit 46867ad rebuilt the block
from synthesis through the ECO stage, the views and the boundary timing models, and ended with
status 0 after 3 h 19 min: `signoff run --record` gave SIGNOFF PASS (28 checks),
`make model-compare` passed on every signal port at both corners (4 x 4,368 arcs within 2.0 ps),
and the scan shift, four-state reset and layout target scripts passed
(`runs/2026-12-23-fourth-signoff.rst`). `signoff run --release` on the same build gave SIGNOFF
PASS (29 checks passed, its figures equal to the record in 20 of 20 items). Release 1.1 stays
buildable: `make eco` rebuilds its database and `make signoff-base` signs it off. The table below
gives its figures.

Release 1.2 changes one rule: a pair that fails the exact frustum test no longer sets
`status_drop`, because on release 1.1's RTL ordinary traffic set the bit with no fault
(`runs/2026-12-24-status-drop-bench.rst`). The RTL and test changes are patches in
`eco/status_drop`, applied to a copy of the frozen sources, and the layout change is a gate-level
patch on release 1.1's routed database (`make eco-patch`, `doc/flow.rst`, section Functional ECO).
Its figures come from one `make signoff NUM_CORES=8` on a fresh clone of commit c76cf16, with no
build folder (`runs/2026-12-24-release12-uninterrupted.rst`). It rebuilt the base, applied the
ECO, wrote the views and boundary models, ran sign-off and the own scripts without a stop, and
ended with status 0 after 4 h 10 min 58 s (largest process 40.3 GB). `signoff run --release` on
the same build then gave SIGNOFF PASS (30 checks passed, lock among them, its figures equal to
the record in 20 of 20 items). Commits after c76cf16 change only records and documents. Closed:

- the new bench run fails on release 1.1's RTL and passes on the ECO copy, with coverage 99.55% /
  98.85% and mutants 26 of 30 / 19 of 20;
- the ECO stage routes only the patch's nets, with every other net held as special wires, checks
  them with the router's checker on the ordinary database, and routes a neighbour net too when a
  marker comes back at a pin; on the release base it routed the five patch nets and `_079147_`,
  moved no cell and removed one, in 20 min 51 s at 9.7 GB when it ran alone (against 2 h 42 min
  for the base's rebuild, with 40.3 GB in detailed routing);
- the ECO stage repeats: on each of the two base builds its runs gave byte-identical databases;
- `signoff run --record` gave SIGNOFF PASS (29 checks, frozen, equiv against the new RTL
  resynthesized, rtl, routing, drc and lvs among them; cells added 0, removed 1, moved 0, nets
  rerouted 7, setup +4.3 ps, hold +20.9 / +13.5 / +7.0 ps), and `make model-compare` (within
  2.0 ps), scan shift, four-state reset and layout targets passed; `runs/signoff.csv` holds its
  figures;
- detailed routing repeats on one global-route database: this clone's route equals the earlier
  fresh clone's byte for byte, from the same global-route database;
- a patch's `remove` and `resize` can state the cell's present master after `was`;
- the boundary models moved only in `status_drop`'s clock-to-output arc, by 0.53 to 1.30 ps,
  against the same clone's base models.

Open:

- two builds of the base can differ from the scan stitch on, because it deletes the scan outputs'
  tie cells in the order of their memory addresses; the nets created next then take other ids,
  and the detailed router, which reads nets in id order, gives another route; deleting them in
  name order repeated in five of five runs of the stage, but is not in the flow, since it would
  change release 1.1's base;
- CI takes about 34 minutes against its 20-minute aim.

## Targets and results

Figures after routing are `signoff`'s own, on `7_eco.odb` of the fourth flow run
(`runs/2026-12-23-fourth-signoff.rst`, commit 46867ad), unless the row names another run.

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
| `make test` | what CI runs (`.ci/run`): `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its gate, `signoff run --early` on the placed database and the floorplan check |
| `make place`, `make cts`, `make route`, `make final` | the flow up to that stage; a stage runs again only when the content of an input has changed |
| `make eco` | the timing ECO on the routed database, `build/flow/7_eco.odb` and `.gds`, the database that sign-off judges; it repairs only true violations and leaves a clean database unrouted |
| `make views` | the hand-off views under `build/flow/views`, written from `7_eco.odb`, with the late and early boundary models of each corner |
| `make model-compare` | the boundary timing models against flat timing at every signal port, both corners, two slews and three loads (`scripts/model_compare.sh`) |
| `make eco-source ECO=NAME`, `make eco-synth ECO=NAME` | a functional ECO's source patches in `eco/NAME` applied to a copy of the sources, and that copy synthesized |
| `make eco-patch ECO=NAME` | the gate-level patch `eco/NAME/netlist.eco` applied to `7_eco.odb`, giving `build/eco/NAME/flow/8_eco.odb` and `.gds` |
| `make signoff` | a clean rebuild through the views, `signoff run --record` on `signoff/themisto_ldp.toml`, the model comparison, the own scripts below and `make release-targets` |
| `make signoff-checks` | the same on the build as it stands, after rerunning every stage whose inputs changed |
| `make release-targets` | hold-repair cells by stage and class with the flow-against-sign-off gap (`scripts/hold_report.tcl`), the lane placement checks (`scripts/lane_report.py`) and release 1.3's targets against release 1.2 (`scripts/release_targets.py`) |
| `make scan` | the scan shift run through every chain of `7_eco.v` (`scripts/scan_shift.sh`) |
| `make model` | the Murphi model of the depth-test loop (outside CI) |
| `scripts/fourstate_reset.sh` | the four-state reset run in Icarus |
| `TARGET_DB=7_eco.odb openroad -no_init -exit scripts/layout_targets.tcl` | SLVT share, routed utilization and clock insertion on the signed-off database |
| `python3 model/gen_cases.py` | regenerates the bench's cases in `tests/cases` |

`build/` holds every generated file and is never committed. Detailed routing needs about 40 GB
of memory. The scan shift run is zero-delay and two-state and drives both clocks from one tester
clock, and the DRC check samples 94 of the die's 468 windows. CI (`.ci/run`) runs the bench,
coverage and mutants beside the flow through placement and took 1,838 s on a clean clone of
dd4e224 (global placement alone 1,035 s of it).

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
- `doc/release_notes.rst`: what releases 1.0, 1.1 and 1.2 contain, their figures and open items.
- `runs/`: the table of runs and a record of each run that decided something.
