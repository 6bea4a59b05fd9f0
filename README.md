# Themisto-LDP

Themisto-LDP is the lidar deskew and camera projection engine of a robotaxi sensor-fusion SoC.
It takes lidar points, IMU pose samples and configuration packets on one 128-bit stream at
400 MHz, places every point in the pose frame at its firing time, projects it into up to two of
eight cameras with a rolling-shutter correction in binary32 arithmetic, keeps the nearest depth
of each image cell in a z-buffer per camera, and streams each camera's buffer out as a band at
800 MHz. It is one flat block on ASAP7 with 22 SRAM macros, after the memory release that
withdrew the 256x64 shape: each camera's z-buffer is two 128x64 banks.

![Units of the routed block](runs/pictures/units.png)

The picture shows release 1.2's signed-off database, with each standard cell coloured by its unit
and each SRAM macro drawn darker in the same colour, with the lane or depth index on it. Only
registers and macros keep their unit's name after synthesis, so every other cell is given the unit
of the registers it feeds. Clock tree and repair buffers are grey. Ingest and the decoder lie west
by the ingest port, the transform in the centre-west, the pose history and interpolator along the
north edge, and the eight depth units with their sixteen z-buffer banks in the east beside the
band port. No lane lies next to its own calibration RAM. Release 1.3 puts the lanes in a column
between the transform and the array, each around its own RAM
(`runs/pictures/lanes_column_placed.png`, after placement). `openroad -python -exit scripts/layout_picture.py DATABASE PNG` draws the picture
from any placed or routed database and prints each unit's centroid.

**Status: release 1.3 is not signed off. Its release build was still in detailed routing when
this landed.** Releases 1.1 and 1.2 were signed off before it (SIGNOFF PASS,
`doc/release_notes.rst`). The RTL is frozen with its outline, and release 1.3 changes no RTL beyond
release 1.2's `status_drop` rule, which is now part of the sources (see the specification, section
Change record).

Release 1.3 is a new base on the same outline, clocks, constraints and locked limits, built to
draw less power and use less cell area and wire. Its release build is one
`make signoff NUM_CORES=8` on a fresh clone of commit 5c97321 with no build folder
(`runs/2026-12-25-release13.rst`). It passed synthesis, placement, the clock trees and global
route (no overflow, setup +2.3 ps and hold +15.0 ps in the flow's timing), and its detailed route
converged more slowly than release 1.2's: 641 violations were left after pass 15, where
release 1.2's route was clean after pass 6. Commits after 5c97321 change only records,
documents, the list of open items and an example ECO patch.

Closed:

- the lanes are held in a column between the transform and the z-buffer array during global
  placement, each around its own calibration RAM, and all nine lane checks of
  `scripts/lane_report.py` pass on the placed database, and the nets between each lane and its
  RAM (read data, address and enables) fell from 13.7 mm routed to 4.2 mm of half-perimeter;
- the scan chains are ordered along the clock tree's leaves after the tree is built, and the
  hold-repair cells after global route fell from 7,825 to 3,349 (2,472 at the tree stage and 877
  at global route, against 4,875 and 2,950; `runs/2026-12-25-hold-classes.rst`);
- the scan stitch deletes its tie cells in name order, and two builds gave equal databases from
  synthesis to `5_1_global_route.odb`;
- the outline is fixed at its frozen size in `floorplan.tcl`, which prints the derivation as a
  check only;
- the `status_drop` ECO has left `make signoff` and CI, its changes are part of the sources, and
  the bench passes on them (15 of 15 items, 46.875 pairs per 1,000 cycles, loop 4 cycles); CI
  passed 5 of 5 steps on a clean clone of c9c5d34 in 2,300 s.

Release 1.3's own targets are held by `scripts/release_targets.py` against release 1.2's row in
`runs/signoff.csv`, after sign-off. It has not run on release 1.3 yet. What the build has shown:

| Target of release 1.3 | Release 1.2 | Release 1.3 so far |
|---|---|---|
| `power_mw` at most 115.5 | 116.573 (28.674 in standard cells) | not measured |
| `cell_area_um2` at most 15,720 | 16,001.2 | not measured |
| `wire_length_um` at most release 1.2's | 767,186 | 818,126 in the unfinished detailed route, listed in `tb/pending` |
| lane-to-RAM nets at most half of release 1.2's | 13,726.6 um routed | 4,180 um of half-perimeter after placement |
| `setup_slack_ns` (func, SS) at least +4.3 ps | +4.3 ps | +2.3 ps in the flow's timing after global route |
| hold-repair cells at most 3,800 | 7,825 | 3,349 after global route |
| lane checks | 3 of 9 pass | 9 of 9 pass after placement |

Open:

- release 1.3's detailed route, the timing ECO, the views and boundary models, sign-off, the own
  scripts, `make release-targets` and `signoff run --release`;
- the functional ECO stage on the new base (`eco/resize_example`, and a patch whose name matches
  nothing) has not run;
- the second build's databases from `5_2_route.odb` to `7_eco.odb`;
- the wire-length target is missed in every floorplan tried (`tb/pending`,
  `runs/2026-12-25-lane-floorplan.rst`), and setup after global route is below its target;
- the integration note's comparison of release 1.3's boundary models with release 1.2's;
- CI takes about 38 minutes against its 20-minute aim (2,300 s beside the release build).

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
coverage and mutants beside the flow through placement and took 2,300 s on a clean clone of
c9c5d34, with global placement 1,323 s of it, while the release build ran beside it.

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
