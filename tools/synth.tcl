# Synthesis with gatesyn, run from the repository root by tools/tools.mk
source flow/setup.tcl

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# Threshold flavours and effort: the level's own where it sets them
if {[info exists ::env(SYNTH_VT)] && $::env(SYNTH_VT) ne ""} {
  set synth_vt_names $::env(SYNTH_VT)
}
set effort_args {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  set effort_args [list -effort $::env(SYNTH_EFFORT)]
}
set unknowns_args {}
if {[info exists ::env(SYNTH_UNKNOWNS)] && $::env(SYNTH_UNKNOWNS) ne ""} {
  set unknowns_args [list -unknowns $::env(SYNTH_UNKNOWNS)]
}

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

# A level that maps logic to fewer flavours than it reads keeps the others
# for the clock gate that the RTL instantiates
if {[info exists ::env(SYNTH_MAP_VT)] && $::env(SYNTH_MAP_VT) ne ""} {
  foreach tag $vt_tags name $vt_names {
    if {$name in $synth_vt_names && $name ni $::env(SYNTH_MAP_VT)} {
      set_dont_use *_ASAP7_75t_$tag
    }
  }
  unset_dont_use $clock_gate_cell
}

read_rtl -top $top {*}$::env(SYNTH_RTL)

# Registers stay as written so that the RTL check can pair them, and each
# holds the source's value, never its complement
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells $clock_gate_cell -min_bits 4

set chest_mode func
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize {*}$effort_args {*}$unknowns_args -stages $out/stages
write_hints $out/hints

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
write_netlist $out/synth.v
