#!/usr/bin/env bash
# Scan shift test of a placed netlist under Verilator and Poppy
# Usage: tools/scan_shift.sh NETLIST CHAINS WORK [verilator|poppy|both] [--expect "CHAIN ..."]
# With --expect, the netlist is a broken copy: a simulator's run passes only if
# it fails and names exactly the listed chains.
set -u

if [ $# -lt 3 ]; then
  echo "usage: $0 NETLIST CHAINS WORK [verilator|poppy|both] [--expect \"CHAIN ...\"]"
  exit 2
fi
netlist=$1
chains=$2
work=$3
simulators=${4:-both}
expect=""
if [ "${5:-}" = "--expect" ]; then
  expect=${6:-}
fi
case $simulators in
  both) simulators="verilator poppy" ;;
  verilator|poppy) ;;
  *) echo "unknown simulator $simulators"; exit 2 ;;
esac

jobs=${SCAN_JOBS:-2}
seed=${SCAN_SEED:-1}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
here=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"

# Snapshot of the inputs, since the flow may rewrite them during the run
for input in "$netlist" "$chains"; do
  if [ ! -f "$input" ]; then
    echo "missing $input"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
cp "$netlist" "$work/chest.v"
cp "$chains" "$work/scan_chains.txt"
chain_count=$(grep -cv '^#' "$work/scan_chains.txt")

# The kit models only the RVT cells. The LVT and SLVT cells get copies of
# those models with the suffix renamed, here in the work folder and never in
# the repository. The UDPs keep their names and their include guards.
#
# Verilator evaluates a sequential UDP like combinational logic, so a bit runs
# through a whole chain of the kit's flops at one edge. Its copies of the
# sequential models therefore hold the flop state (altos_dff) in an
# edge-triggered process instead, and keep the rest of each cell as it is.
models="asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 asap7sc7p5t_OA_RVT_TT_201020
  asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_SIMPLE_RVT_TT_201020"
edge_state='s/^(\s*)altos_dff \((\w+), \w+, (\w+), (\w+), \w+\);/\1reg edge_state;\n\1always @(posedge \3) edge_state <= \4;\n\1assign \2 = edge_state;/'
mkdir -p "$work/models"
for simulator in verilator poppy; do
  {
    echo "$work/scan_tb.sv"
    echo "$work/chest.v"
    echo "$here/tests/models/fakeram7_256x32.sv"
    echo "$here/tests/models/fakeram7_256x256.sv"
    echo "$kit/empty.v"
  } > "$work/files_$simulator.f"
done
for model in $models; do
  if [ ! -f "$kit/$model.v" ]; then
    echo "missing kit model $kit/$model.v"
    echo "0 passed, 1 failed"
    exit 1
  fi
  echo "$kit/$model.v" >> "$work/files_poppy.f"
  for vt in L SL; do
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" "$kit/$model.v" > "$work/models/${model}_${vt}.v"
    echo "$work/models/${model}_${vt}.v" >> "$work/files_poppy.f"
  done
  case $model in
    *_SEQ_*)
      for vt in R L SL; do
        copy=$work/models/${model}_${vt}_edge.v
        sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g; $edge_state" "$kit/$model.v" > "$copy"
        if grep -qE '^\s*altos_dff \(' "$copy" || ! grep -q edge_state "$copy"; then
          echo "the flop state of $kit/$model.v was not replaced"
          echo "0 passed, 1 failed"
          exit 1
        fi
        echo "$copy" >> "$work/files_verilator.f"
      done
      ;;
    *)
      grep "/$model" "$work/files_poppy.f" >> "$work/files_verilator.f"
      ;;
  esac
done

if ! python3 "$here/tests/scan/gen_scan_bench.py" --chains "$work/scan_chains.txt" --netlist "$work/chest.v" \
    --out "$work/scan_tb.sv" --seed "$seed" > "$work/bench.log" 2>&1; then
  cat "$work/bench.log"
  echo "0 passed, 1 failed"
  exit 1
fi
grep '^note' "$work/bench.log"

# A run passes on exit 0 with every chain passed, or with --expect on a
# failing exit that names exactly the expected chains
judge() {
  local log=$1 rc=$2
  local count failing
  count=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  failing=$(awk '$1 == "FAIL" && $2 == "chain" {sub(":", "", $3); print $3}' "$log" | sort -n | xargs)
  if [ -z "$expect" ]; then
    [ "$rc" = 0 ] && [ "$count" = "$chain_count passed, 0 failed" ] && [ -z "$failing" ]
  else
    local wanted
    wanted=$(echo $expect | tr ' ' '\n' | sort -n | xargs)
    [ "$rc" != 0 ] && [ -n "$count" ] && [ "$failing" = "$wanted" ]
  fi
}

# The C++ of the netlist is built unoptimized. An -Os build on one thread had
# not finished after ten minutes, while -O0 takes about two and the run itself
# under a second.
optimize=${SCAN_OPTIMIZE:--O0}

passed=0
failed=0
for simulator in $simulators; do
  log=$work/$simulator.log
  start=$(date +%s)
  if [ "$simulator" = verilator ]; then
    timeout 3600 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      --x-initial unique --x-assign unique -j "$jobs" --top-module tb -Mdir "$work/verilator" -o Vtb \
      -MAKEFLAGS "OPT_FAST=$optimize OPT_SLOW=$optimize" -f "$work/files_verilator.f" > "$work/verilator_build.log" 2>&1
    rc=$?
    if [ "$rc" = 0 ]; then
      timeout 600 "$work/verilator/Vtb" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1
      rc=$?
    else
      cp "$work/verilator_build.log" "$log"
    fi
  else
    timeout 1800 poppy sim -f "$work/files_poppy.f" --top tb --seed "$seed" --timescale 1ns/1ps \
      --threads "$jobs" --build-threads "$jobs" > "$log" 2>&1
    rc=$?
  fi
  seconds=$(( $(date +%s) - start ))
  count=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  grep -E '^FAIL chain' "$log" | sed "s/^/  $simulator: /"
  if judge "$log" "$rc"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  echo "$verdict $simulator ${expect:+expecting chains $expect }(${count:-no count}, exit $rc, $seconds s), see $log"
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
