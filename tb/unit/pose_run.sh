#!/bin/sh
# Pose history and interpolator unit testbench on Verilator
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/pose
mkdir -p "$work"
units=$(ls "$root"/rtl/ldp_fp_*.sv | grep -v ldp_fp_pkg.sv)
sources="$root/rtl/ldp_pkg.sv $root/rtl/ldp_fp_pkg.sv $root/rtl/ldp_pose_program_pkg.sv $units
  $root/rtl/ldp_clock_gate.sv $root/tb/cells/ICGx1_ASAP7_75t_L.sv $root/tb/models/fakeram7_64x256.sv
  $root/rtl/ldp_pose_ram.sv $root/rtl/ldp_pose_history.sv $root/rtl/ldp_pose_interp.sv
  $root/tb/unit/pose_tb.sv"

# Check that the committed program matches its generator
echo "pose_run: regenerate the program"
python3 "$root/scripts/gen_pose_program.py" --output "$work/ldp_pose_program_pkg.sv" > "$work/program.log"
if ! cmp -s "$work/ldp_pose_program_pkg.sv" "$root/rtl/ldp_pose_program_pkg.sv"; then
  echo "pose_run: rtl/ldp_pose_program_pkg.sv differs from its generator's output"
  exit 1
fi

# Generate the cases from the reference model
generate() {
  echo "pose_run: vectors $1 seed $2"
  python3 "$root/tb/unit/pose_vectors.py" "$1" "$work/vectors/$1_$2" --seed "$2" --count "$3"
}
generate directed 1 0
generate random 1 600
generate random 2 600
generate random 3 2000

echo "pose_run: Verilator build"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-UNUSEDPARAM --top-module pose_tb \
  -Mdir "$work/obj_pose" $sources > "$work/pose_build.log" 2>&1; then
  echo "pose_run: Verilator build failed, see $work/pose_build.log"
  exit 1
fi

# Run one case with its settings
status=0
run() {
  name=$1; tag=$2; shift 2
  log="$work/pose_${name}_$tag.log"
  echo "pose_run: $name $*"
  "$work/obj_pose/Vpose_tb" +vectors="$work/vectors/$name" "$@" > "$log"
  grep -E "^(pose_tb:|PASS|FAIL)" "$log"
  grep -q "^PASS pose_tb" "$log" || status=1
}
run directed_1 a +seed=1
run directed_1 b +seed=2 +gap=0 +pose_delay=0 +frame_delay=0 +accept=100 +idle=100
run directed_1 c +seed=3 +gap=10 +pose_delay=400 +frame_delay=500 +accept=20 +idle=50
run random_1 a +seed=4
run random_2 a +seed=5 +gap=0 +pose_delay=300 +accept=40
run random_3 a +seed=6 +gap=1 +pose_delay=5 +frame_delay=5
if [ $status -ne 0 ]; then
  echo "pose_run: failures"
  exit 1
fi
echo "pose_run: all runs passed"
