#!/bin/sh
# Proves a netlist of the flow equal to the RTL with eqcheck, against the
# reference that gatesyn ref writes (gatesyn help ref).
#   tools/eqcheck/run.sh NETLIST HINTS FOLDER RTL..
# The netlist has no scan outputs, and scan_en is held at 0, so the check is
# the functional mode's. eqcheck refuses paths through links and inputs in its
# working folder, so it runs in the real folder with its inputs in in/.
set -eu
netlist=$1
hints=$2
work=$(realpath -m "$3")
shift 3

rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$hints" "$work/in/hints"

libs=$(tclsh <<'TCL'
source flow/setup.tcl
puts [join [concat [corner_libs SS $vt_names] $macro_libs] " "]
TCL
)
lib_args=""
lib_list=""
for lib in $libs; do
  lib_args="$lib_args --lib $lib"
  lib_list="$lib_list${lib_list:+, }'$lib'"
done

gatesyn ref --top chest $lib_args --remove-port scan_out --findings "$work/findings.txt" -o "$work/in/ref.v" "$@"

# The check runs with golden_x free, so the netlist has to agree whatever an x
# of the reference holds. A finding of an open value fails the job unless it
# is listed here as the reference writer's own, with the reason.
grep -E '^(x|z|undriven|full_case|parallel_case) ' "$work/findings.txt" > "$work/open_values.txt" || true
open_values=0
while IFS= read -r finding; do
  case "$finding" in
    "x Const in chest")
      echo "eqcheck job: $finding, tool: where an if or case chain leaves a register unassigned, so that it" \
        "keeps its value, the reference gives the pmux of the other arms an x default for no arm taken, and" \
        "takes the register's own value in that case, while the RTL writes no x" ;;
    "x Index in chest")
      echo "eqcheck job: $finding, tool: the reference cuts u_seq.hold to the 15 entries that entry_a can name" \
        "(every arm of its case has a bit at 0) and reads them by a shift that gives x at index 15, while" \
        "the RTL array has 16 entries for its 4-bit index" ;;
    *)
      echo "eqcheck job: $finding, an open value of the RTL"
      open_values=$((open_values + 1)) ;;
  esac
done < "$work/open_values.txt"
if [ "$open_values" -ne 0 ]; then
  echo "eqcheck job: FAIL, $open_values findings of open values that the RTL causes"
  exit 1
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'chest'
verilog_design2_top: 'chest'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/hints']
threads: ${THREADS:-8}
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# The hints name the keys that the job needs, such as clock_gates for the
# gates that synthesis inferred
sed -n 's/^# the job needs //p' "$work/in/hints/hints.lec" >> "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
