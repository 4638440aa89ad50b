#!/usr/bin/env bash
# usage: tests/fma3/run.sh [vectors.hex]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/fma3/sim}
vectors=${1:-$root/tests/cases/fma3/vectors.hex}
mkdir -p "$build"

verilator --binary --timing --timescale 1ns/1ps -j 4 \
  --top-module fma3_tb --Mdir "$build" -o fma3_tb \
  "$root/rtl/mvi_pkg.sv" "$root/rtl/mvi_fma3.sv" "$root/tests/fma3/fma3_tb.sv" > "$build.log" 2>&1 \
  || { cat "$build.log"; exit 1; }
"$build/fma3_tb" +vectors="$vectors"
