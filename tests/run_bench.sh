#!/usr/bin/env bash
# Build and run the slice testbench in Verilator
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# Runs as the sign-off configuration lists them
runs=(
  "+test=workload"
  "+test=reset"
  "+test=memory_side"
  "+test=review"
  "+test=races"
  "+test=limits"
  "+test=stress +seed=1"
  "+test=stress +seed=2"
  "+test=stress +seed=3"
  "+test=stress +seed=4"
)

rtl=${BENCH_RTL:-"rtl/*.sv"}
extra=${BENCH_ARGS:-}
threads=${BENCH_THREADS:-4}

# Random start state: every variable and memory bit drawn from the seed
random_start=${BENCH_RANDOM_START:-}
if [ -n "$random_start" ]; then
  build=${BENCH_BUILD:-build/tb/verilator-random}
  build_options="--x-initial unique --x-assign unique"
  extra="$extra +verilator+rand+reset+2 +verilator+seed+$random_start"
  echo "random start state, seed $random_start"
else
  build=${BENCH_BUILD:-build/tb/verilator}
  build_options=""
fi

# Build once
echo "building the bench in $build"
mkdir -p "$build"
# shellcheck disable=SC2086
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    -j "$threads" --build-jobs "$threads" -O2 $build_options \
    --top-module l2s_slice_tb -Mdir "$build" -o l2s_slice_tb \
    tb/l2s_tb_pkg.sv tb/l2s_tb_client.sv tb/l2s_tb_home.sv tb/l2s_tb_ahb.sv tb/l2s_slice_tb.sv \
    $rtl sim/macros/*.sv sim/cells/*.sv > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "BUILD FAIL"
  exit 1
fi

# Run each entry, in parallel up to the thread count
pass=0
fail=0
failed=()
pids=()
logs=()
for index in "${!runs[@]}"; do
  name=$(echo "${runs[$index]}" | tr -d '+' | tr ' ' ',')
  log="$build/run_${name//[=,]/_}.log"
  logs[index]=$log
  # shellcheck disable=SC2086
  ( /usr/bin/time -f "wall %e s" "$build/l2s_slice_tb" ${runs[$index]} $extra +period_ns=1.176 > "$log" 2>&1 ) &
  pids[index]=$!
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
    sleep 0.2
  done
done
for index in "${!runs[@]}"; do
  wait "${pids[$index]}"
  log=${logs[$index]}
  last=$(grep -v '^- \|^wall ' "$log" | tail -1)
  wall=$(grep '^wall ' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    pass=$((pass + 1))
    echo "PASS ${runs[$index]} ($wall)"
  else
    fail=$((fail + 1))
    failed+=("${runs[$index]}")
    echo "FAIL ${runs[$index]} ($wall): $(grep -m1 'BENCH FAIL\|%Error' "$log")"
  fi
  grep '^FIGURE' "$log" | sed 's/^/  /'
done
echo "$pass passed, $fail failed"
[ "$fail" -eq 0 ]
