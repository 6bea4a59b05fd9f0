#!/usr/bin/env bash
# Lockstep runs of the RTL and a gate-level netlist
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
netlist=${NETLIST:-build/flow/7_eco.v}
build=${BUILD:-build/lockstep}
threads=${THREADS:-4}
damage=${DAMAGE:-0}
select=${SELECT:-.}
time_limit=${TIME_LIMIT:-3600}
start=$SECONDS

fail() {
  echo "lockstep_run: FAIL: $*"
  exit 1
}

# Check the tools and inputs
for tool in yosys verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on the PATH"
done
[ -f "$netlist" ] || fail "missing netlist $netlist"
mkdir -p "$build"
echo "lockstep_run: netlist $netlist, build $build, $threads threads, damage $damage"

# Copy the RTL top and the netlist with their top modules renamed
rename_top() {
  local source=$1 target=$2 name=$3
  [ "$(grep -c '^module themisto_ldp\b' "$source")" -eq 1 ] || fail "$source must hold exactly one module themisto_ldp line"
  sed -E "/^module themisto_ldp\b/s//module $name/" "$source" > "$target"
  [ "$(grep -c "^module $name\b" "$target")" -eq 1 ] && [ "$(grep -c '^module themisto_ldp\b' "$target")" -eq 0 ] \
    || fail "the rename to $name did not happen exactly once in $target"
  echo "lockstep_run: $source renamed to $name in $target"
}
rename_top rtl/themisto_ldp.sv "$build/themisto_ldp_rtl.sv" themisto_ldp_rtl
rename_top "$netlist" "$build/netlist_renamed.v" themisto_ldp_netlist

# Drop the pinless cells (filler, decap, tap), which have no function and no model
pinless='^\s*[A-Za-z0-9_]+\s+\S+\s*\(\s*\)\s*;\s*$'
dropped=$(grep -cE "$pinless" "$build/netlist_renamed.v" || true)
grep -vE "$pinless" "$build/netlist_renamed.v" > "$build/netlist.v" || fail "nothing left of the netlist"
rm "$build/netlist_renamed.v"
echo "lockstep_run: dropped $dropped pinless cells"

# Damage the netlist copy on request. The AND3 that forms in_ready in release 1.3's synthesis and
# routed netlists (instance _181886_) becomes an OR3, which the check must catch.
if [ "$damage" = 1 ]; then
  [ "$(grep -cE '^\s*AND3x1_ASAP7_75t_R _181886_ \(' "$build/netlist.v")" -eq 1 ] \
    || fail "the damage target _181886_ is not in this netlist"
  sed -i -E 's/^(\s*)AND3x1_ASAP7_75t_R _181886_ \(/\1OR3x1_ASAP7_75t_R _181886_ (/' "$build/netlist.v"
  [ "$(grep -cE '^\s*OR3x1_ASAP7_75t_R _181886_ \(' "$build/netlist.v")" -eq 1 ] || fail "the damage was not applied"
  echo "lockstep_run: damaged the netlist copy, _181886_ is now OR3x1_ASAP7_75t_R"
fi

# Build the cell models
bash scripts/cell_models.sh "$build" || fail "the cell models were not built"

# Take the sources from design.json
mapfile -t rtl_files < <(python3 -c '
import json
design = json.load(open("design.json"))
print("\n".join(f for f in design["files"] if f != "rtl/themisto_ldp.sv"))
')
mapfile -t bench_files < <(python3 -c '
import json
print("\n".join(json.load(open("design.json"))["bench"]["files"]))
')
mapfile -t runs < <(python3 -c '
import json
print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))
')
runs+=("+test=resets_core_sweep +seed=12")
[ "${#rtl_files[@]}" -gt 0 ] && [ "${#bench_files[@]}" -gt 0 ] && [ "${#runs[@]}" -gt 1 ] || fail "design.json gave no sources or runs"

# Compile with Verilator, unless nothing changed since the last build
sources=("${rtl_files[@]}" "$build/themisto_ldp_rtl.sv" "$build/cell_models.v" "$build/netlist.v"
  tb/lockstep/themisto_ldp_lockstep.sv "${bench_files[@]}")
options=(--binary --timing -j "$threads" --top-module themisto_ldp_tb -Mdir "$build/obj" -o themisto_ldp_lockstep
  --x-initial unique --x-assign unique --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0")
stamp=$(cat "${sources[@]}" | sha256sum | cut -c1-16)-$(echo "${options[*]}" | sha256sum | cut -c1-16)
if [ -x "$build/obj/themisto_ldp_lockstep" ] && [ "$(cat "$build/obj/stamp" 2>/dev/null)" = "$stamp" ]; then
  echo "lockstep_run: reusing the Verilator build in $build/obj"
else
  echo "lockstep_run: Verilator build on $threads threads (several minutes)"
  build_start=$SECONDS
  rm -rf "$build/obj"
  verilator "${options[@]}" "${sources[@]}" > "$build/verilator.log" 2>&1 \
    || { tail -20 "$build/verilator.log"; fail "Verilator build (see $build/verilator.log)"; }
  echo "$stamp" > "$build/obj/stamp"
  echo "lockstep_run: built in $((SECONDS - build_start)) s"
fi

# Run one test and write its result line
run_one() {
  local name=$1 plusargs=$2 seed=$3
  local log=$build/$name.log
  local begin=$SECONDS
  local status=0
  local bench lockstep edges mismatches test_mode verdict note
  # shellcheck disable=SC2086
  timeout "$time_limit" "$build/obj/themisto_ldp_lockstep" $plusargs +verilator+rand+reset+2 +verilator+seed+$seed \
    > "$log" 2>&1 || status=$?
  bench=$(grep -oE '^BENCH (PASS|FAIL)' "$log" | tail -1 | cut -d' ' -f2 || true)
  lockstep=$(grep -E '^LOCKSTEP (PASS|FAIL):' "$log" || true)
  edges=$(sed -nE 's/^LOCKSTEP (PASS|FAIL): ([0-9]+) edges compared.*/\2/p' <<< "$lockstep")
  mismatches=$(sed -nE 's/^LOCKSTEP .* ([0-9]+) mismatches on .*/\1/p' <<< "$lockstep")
  test_mode=$(sed -nE 's/^LOCKSTEP .* test_mode high on ([0-9]+), scan_en high on ([0-9]+)$/\1\/\2/p' <<< "$lockstep")
  verdict=FAIL
  note=""
  if [ "$status" -eq 124 ]; then
    note="time-out after $time_limit s"
  elif [ "$status" -ne 0 ]; then
    note="exit status $status"
  elif [ "$(grep -cE '^LOCKSTEP (PASS|FAIL):' "$log")" -ne 1 ] || [ -z "$edges" ] || [ -z "$mismatches" ] || [ -z "$test_mode" ]; then
    note="no lockstep summary"
  elif [ -z "$bench" ]; then
    note="no bench result"
  elif grep -qE '^%(Error|Fatal)' "$log"; then
    note="simulator error"
  elif [ "$bench" = PASS ] && [[ "$lockstep" == "LOCKSTEP PASS:"* ]] && [ "$edges" -gt 0 ] && [ "$mismatches" -eq 0 ]; then
    verdict=PASS
  fi
  printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$name" "${bench:--}" "$(cut -c10-13 <<< "$lockstep")" "${edges:--}" \
    "${mismatches:--}" "${test_mode:--}" "$((SECONDS - begin))" "$verdict" "$note" > "$build/$name.result"
  echo "lockstep_run: finished $name, bench ${bench:-none}, lockstep $(cut -c10-13 <<< "$lockstep"), $((SECONDS - begin)) s, $verdict $note"
}

# Run the tests, as many at once as there are threads
names=()
number=0
for run in "${runs[@]}"; do
  number=$((number + 1))
  grep -qE -- "$select" <<< "$run" || continue
  name=$(printf 'run%02d_%s' "$number" "$(echo "$run" | tr -d '+' | tr ' =' '_-')")
  names+=("$name")
  rm -f "$build/$name.result"
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
    wait -n || true
  done
  echo "lockstep_run: starting $name ($run +verilator+seed+$number)"
  run_one "$name" "$run" "$number" &
done
wait
[ "${#names[@]}" -gt 0 ] || fail "SELECT=$select matched no run"

# Show the first mismatches and bench errors of each failed run
for name in "${names[@]}"; do
  if ! grep -q $'\tPASS\t' "$build/$name.result" 2> /dev/null; then
    echo "lockstep_run: $name, first lines of $build/$name.log"
    grep -E '^(LOCKSTEP|BENCH ERROR|%Error|%Fatal)' "$build/$name.log" | head -24 || true
  fi
done

# Print the table
passed=0
failed=0
echo
printf '%-40s %-6s %-9s %10s %10s %12s %7s  %s\n' run bench lockstep edges mismatches test/scan seconds result
for name in "${names[@]}"; do
  if [ -f "$build/$name.result" ]; then
    IFS=$'\t' read -r run_name bench lockstep edges mismatches test_mode seconds verdict note < "$build/$name.result"
  else
    bench=- lockstep=- edges=- mismatches=- test_mode=- seconds=- verdict=FAIL note="no result"
  fi
  printf '%-40s %-6s %-9s %10s %10s %12s %7s  %s %s\n' "$name" "$bench" "$lockstep" "$edges" "$mismatches" "$test_mode" \
    "$seconds" "$verdict" "$note"
  if [ "$verdict" = PASS ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done
echo
echo "lockstep_run: $passed passed, $failed failed, netlist $netlist, damage $damage, $((SECONDS - start)) s"
[ "$failed" -eq 0 ]
