# Lockstep simulation of the RTL and the netlist

The lockstep check runs the top-level testbench on a wrapper that holds the RTL top (`themisto_ldp_rtl`) and a gate-level netlist top (`themisto_ldp_netlist`) side by side. Both copies take the same inputs, and the wrapper ports are driven by the netlist, so the bench checks judge the netlist while the wrapper compares it with the RTL. It takes the place of a formal RTL-to-netlist comparison, which cannot be used on this design.

## Running

You start a run from the repository root:

```
NETLIST=build/flow/7_eco.v BUILD=build/lockstep THREADS=4 bash tb/lockstep/lockstep_run.sh
```

| Variable | Default | Use |
| --- | --- | --- |
| `NETLIST` | `build/flow/7_eco.v` | netlist under test |
| `BUILD` | `build/lockstep` | copies, Verilator build and logs |
| `THREADS` | 4 | Verilator jobs, and simulations run at once |
| `SELECT` | `.` | regular expression that picks runs by their plusargs |
| `TIME_LIMIT` | 3600 | seconds a simulation may take |
| `DAMAGE` | 0 | 1 damages the netlist copy (see below) |

The script renames the top module of each copy on its `module themisto_ldp` line and stops if that does not happen exactly once. It leaves out the pinless filler, decap and tap cells and builds the cell models from the ASAP7 TT Liberty with `scripts/cell_models.sh`, the same models that the scan shift run uses. The runs are every plusarg line of the bench in `design.json` plus `+test=resets_core_sweep +seed=12`. Run number N is given `+verilator+rand+reset+2 +verilator+seed+N`, so the two copies start from different random states that can be repeated.

A run passes only if the bench prints `BENCH PASS` and the wrapper prints `LOCKSTEP PASS`. A time-out, a crash, a simulator error or a missing or unparsed summary fails the run. The script exits non-zero if any run failed.

## Comparison

The wrapper compares the outputs at every falling edge of `clk_core` and of `clk_ingest`.

| Output | Compared |
| --- | --- |
| `in_ready`, `out_valid`, `status_*` | at every compared edge |
| `out_data`, `out_last` | while `out_valid` is high in both copies |
| `scan_out` | never, because the RTL ties it low and the netlist carries the scan chains |

Comparison starts at the first falling edge at which both reset pins are high, once each pin has been low at a rising edge of both clocks. The reset synchronizers hold the domain reset for two more rising edges after the pin rises, so every register with a reset is in its reset state by then. The pins are sampled at clock edges, not watched for events, because the bench raises both pins at time zero and that zero-length pulse resets nothing.

The wrapper prints the first 20 mismatches with time, clock, port and both values, and ends with one summary line. This one is from `+test=workload +seed=1` on release 1.3's routed netlist:

```
LOCKSTEP PASS: 42177 edges compared (clk_core 28118, clk_ingest 14059) from 21.250 ns, 0 mismatches on 0 edges, test_mode high on 0, scan_en high on 0
```

A run with no compared edge fails. The summary also counts the compared edges at which `test_mode` or `scan_en` was high. In the bench, `scan_en` is tied low and only the `resets_crossing` test raises `test_mode`.

The bank models add every depth write to a counter in `ldp_bench_pkg` that the bench checks. With two copies each write would be counted twice, so the wrapper clears `is_bank` in the RTL banks and the counter follows the netlist.

## Damaged netlist

With `DAMAGE=1` the script turns the AND3 that forms `in_ready` (instance `_181886_`) into an OR3 in the netlist copy. The instance exists in release 1.3's synthesized and routed netlists, and the script stops if it is missing. Use a separate `BUILD` so that the good build is kept. Every run must then end in `LOCKSTEP FAIL`.

## Limits

The check compares outputs only, on the stimulus of the bench, so it is not a proof of equivalence. Internal state that differs without reaching an output is not seen. The simulation has zero delay and two states, so timing, glitches and unknown values are outside it, and the synchronizers never go metastable. The memory macros, the ICG and the asynchronous flop use the same hand models in both copies, so a fault in those models is common to both. Scan shifting is left to the scan shift run.
