#!/usr/bin/env bash
# Four-state runs of the testbench: no control output may be unknown at any edge
# after both resets have acted. Usage: [BENCH_DESIGN=FILE] tools/xcheck.sh [--inject]
# With --inject, a copy of the testbench forces est_last to X for a few cycles,
# and the check must fail.
set -u

build=${BENCH_BUILD:-build/bench}
files=$build/files.f
runs="ahb reset_both"
signals="pil_ready est_valid est_last ahb_hreadyout ahb_hresp ahb_irq"
work=$build/xcheck
mkdir -p "$work"

if [ ! -f "$files" ]; then
  echo "missing $files: make -f tools/bench.mk $files"
  echo "0 passed, 1 failed"
  exit 1
fi

# The copy with a fault sits beside the build, never in tb/
list=$files
if [ "${1:-}" = "--inject" ]; then
  sed 's/^endmodule$/  initial begin\n    #3000;\n    force est_last = 1'"'"'bx;\n    #5;\n    release est_last;\n  end\n\nendmodule/' \
    tb/chest_tb.sv > "$work/chest_tb_injected.sv"
  grep -v '^tb/chest_tb.sv$' "$files" > "$work/files.f"
  echo "$work/chest_tb_injected.sv" >> "$work/files.f"
  list=$work/files.f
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
for run in $runs; do
  log=$work/$run.log
  poppy sim -f "$list" --top chest_tb --seed 1 +test="$run" +period_ns="$period" > "$log" 2>&1
  rc=$?
  # The counts come at the end of a run, so a run cut short has none. Other
  # failures (exit $rc) are the full runs' to report.
  [ "$rc" = 0 ] || echo "note: $run exited $rc, see $log"
  for signal in $signals; do
    count=$(awk -v s="$signal" '$1 == "XMON" && $2 == s {print $3}' "$log" | tail -n 1)
    if [ "$count" = 0 ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      echo "FAIL $run $signal: ${count:-no count} unknown samples, see $log"
    fi
  done

  # The bench prints the period it took from the plusarg
  if ! grep -qF ", clk $clk_text ns, hclk " "$log"; then
    failed=$((failed + 1))
    echo "FAIL $run: no run line at clk $clk_text ns, see $log"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
