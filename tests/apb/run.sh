#!/bin/sh
# Builds the APB unit bench in Verilator and runs it once for each seed given
# (seed 1 if none). Run from anywhere; the build goes to build/apb.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${APB_BUILD:-$root/build/apb}
mkdir -p "$build"

cd "$root"
verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-ZERODLY \
  -MAKEFLAGS OPT_FAST=-O0 --top-module apb_tb -Mdir "$build/obj" -o apb_tb -f tests/apb/apb.f

for seed in ${@:-1}; do
  "$build/obj/apb_tb" +seed="$seed"
done
