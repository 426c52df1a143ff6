# Workload power of a stage's database at the typical corner, with the
# switching activity of a gate-level workload run (density and duty of each
# pin, as a Tcl array), for judging a layout before it is routed
source flow/setup.tcl
source flow/outline.tcl
source flow/report.tcl

set out $::env(FLOW_OUT)
set stage $::env(POWER_STAGE)

read_kit tt 0
read_db $out/$stage.odb
set ::clock_tree_built [expr {$stage ne "place"}]
suppress_message STA 1122
read_constraints $::env(FLOW_SDC)
unsuppress_message STA 1122
set_wires
if {$stage eq "final"} {
  read_spef $out/final.spef
} else {
  estimate_parasitics -placement
}

# Activity by pin ("instance.PIN") or port, in transitions a second; pins
# that the run did not see, such as repair buffers of another netlist, are
# left to the timer's propagation. Only the file's table is read.
set stream [open $::env(POWER_ACTIVITY)]
array set activity {}
while {[gets $stream line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    set activity([string map {\\ {}} $name]) [list $density $duty]
  }
}
close $stream
set applied 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists activity($name)]} {
    lassign $activity($name) density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-12}] -duty $duty
    incr applied
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[info exists activity($name)] && [get_property $port direction] eq "input"} {
    lassign $activity($name) density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-12}] -duty $duty
    incr applied
  }
}
puts "power_estimate: activity on $applied of [array size activity] pins and ports of the run"

report_power -digits 3 > $::env(POWER_REPORT)
puts [exec cat $::env(POWER_REPORT)]
