#!/usr/bin/env bash
# Ingest FIFO unit tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/ingest/unit}
threads=${THREADS:-4}
mkdir -p "$build"
cd "$root"

# Build the bench
echo "ingest_run: building in $build"
verilator --binary --timing -j "$threads" --build-jobs "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ps/1ps --top-module ingest_tb -Mdir "$build/obj" \
  tb/cells/DFFASRHQNx1_ASAP7_75t_L.sv \
  tb/models/fakeregfile_64x64.sv \
  rtl/ldp_sync_bit.sv rtl/ldp_reset_sync.sv rtl/ldp_fifo_ram.sv \
  rtl/ldp_ingest_write.sv rtl/ldp_ingest_read.sv rtl/ldp_ingest.sv \
  tb/unit/ingest_tb.sv > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

# Run each test with its seeds
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(
    "+test=traffic +seed=1" "+test=traffic +seed=2" "+test=rate +seed=12"
    "+test=ingest_reset +seed=3" "+test=ingest_reset +seed=4"
    "+test=core_reset +seed=5" "+test=core_reset +seed=6"
    "+test=both_resets +seed=7" "+test=mixed_resets +seed=8" "+test=mixed_resets +seed=9"
    "+test=sweep +seed=10" "+test=sweep +seed=11"
    "+test=core_phase +seed=13" "+test=core_phase +seed=14"
  )
fi

failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  echo "ingest_run: $run"
  # shellcheck disable=SC2086
  "$build/obj/Vingest_tb" $run > "$build/$name.log" 2>&1 || true
  grep -E "^ERROR" "$build/$name.log" | head -12 || true
  grep -E "^(sweep:|rate:|core_phase: [0-9]+ phases)" "$build/$name.log" || true
  result=$(grep -E "^INGEST (PASS|FAIL)" "$build/$name.log" | tail -1 || true)
  echo "  ${result:-INGEST FAIL no result line}"
  case "$result" in
    "INGEST PASS"*) ;;
    *) failed=$((failed + 1)) ;;
  esac
done

echo "ingest_run: $((${#runs[@]} - failed)) of ${#runs[@]} runs passed"
[ "$failed" -eq 0 ]
