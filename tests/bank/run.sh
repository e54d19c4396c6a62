#!/bin/bash
# Build the bank testbench with Verilator and run its tests
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/bank/sim}
tests=${TESTS:-"hit_latency throughput same_set_misses four_sectors write_then_read five_misses_slow partial_writes full_table mreq_stall fills_while_held dirty_eviction wakeup wakeup_eviction replay_order evict_then_read slot_reuse invalid_victim probe_races random"}
seeds=${SEEDS:-"1 2 3"}
depth=${TXN_DEPTH:-16}

mkdir -p "$build"
echo "building in $build at TXN_DEPTH $depth"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module l2s_bank_tb -GTXN_DEPTH="$depth" -Mdir "$build" -o l2s_bank_tb \
  "$root"/rtl/l2s_bank*.sv \
  "$root"/rtl/l2s_sram_256x128.sv "$root"/rtl/l2s_sram_64x256.sv "$root"/rtl/l2s_sram_64x64.sv \
  "$root"/rtl/l2s_clock_gate.sv \
  "$root"/sim/macros/fakeram_256x128.sv "$root"/sim/macros/fakeram7_64x256.sv "$root"/sim/macros/fakeregfile_64x64.sv \
  "$root"/sim/cells/ICGx2_ASAP7_75t_R.sv \
  "$root"/tests/bank/l2s_bank_tb.sv > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -30 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
failures=""
for test in $tests; do
  for seed in $seeds; do
    log="$build/$test.$seed.log"
    timeout 600 "$build/l2s_bank_tb" +test="$test" +seed="$seed" > "$log" 2>&1
    if grep -q "^PASS $test" "$log"; then
      passed=$((passed + 1))
      echo "pass $test seed $seed: $(grep -E 'latency|read hits in|responses' "$log" | tail -1 | sed 's/^\[[0-9]*\] //')"
    else
      failed=$((failed + 1))
      failures="$failures $test.$seed"
      echo "FAIL $test seed $seed (see $log)"
      grep -m 5 -E "ERROR|Assertion|FAIL" "$log"
    fi
    [ "$test" = "hit_latency" ] || [ "$test" = "throughput" ] && break
  done
done

[ -n "$failures" ] && echo "failing:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
