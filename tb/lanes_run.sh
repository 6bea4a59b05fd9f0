#!/usr/bin/env bash
# Top-level runs at each lane count
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build/lanes}
threads=${THREADS:-4}
lanes_list=${LANES_LIST:-3 4}
mkdir -p "$build"
cd "$root"

# Take the sources from design.json, as sign-off does
sources=$(python3 -c '
import json
design = json.load(open("design.json"))
print(" ".join(design["files"] + design["bench"]["files"]))
')

runs=(
  "+test=lane_rate +seed=13" "+test=lane_rate +seed=14 +column_points=64"
  "+test=resets_core_sweep +seed=12" "+test=resets_crossing +seed=4" "+test=resets_phase +seed=5"
  "+test=resets_traffic +seed=6" "+test=resets_packet +seed=7"
)
passed=0
failed=0
for lanes in $lanes_list; do
  # Build the bench with this many lanes
  obj=$build/lanes_$lanes
  echo "lanes_run: building LANES=$lanes in $obj"
  # shellcheck disable=SC2086
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
      --build-jobs "$threads" --top-module themisto_ldp_tb +define+LDP_BENCH_LANES="$lanes" \
      -Mdir "$obj" $sources > "$build/build_$lanes.log" 2>&1; then
    tail -30 "$build/build_$lanes.log"
    echo "lanes_run: build of LANES=$lanes failed"
    exit 1
  fi

  # Run each case
  for run in "${runs[@]}"; do
    name=lanes_${lanes}_$(echo "$run" | tr -d '+' | tr ' =' '_-')
    echo "lanes_run: LANES=$lanes $run"
    start=$SECONDS
    # shellcheck disable=SC2086
    "$obj/Vthemisto_ldp_tb" $run > "$build/$name.log" 2>&1 || true
    grep -E "^BENCH ERROR" "$build/$name.log" | head -12 || true
    grep -E "^RATE|core reset sweep:" "$build/$name.log" || true
    result=$(grep -E "^BENCH (PASS|FAIL)" "$build/$name.log" | tail -1 || true)
    echo "  ${result:-BENCH FAIL no result line} in $((SECONDS - start)) s"
    case "$result" in
      "BENCH PASS"*) passed=$((passed + 1)) ;;
      *) failed=$((failed + 1)) ;;
    esac
  done
done

echo "lanes_run: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
