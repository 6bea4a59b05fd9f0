#!/usr/bin/env bash
# Binary32 unit and lane tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/lane/unit}
threads=${THREADS:-4}
vectors=${VECTORS:-2000000}
pairs=${PAIRS:-6000}
mkdir -p "$build"
cd "$root"
status=0

# Check that the committed schedule table is the generator's output
echo "lane_run: regenerating the lane schedule table"
python3 scripts/gen_lane_schedule.py --out "$build/ldp_lane_schedule_pkg.sv" > "$build/schedule.log"
grep -E "chain|latency|registers" "$build/schedule.log"
if ! cmp -s "$build/ldp_lane_schedule_pkg.sv" rtl/ldp_lane_schedule_pkg.sv; then
  echo "lane_run: rtl/ldp_lane_schedule_pkg.sv differs from its generator's output"
  status=1
fi

fp_sources="rtl/ldp_fp_pkg.sv rtl/ldp_fp_lzc.sv rtl/ldp_fp_increment.sv rtl/ldp_fp_mul.sv rtl/ldp_fp_add.sv
  rtl/ldp_fp_cvt.sv rtl/ldp_fp_floor.sv rtl/ldp_fp_seed.sv rtl/ldp_fp_depth.sv rtl/ldp_fp_gt.sv"

# Check the binary32 units on corner cases and random vectors
echo "lane_run: writing $vectors random vectors per binary32 unit"
python3 tb/unit/fp_vectors.py --out "$build/fp" --count "$vectors"
echo "lane_run: building the binary32 bench"
verilator --binary --timing -j "$threads" --build-jobs "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --top-module ldp_fp_tb -Mdir "$build/fp_obj" $fp_sources \
  tb/unit/fp_unit_check.sv tb/unit/ldp_fp_tb.sv > "$build/fp_build.log" 2>&1 || { tail -30 "$build/fp_build.log"; exit 1; }
"$build/fp_obj/Vldp_fp_tb" +vectors="$build/fp" | tee "$build/fp.log" | grep -E "PASS|FAIL|MISMATCH"
grep -q "ldp_fp_tb: PASS" "$build/fp.log" || status=1

# Check the lane against the reference model's lane steps
echo "lane_run: writing $pairs pairs"
python3 tb/unit/lane_vectors.py --out "$build/pairs.txt" --pairs "$pairs" --seed 3
for lane in 0 1 2; do
  echo "lane_run: building the lane bench for lane $lane"
  verilator --binary --timing -j "$threads" --build-jobs "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --top-module ldp_lane_tb -GLANE_ID=$lane -Mdir "$build/lane${lane}_obj" \
    rtl/ldp_pkg.sv $fp_sources rtl/ldp_lane_schedule_pkg.sv rtl/ldp_lane_cell.sv rtl/ldp_calib_ram.sv \
    rtl/ldp_clock_gate.sv rtl/ldp_lane.sv tb/ldp_bench_pkg.sv tb/models/fakeram7_128x64.sv \
    tb/cells/ICGx1_ASAP7_75t_L.sv tb/unit/ldp_lane_tb.sv > "$build/lane${lane}_build.log" 2>&1 \
    || { tail -30 "$build/lane${lane}_build.log"; exit 1; }
  "$build/lane${lane}_obj/Vldp_lane_tb" +pairs="$build/pairs.txt" | tee "$build/lane$lane.log" \
    | grep -E "ldp_lane_tb|ERROR"
  grep -q "ldp_lane_tb: PASS" "$build/lane$lane.log" || status=1
done

if [ $status -eq 0 ]; then
  echo "lane_run: PASS"
else
  echo "lane_run: FAIL"
fi
exit $status
