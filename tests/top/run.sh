#!/bin/sh
# Build and run the slice top development bench in Verilator
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out="${BUILD_DIR:-$root/build/top/dev}"
rtl="${RTL_DIR:-$root/rtl}"
mkdir -p "$out"
echo "building the development bench in $out"
verilator --binary --timing --timescale-override 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module l2s_top_dev_tb -Mdir "$out" -o dev_tb \
  "$rtl"/*.sv "$root"/sim/macros/*.sv "$root"/sim/cells/*.sv \
  "$root"/tests/top/l2s_top_dev_tb.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
echo "running"
"$out/dev_tb" "$@" | tee "$out/run.log"
grep -q "DEV PASS" "$out/run.log"
