#!/usr/bin/env bash
# Scan shift run on the routed netlist
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
netlist=${NETLIST:-build/flow/7_eco.v}
chains=${CHAINS:-build/flow/scan_chains.tcl}
build=${BUILD:-build/scan_shift}
threads=${THREADS:-4}
margin=512
start=$SECONDS

fail() {
  echo "scan_shift: FAIL: $*"
  exit 1
}

# Check the tools and inputs
for tool in yosys verilator python3 tclsh; do
  command -v "$tool" > /dev/null || fail "$tool is not on the PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$netlist" ] || fail "missing netlist $netlist"
[ -f "$chains" ] || fail "missing chain listing $chains"
mkdir -p "$build"
echo "scan_shift: netlist $netlist, chains $chains, build $build"

# Build the cell models from the kit Liberty
bash scripts/cell_models.sh "$build" || fail "the cell models were not built"
mapfile -t liberty < "$build/liberty.txt"

# Trace the chains through the netlist and write the simulation netlist
prepare_status=0
python3 scripts/scan_shift.py prepare --netlist "$netlist" --chains "$chains" --build "$build" \
  --models "$build/cell_models.v" --hand tb/cells/*.sv tb/models/*.sv --liberty "${liberty[@]}" \
  || prepare_status=$?
[ "$prepare_status" -eq 0 ] || [ "$prepare_status" -eq 2 ] || fail "the chain trace did not run"
[ -f "$build/chains.txt" ] || fail "the chain trace wrote no table"
longest=$(awk '!/^#/ && $3 > longest {longest = $3} END {print longest + 0}' "$build/chains.txt")
[ "$longest" -gt 0 ] || fail "no chain length in $build/chains.txt"
cycles=$((longest + margin))

# Compile with Verilator, unless nothing changed since the last build
sources=(tb/ldp_bench_pkg.sv "$build/cell_models.v" tb/cells/*.sv tb/models/*.sv "$build/netlist.v"
  tb/scan/scan_cell_check.sv tb/scan/scan_shift_tb.sv)
options=(--binary --timing -j "$threads" --top-module scan_shift_tb -Mdir "$build/obj" -o scan_shift_tb
  --x-initial unique --x-assign unique --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0")
stamp=$(cat "${sources[@]}" | sha256sum | cut -c1-16)-$(echo "${options[*]}" | sha256sum | cut -c1-16)
if [ -x "$build/obj/scan_shift_tb" ] && [ "$(cat "$build/obj/stamp" 2>/dev/null)" = "$stamp" ]; then
  echo "scan_shift: reusing the Verilator build in $build/obj"
else
  echo "scan_shift: Verilator build on $threads threads (about 4 minutes)"
  rm -rf "$build/obj"
  verilator "${options[@]}" "${sources[@]}" > "$build/verilator.log" 2>&1 \
    || { tail -20 "$build/verilator.log"; fail "Verilator build (see $build/verilator.log)"; }
  echo "$stamp" > "$build/obj/stamp"
fi

# Shift from two random initial states. In two-state simulation an unknown shows up as a bit
# that differs between the runs, so a flushed chain must give the same bits in both.
traces=()
for seed in 1 2; do
  echo "scan_shift: shifting $cycles cycles, initial state seed $seed"
  "$build/obj/scan_shift_tb" +cycles=$cycles +trace="$build/trace_$seed.txt" \
    +verilator+rand+reset+2 +verilator+seed+$seed > "$build/run_$seed.log" 2>&1 \
    || { tail -20 "$build/run_$seed.log"; fail "simulation with seed $seed"; }
  grep '^scan_shift_tb' "$build/run_$seed.log"
  traces+=("$build/trace_$seed.txt")
done

# Compare every scan_out with its scan_in
check_status=0
python3 scripts/scan_shift.py check --table "$build/chains.txt" --margin "$margin" "${traces[@]}" \
  || check_status=$?
echo "scan_shift: finished in $((SECONDS - start)) s"
if [ "$prepare_status" -ne 0 ] || [ "$check_status" -ne 0 ]; then
  echo "scan_shift: FAIL"
  exit 1
fi
echo "scan_shift: PASS"
