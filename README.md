# Themisto-LDP

Themisto-LDP is the lidar deskew and camera projection engine of a robotaxi sensor-fusion SoC.
It takes lidar points, IMU pose samples and configuration packets on one 128-bit stream at
400 MHz, places every point in the pose frame at its firing time, projects it into up to two of
eight cameras with a rolling-shutter correction in binary32 arithmetic, keeps the nearest depth
of each image cell in a z-buffer per camera, and streams each camera's buffer out as a band at
800 MHz. It is one flat block on ASAP7 with 22 SRAM macros, after the memory release that
withdrew the 256x64 shape: each camera's z-buffer is two 128x64 banks.

![Placed layout](runs/pictures/placed.png)

**Status: not signed off.** The RTL is complete and passes its testbench and the mutant check.
The design is placed on its floorplan and meets timing at the slow corner with ideal clocks.
Clock trees, routing, GDS, coverage, gate-level runs and a full `signoff` run are still to come,
so most of sign-off has not been run yet. Every miss that a run finds will stand in
`signoff/pending` with its figure.

## Targets and results

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 800 MHz (1.25 ns) | setup slack after placement: see `runs/README.md` | `place` |
| Ingest clock | 400 MHz (2.5 ns) | see `runs/README.md` | `place` |
| Sustained throughput | at least 46.875 pairs / 1,000 cycles | 46.875 on RTL | bench `+test=workload` |
| Depth-test loop, grant to write | at most 4 cycles | 4 on RTL | bench `+test=workload` |
| Throughput measurement seen to fail | below 46.875 with a gap | 45.247 | bench `+test=workload_gap` |
| Starting utilization | 56% | 55.65% with flops at scan size | `floorplan` |
| Outline | width 1.5 x height | 257.58 x 171.72 um die | `floorplan` |
| Planned size | about 50,000 instances | 105,089 cells at synthesis | `synth` |
| SLVT share | at most 35% of cells | 10.9% at synthesis | `synth` |
| Signal layers | M1 to M7 | set in the flow | not yet routed |
| Static IR drop | at most 3% per rail | not yet run | |
| Setup at SS with OCV, hold at SS and FF | no violation | not yet run on a routed design | |
| Scan chains | 8, chain 0 on `clk_ingest` | 15 flops in chain 0, 7 x 2,402 in chains 1 to 7 | `place` |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20 | `signoff --only mutants` at 9897898 |

The throughput and loop figures on the routed netlist, which the hand-off note needs, come with
the first routed run.

## Using the repository

You need the machine's `signoff` command (the project's sign-off tool), OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog,
Python 3 and, for `make model` only, the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): `signoff run signoff/themisto_ldp.toml --only lock,design,bench`, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make place` | synthesis, floorplan, power grid, scan swap, placement and scan stitch |
| `make signoff` | a clean rebuild to GDS and views, then `signoff run` |
| `make model` | the Murphi model of the depth-test loop (outside CI) |
| `scripts/fourstate_reset.sh` | the four-state reset run in Icarus |
| `python3 model/gen_cases.py` | regenerates the bench's cases in `tests/cases` |

`build/` holds every generated file and is never committed.

## Documents

- `doc/specification.rst`: the design, its units, arithmetic, loop, resets, clocking and size.
- `doc/interface.rst`: ports, packets, bands, resets and every ordering case, for verification.
- `doc/lane_schedule.rst`: the lane's schedule table.
- `doc/floorplan.rst` and `doc/flow.rst`: the floorplan, pins, power grid and flow stages.
- `doc/verification.rst`: the testbench and its runs.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `runs/`: the table of runs and a record of each run that decided something.
