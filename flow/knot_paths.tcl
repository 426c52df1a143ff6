# Worst paths of the knot's operand cycle at SS with the derates of the SDC,
# at placement or on the final layout's extracted wires: RF read selects and bypasses through the read
# AND-OR trees into the lane operand registers, and the sequencer's read
# addresses into the selects
source flow/setup.tcl
source flow/report.tcl

set out $::env(FLOW_OUT)

read_kit ss 0
read_db $out/$::env(KNOT_STAGE).odb
if {$::env(KNOT_STAGE) ne "place"} {
  set ::clock_tree_built 1
}
read_constraints $::env(FLOW_SDC)
set_wires
if {$::env(KNOT_STAGE) eq "place"} {
  estimate_parasitics -placement
} else {
  read_spef $out/$::env(KNOT_STAGE).spef
}

set selects [get_cells -quiet {u_rf.read_select* u_rf.read_bypass* u_rf.g_entry*value* u_rf.write_data*}]
set operands [get_cells -quiet {g_lane*.u_lane.op_*}]
set decodes [get_cells -quiet {u_rf.read_select* u_rf.read_bypass*}]
if {[llength $selects] == 0 || [llength $operands] == 0 || [llength $decodes] == 0} {
  error "knot paths: no register file or lane registers found"
}

set report $::env(KNOT_REPORT)
set stream [open $report w]
puts $stream "# Operand cycle of the knot, stage $::env(KNOT_STAGE), SS with the SDC's derates"
close $stream
foreach {title from to} [list "read trees into the lane operand registers" $selects $operands \
                           "read addresses into the selects and bypasses" {} $decodes] {
  set stream [open $report a]
  puts $stream "\n## $title"
  close $stream
  if {$from eq ""} {
    report_checks -to $to -group_path_count 3 -format end >> $report
    report_checks -to $to -path_delay max -fields {fanout} >> $report
  } else {
    report_checks -from $from -to $to -group_path_count 3 -format end >> $report
    report_checks -from $from -to $to -path_delay max -fields {fanout} >> $report
  }
}
