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

# Where the RTL leaves a value open (x, undriven, full or parallel case), an x
# of the reference may take any value that serves, as gatesyn help ref says
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/findings.txt"; then
  golden_x=dont_care
  echo "eqcheck job: golden_x dont_care, for these findings:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/findings.txt"
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'chest'
verilog_design2_top: 'chest'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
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
