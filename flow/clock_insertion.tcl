# Insertion delay of each clock from its pin to the flops and to the SRAMs,
# on the final layout's extracted wires, one corner a session (INSERTION_CORNER)
source flow/setup.tcl
source flow/report.tcl

set out $::env(FLOW_OUT)
set corner $::env(INSERTION_CORNER)

read_kit $corner 0
read_db $out/final.odb
read_spef $out/final.spef
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)

set stream [open $::env(INSERTION_REPORT) w]
puts $stream [format "%-6s %-6s %-6s %8s %8s %8s %6s" corner clock sinks min_ps mean_ps max_ps pins]
foreach clock {clk hclk} {
  set groups [dict create flops {} srams {}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    dict lappend groups [expr {[string match fakeram* $cell] ? "srams" : "flops"}] [get_property $pin arrival_max_rise]
  }
  dict for {kind times} $groups {
    if {![llength $times]} continue
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    puts $stream [format "%-6s %-6s %-6s %8.1f %8.1f %8.1f %6d" $corner $clock $kind \
      [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] [llength $times]]
  }
}
close $stream
puts [exec cat $::env(INSERTION_REPORT)]
