#!/bin/sh
# Transform unit testbench on Verilator
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD:-$root/build/dispatch}
mkdir -p "$work"
sources="$root/rtl/ldp_pkg.sv $root/rtl/ldp_fp_pkg.sv $root/rtl/ldp_fp_lzc.sv $root/rtl/ldp_fp_increment.sv
  $root/rtl/ldp_fp_mul.sv $root/rtl/ldp_fp_add.sv $root/rtl/ldp_clock_gate.sv $root/tb/cells/ICGx1_ASAP7_75t_L.sv
  $root/rtl/ldp_fifo.sv $root/rtl/ldp_dispatch.sv $root/rtl/ldp_transform_point.sv $root/rtl/ldp_transform.sv
  $root/tb/unit/transform_tb.sv"

# Generate the cases from the reference model
generate() {
  echo "transform_run: vectors $1 seed $2"
  python3 "$root/tb/unit/transform_vectors.py" "$1" "$work/vectors/$1_$2" --seed "$2" --count "$3" ${4:+--column "$4"}
}
generate directed 1 0
generate random 1 3000
generate random 2 3000
generate rate 1 200
generate dispatch 1 1500
generate single 1 3000 16
generate single 2 3000 64

# Build for three and four lanes
for lanes in 3 4; do
  echo "transform_run: Verilator build, $lanes lanes"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-UNUSEDPARAM -Wno-INITIALDLY --top-module transform_tb \
    -GLANES=$lanes -Mdir "$work/obj_transform_$lanes" $sources > "$work/transform_build_$lanes.log" 2>&1
done

# Run one case with its settings
status=0
run() {
  lanes=$1; name=$2; shift 2
  log="$work/transform_${name}_$lanes.log"
  echo "transform_run: $name, $lanes lanes $*"
  "$work/obj_transform_$lanes/Vtransform_tb" +vectors="$work/vectors/$name" "$@" > "$log"
  grep -E "^(transform_tb:|PASS|FAIL)" "$log"
  grep -q "^PASS transform_tb" "$log" || status=1
}
run 3 directed_1 +flush_min=300 +flush_max=600
run 3 directed_1 +seed=2 +gap=0 +drop=0 +latency_max=40
run 3 random_1 +seed=3
run 4 random_1 +seed=4 +flush_max=60
run 3 random_2 +seed=5 +gap=60 +pose_delay=200 +frame_delay=300
run 3 rate_1 +gap=0
run 3 dispatch_1 +gap=0 +drop=30
run 4 dispatch_1 +gap=0 +seed=6
run 3 single_1 +gap=0 +seed=7
run 4 single_1 +gap=0 +seed=8
run 4 single_2 +gap=0 +seed=9
if [ $status -ne 0 ]; then
  echo "transform_run: failures"
  exit 1
fi
echo "transform_run: all runs passed"
