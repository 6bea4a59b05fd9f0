#!/bin/sh
# Depth path unit testbench on Verilator
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/depth/unit
mkdir -p "$work"
sources="$root/tb/ldp_bench_pkg.sv $root/rtl/ldp_pkg.sv $root/tb/models/fakeram7_128x64.sv
  $root/tb/cells/ICGx1_ASAP7_75t_L.sv $root/rtl/ldp_clock_gate.sv $root/rtl/ldp_zbuf_ram.sv
  $root/rtl/ldp_zbuf_xbar.sv $root/rtl/ldp_depth_arbiter.sv $root/rtl/ldp_depth_merge.sv
  $root/rtl/ldp_depth_unit.sv $root/rtl/ldp_flush_buffer.sv $root/rtl/ldp_band_flush.sv
  $root/tb/unit/depth_tb.sv"

# Build for three and four lanes
for lanes in 3 4; do
  echo "depth_run: Verilator build, $lanes lanes"
  verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-UNUSEDPARAM --top-module depth_tb -GLANES=$lanes \
    -Mdir "$work/obj_$lanes" $sources > "$work/build_$lanes.log" 2>&1 || { tail -20 "$work/build_$lanes.log"; exit 1; }
done

# Run one test
status=0
run() {
  lanes=$1; test=$2; seed=$3
  log="$work/${test}_${lanes}_$seed.log"
  echo "depth_run: $test, $lanes lanes, seed $seed"
  "$work/obj_$lanes/Vdepth_tb" +test="$test" +seed="$seed" > "$log" 2>&1 || true
  grep -E "^(depth_tb:|PASS|FAIL)" "$log" | sed 's/^/  /'
  grep -q "^PASS depth_tb" "$log" || status=1
}
run 3 directed 1
run 3 random 1
run 3 random 2
run 3 backpressure 3
run 3 band_time 4
run 4 random 5
run 4 directed 6
if [ $status -ne 0 ]; then
  echo "depth_run: failures"
  exit 1
fi
echo "depth_run: all runs passed"
