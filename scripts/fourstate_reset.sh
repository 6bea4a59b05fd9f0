#!/usr/bin/env bash
# Four-state reset run in Icarus
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build/ingest/fourstate}
lib=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
mkdir -p "$build"
cd "$root"

# Sources from the repository, or from an ECO's patched copy
src=${SOURCE_DIR:-.}

# Put the packages ahead of the units that import them
sources=("$src/rtl/ldp_pkg.sv")
for file in "$src"/rtl/*_pkg.sv; do
  [ "$file" = "$src/rtl/ldp_pkg.sv" ] || sources+=("$file")
done
for file in "$src"/rtl/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    *) sources+=("$file") ;;
  esac
done

# Icarus cannot read some of the RTL's SystemVerilog (streaming concatenation, unpacked array
# parameters), so Yosys elaborates it to plain Verilog first. Kit cells and macros stay black
# boxes and are simulated from tb/cells, tb/models and tests/fourstate. Yosys turns if statements into muxes,
# so an X spreads at least as far as it would in the RTL.
echo "fourstate_reset: elaborating ${#sources[@]} RTL files"
yosys -q -l "$build/elaborate.log" -p "
  read_liberty -lib $lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
  read_liberty -lib $lib/fakeregfile_64x64.lib
  read_liberty -lib $lib/fakeram7_128x64.lib
  read_liberty -lib $lib/fakeram7_64x256.lib
  read_slang ${sources[*]} --top themisto_ldp
  hierarchy -check -top themisto_ldp
  proc
  chformal -remove
  bwmuxmap
  opt_clean
  write_verilog -noattr $build/themisto_ldp_elaborated.v
" > /dev/null || { tail -20 "$build/elaborate.log"; echo "FOURSTATE FAIL: elaboration"; exit 1; }

# Compile with the cell and macro models
echo "fourstate_reset: compiling"
iverilog -g2012 -s fourstate_tb -o "$build/fourstate.vvp" \
  "$src/tb/ldp_bench_pkg.sv" "$src/rtl/ldp_pkg.sv" "$src"/tb/cells/*.sv tests/fourstate/fakeram7_128x64.sv \
  "$src/tb/models/fakeram7_64x256.sv" "$src/tb/models/fakeregfile_64x64.sv" \
  "$build/themisto_ldp_elaborated.v" tests/fourstate/fourstate_tb.sv \
  > "$build/compile.log" 2>&1 || { cat "$build/compile.log"; echo "FOURSTATE FAIL: compile"; exit 1; }

# Run and keep the log
echo "fourstate_reset: running"
vvp -n "$build/fourstate.vvp" > "$build/run.log" 2>&1 || true
grep -E "^(fourstate|ERROR|  busy|FOURSTATE)" "$build/run.log" | head -40
grep -q "^FOURSTATE PASS" "$build/run.log"
