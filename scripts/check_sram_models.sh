#!/bin/sh
# =============================================================================
# check_sram_models.sh - run the SRAM model testbench in Verilator
# =============================================================================

set -e

root=$(cd "$(dirname "$0")/.." && pwd)
models=${1:-$root/tb/models}
work=${2:-$root/build/sram_models}

mkdir -p "$work"
verilator --binary --timing -Wno-fatal -Wno-TIMESCALEMOD \
  --Mdir "$work/obj" --top-module sram_models_tb -o sram_models_tb \
  "$root/tests/sram_models/sram_models_tb.sv" \
  "$models/fakeram_256x128.sv" \
  "$models/fakeram_256x64.sv" \
  "$models/fakeram7_256x32.sv" \
  "$models/fakeram7_128x64.sv" \
  "$models/fakeram7_256x34.sv" > "$work/build.log" 2>&1 \
  || { cat "$work/build.log"; exit 1; }

"$work/obj/sram_models_tb" | tee "$work/run.log"
grep -q "SRAM MODELS PASS" "$work/run.log"
