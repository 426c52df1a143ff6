# Synthesis with gatesyn, run from the repository root by tools/tools.mk
source flow/setup.tcl

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# Slow corner, kit cells first for the units, macros last
foreach lib [concat [corner_libs SS $synth_vt_names] $macro_libs] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
flow_source $platform/setRC.tcl
set_dont_use $dont_use

read_rtl -top $top {*}$::env(SYNTH_RTL)

# Registers stay as written so that the RTL check can pair them, and each
# holds the source's value, never its complement
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells $clock_gate_cell -min_bits 4

set chest_mode func
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
write_hints $out/hints

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
write_netlist $out/synth.v
