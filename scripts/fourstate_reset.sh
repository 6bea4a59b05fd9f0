#!/usr/bin/env bash
# Four-state reset run in Icarus
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build/ingest/fourstate}
mkdir -p "$build"
cd "$root"

# Put the packages ahead of the units that import them
packages=(tb/ldp_bench_pkg.sv rtl/ldp_pkg.sv)
for file in rtl/*_pkg.sv; do
  [ "$file" = rtl/ldp_pkg.sv ] || packages+=("$file")
done
units=()
for file in rtl/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    *) units+=("$file") ;;
  esac
done

# Compile with the functional kit cell models and the macro models
echo "fourstate_reset: compiling ${#units[@]} RTL files"
iverilog -g2012 -s fourstate_tb -o "$build/fourstate.vvp" \
  "${packages[@]}" tb/cells/*.sv tb/models/*.sv "${units[@]}" tests/fourstate/fourstate_tb.sv \
  > "$build/compile.log" 2>&1 || { cat "$build/compile.log"; echo "FOURSTATE FAIL: compile"; exit 1; }

# Run and keep the log
echo "fourstate_reset: running"
vvp -n "$build/fourstate.vvp" | tee "$build/run.log" | grep -E "^(fourstate|ERROR|FOURSTATE)"
grep -q "^FOURSTATE PASS" "$build/run.log"
