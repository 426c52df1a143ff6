#!/usr/bin/env bash
# Mutants of a patched level's new logic against its testbench in the
# four-state simulator, which evaluates the RTL's assertions. Each mutant of
# the catch list is applied to a copy of the patched RTL, and its run must
# fail (and fire the named assertion, where one is named). A run named
# fault:CASE is that case of the self-test's fault bench, and one named
# commit:CLK.HCLK is the commit testbench with its self-test cases at those
# periods in ps, which must reach its own count. MUTANT_RAM_MODELS names the
# level's own SRAM models, where it has them.
#   tests/noise_mutants.sh SOURCE WORK [CATCH_LIST]
set -u
source tools/four_state.sh
source=$1
work=$2
list=${3:-tests/noise_mutants/catch.txt}
folder=$(dirname "$list")
tb=$source/tb
tb_files="$tb/chest_tb_pkg.sv $tb/chest_pil_src.sv $tb/chest_est_sink.sv $tb/chest_ahb_bfm.sv $tb/chest_tb.sv"

caught=0
survived=0
while read -r name run scope; do
  case "$name" in ''|'#'*) continue ;; esac
  copy=$work/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$source/rtl" "$copy/rtl"
  if ! patch -s -p2 -d "$copy/rtl" < "$folder/$name.diff"; then
    echo "FAIL $name: the mutant does not apply"
    survived=$((survived + 1))
    continue
  fi
  rtl="$copy/rtl/chest_pkg.sv $(ls "$copy"/rtl/*.sv | grep -v chest_pkg.sv | tr '\n' ' ')"
  case "$run" in
    fault:*) target=$copy/bench/faults/$four_state_folder/${run#fault:}.result ;;
    commit:*) target=$copy/commit/mutant/${run#commit:}.$four_state_folder.result ;;
    *) target=$copy/bench/$four_state_folder/$run.result ;;
  esac
  models=()
  if [ -n "${MUTANT_RAM_MODELS:-}" ]; then
    models=(RAM_MODELS="$MUTANT_RAM_MODELS")
  fi
  case "$run" in
    commit:*)
      make -s -f tools/unit_commit.mk UNIT_COMMIT_BUILD="$copy/commit" COMMIT_LEVEL=mutant COMMIT_RTL_DIR="$copy/rtl" \
        COMMIT_RAM_DIR="$tb/models" COMMIT_PLUSARGS=+mbist "$target" > "$copy/make.log" 2>&1 ;;
    *)
      make -s -f tools/bench.mk BENCH_BUILD="$copy/bench" RTL_FILES="$rtl" TB_FILES="$tb_files" "${models[@]}" \
        FAULT_TB_FILES="$tb/chest_tb_pkg.sv $tb/chest_ahb_bfm.sv $tb/chest_mbist_tb.sv" "$target" \
        > "$copy/make.log" 2>&1 ;;
  esac
  result=$(cat "$target" 2>/dev/null)
  fired=yes
  if [ -n "$scope" ] && ! four_state_fired "${target%.result}.log" "$scope"; then
    fired=no
  fi

  # A commit run that stops short of its count, as on a build error, has caught nothing
  counted='^[0-9]+ passed, [1-9][0-9]* failed$'
  if [ "${run%%:*}" = commit ] && ! grep -qE "$counted" "${target%.result}.log" 2>/dev/null; then
    result="no failed check counted${result:+, $result}"
  fi
  if [ "${result%% *}" = FAIL ] && [ "$fired" = yes ]; then
    echo "PASS $name: caught by run $run${scope:+, assertion in $scope}"
    caught=$((caught + 1))
  else
    echo "FAIL $name: run $run ${result:-did not run}${scope:+, assertion in $scope fired: $fired}"
    survived=$((survived + 1))
  fi
done < "$list"
echo "$caught caught, $survived survived"
[ "$survived" = 0 ] && [ "$caught" -gt 0 ]
