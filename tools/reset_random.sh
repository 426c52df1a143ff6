#!/usr/bin/env bash
# The reset runs of the testbench from random start states of the block
# Usage: [BENCH_DESIGN=FILE] tools/reset_random.sh [SEED ...]
set -u

build=${BENCH_BUILD:-build/bench}
files=$build/files.f
runs="reset_core reset_fabric reset_both"
seeds=${*:-"1 2 3"}
work=$build/reset_random
mkdir -p "$work"

if [ ! -f "$files" ]; then
  echo "missing $files: make -f tools/bench.mk $files"
  echo "0 passed, 1 failed"
  exit 1
fi

# Core clock period of the level, from its design file
design=${BENCH_DESIGN:-design.json}
if ! period=$(python3 tests/clock_period.py "$design"); then
  echo "0 passed, 1 failed"
  exit 1
fi
clk_text=$(LC_ALL=C printf '%.3f' "$period")

passed=0
failed=0
for seed in $seeds; do
  for run in $runs; do
    log=$work/$run.$seed.log
    poppy sim -f "$files" --top chest_tb --seed "$seed" --two-state=random:"$seed" --two-state-module chest \
      +test="$run" +seed="$seed" +period_ns="$period" > "$log" 2>&1
    rc=$?
    last=$(grep -v '^\s*$' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -qF ", clk $clk_text ns, hclk " "$log"; then
      last="no run line at clk $clk_text ns"
    fi
    if [ "$rc" = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
      passed=$((passed + 1))
      echo "PASS $run seed $seed"
    else
      failed=$((failed + 1))
      echo "FAIL $run seed $seed: $last (exit $rc, see $log)"
    fi
  done
done
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
