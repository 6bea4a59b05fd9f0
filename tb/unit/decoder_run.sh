#!/bin/sh
# Decoder unit testbench on Icarus and Verilator
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/dispatch
mkdir -p "$work"
sources="$root/rtl/ldp_pkg.sv $root/rtl/ldp_fifo.sv $root/rtl/ldp_decoder.sv $root/tb/unit/decoder_tb.sv"

echo "decoder_run: Icarus build"
iverilog -g2012 -o "$work/decoder_tb.vvp" $sources
for seed in 1 2 3; do
  echo "decoder_run: Icarus seed $seed"
  vvp -n "$work/decoder_tb.vvp" +seed=$seed | tee "$work/decoder_icarus_$seed.log" | grep -E "^(case|PASS|FAIL)"
  grep -q "^PASS decoder_tb" "$work/decoder_icarus_$seed.log"
done

echo "decoder_run: Verilator build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-UNUSEDPARAM -Wno-INITIALDLY --top-module decoder_tb \
  -Mdir "$work/obj_decoder" $sources > "$work/decoder_verilator_build.log" 2>&1
for seed in 4 5; do
  echo "decoder_run: Verilator seed $seed"
  "$work/obj_decoder/Vdecoder_tb" +seed=$seed | tee "$work/decoder_verilator_$seed.log" | grep -E "^(case|PASS|FAIL)"
  grep -q "^PASS decoder_tb" "$work/decoder_verilator_$seed.log"
done
echo "decoder_run: all runs passed"
