# Themisto-LDP

Themisto-LDP is the lidar deskew and camera projection engine of a robotaxi sensor-fusion SoC.
It takes lidar points, IMU pose samples and configuration packets on one 128-bit stream at
400 MHz, places every point in the pose frame at its firing time, projects it into up to two of
eight cameras with a rolling-shutter correction in binary32 arithmetic, keeps the nearest depth
of each image cell in a z-buffer per camera, and streams each camera's buffer out as a band at
800 MHz. It is one flat block on ASAP7 with 22 SRAM macros, after the memory release that
withdrew the 256x64 shape: each camera's z-buffer is two 128x64 banks.

![Routed layout](runs/pictures/routed.png)

**Status: not signed off.** RTL is frozen with its outline (see the specification). The full
design is routed to GDS by the flow's own stages, and a full `signoff` run in both modes passes
every check but three, which stand in `signoff/pending` with their figures: hold on six scan
paths by up to 11.7 ps, one clock pin at 81 ps of slew against 60, and 17 pins at 0.328 ns
against the fast corner's 0.32 ns. The ECO stage meant for them stopped in detailed routing
(DRT-1231) and its retry has not been run, so the final database is the one judged and handed
off.

## Targets and results

Figures after routing are `signoff`'s own, on the final database of the second sign-off run
(`runs/2026-12-23-second-signoff.rst`, commit 61acb13), unless the row names another run.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1.25 ns, no violation | +8.5 ps (func), +1,087 ps (shift) | second sign-off |
| Ingest clock | 2.5 ns | met, in the figure above | second sign-off |
| Hold at SS and FF | no violation | -11.7 ps at SS, -9.2 ps at FF, 6 scan `SI` endpoints (open) | second sign-off |
| Sustained throughput | at least 46.875 pairs / 1,000 cycles | 46.875 on RTL and on the routed netlist | bench and gatesim, second sign-off |
| Depth-test loop, grant to write | at most 4 cycles | 4 on RTL and on the routed netlist | bench and gatesim, second sign-off |
| Starting utilization | 56% | 55.65% with flops at scan size | `floorplan`, CI floorplan check |
| Outline | width 1.5 x height, fixed at RTL freeze | 257.58 x 171.72 um die, 253.26 x 167.40 um core | CI floorplan check |
| Planned size | about 50,000 instances | 105,315 cells at synthesis, 112,276 placed | second sign-off |
| SLVT share | at most 35% of cells | 8.6% of logic cells | `scripts/layout_targets.tcl`, second sign-off database |
| Signal layers | M1 to M7, M8 and M9 power only | 0 um of signal wire on M8 and M9 | second sign-off (routing) |
| Static IR drop | at most 3% per rail | VDD 1.60%, VSS 1.80% | second sign-off (ir) |
| DRC and LVS | no class beyond a stock block's | none beyond stock in 94 of 468 windows, every wire and pin traced | second sign-off, GDS streamed again |
| Clock slew | at most 60 ps at TT | 81 ps at 1 of 16,870 pins (open) | second sign-off (clocks) |
| Port register skew | 5% of the period | 42.6 ps on `clk_core`, 0.4 ps on `clk_ingest` at SS | second sign-off (clocks) |
| Clock insertion at the registers | at most 500 ps and 250 ps (own budget) | 318 ps on `clk_core`, 66 ps on `clk_ingest` at SS | `scripts/layout_targets.tcl` |
| Scan chains | 8, chain 0 on `clk_ingest` | 15 flops in chain 0, 2,402 or 2,403 in chains 1 to 7, all shift | `scripts/scan_shift.sh` on the final netlist |
| Four-state reset | no unknown control output | pass | `scripts/fourstate_reset.sh` |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.9% of branches | second sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20 | second sign-off |
| Power on the workload | for the IR analysis | 116.5 mW at SS, 87.9 mW of it in the macros (estimate) | second sign-off (power) |

## Using the repository

You need the machine's `signoff` command (the project's sign-off tool), OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog,
Python 3 and, for `make model` only, the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its gate, `signoff run --early` on the placed database and the floorplan check |
| `make place`, `make cts`, `make route`, `make final` | the flow up to that stage; a stage runs again only when the content of an input has changed |
| `make eco` | the timing ECO on the routed database, `build/flow/7_eco.odb` and `.gds`; its one run stopped in detailed routing, and the retry added since has not been run |
| `make views` | the hand-off views under `build/flow/views` |
| `make signoff` | a clean rebuild to the final database and views, then `signoff run` and the own scripts below; about three hours on 8 threads |
| `make scan` | the scan shift run through every chain of the final netlist (`scripts/scan_shift.sh`) |
| `make model` | the Murphi model of the depth-test loop (outside CI) |
| `scripts/fourstate_reset.sh` | the four-state reset run in Icarus |
| `TARGET_DB=6_final.odb openroad -no_init -exit scripts/layout_targets.tcl` | SLVT share, routed utilization and clock insertion on the final database |
| `python3 model/gen_cases.py` | regenerates the bench's cases in `tests/cases` |

`build/` holds every generated file and is never committed. Detailed routing needs about 40 GB
of memory.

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
- `runs/`: the table of runs and a record of each run that decided something.
