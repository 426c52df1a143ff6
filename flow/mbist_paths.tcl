# Worst paths through the self-test logic on the final layout's extracted
# wires, at one corner a run (setup at SS, hold at FF): the controller to the
# wrappers' command stages, the command stages into the macros' pins, the
# read words into the comparators, the fail bits back to the controller, and
# the start and result crossings
source flow/setup.tcl
source flow/report.tcl

set out $::env(FLOW_OUT)
set corner $::env(PATHS_CORNER)
set check [expr {$corner eq "ff" ? "min" : "max"}]

read_kit $corner 0
read_db $out/final.odb
set ::clock_tree_built 1
suppress_message STA 1122
read_constraints $::env(FLOW_SDC)
unsuppress_message STA 1122
set_wires
read_spef $out/final.spef

set controller [get_cells -quiet {u_mbist.*}]
set stages [get_cells -quiet {u_tpose.u_bank*.command* u_tpose.u_bank*.bist_select* u_pdp.u_ram.command* u_pdp.u_ram.bist_select* u_interp.u_hold*.command* u_interp.u_hold*.bist_select*}]
set comparators [get_cells -quiet {u_tpose.u_bank*.expect_* u_tpose.u_bank*.differ* u_pdp.u_ram.expect_* u_pdp.u_ram.differ* u_interp.u_hold*.expect_* u_interp.u_hold*.differ*}]
set fails [get_cells -quiet {u_tpose.u_bank*.bist_fail* u_pdp.u_ram.bist_fail* u_interp.u_hold*.bist_fail*}]
set macro_inputs [get_pins -quiet {*g_macro.u_mem/addr_in* *g_macro.u_mem/we_in *g_macro.u_mem/ce_in *g_macro.u_mem/wd_in*}]
set macros [get_cells -quiet {*g_macro.u_mem}]
set crossing [get_cells -quiet {u_cdc.u_start_send.data* u_cdc.u_result_send.data*}]
foreach {name group} [list controller $controller "command stages" $stages comparators $comparators \
                        "fail flops" $fails "macro inputs" $macro_inputs macros $macros crossing $crossing] {
  if {[llength $group] == 0} {
    error "self-test paths: no $name found"
  }
}

set report $::env(PATHS_REPORT)
set stream [open $report w]
puts $stream "# Self-test paths on the final layout, corner $corner, $check delay, with the SDC's derates"
close $stream
foreach {title from to} [list "controller to the command stages" $controller $stages \
                           "command stages to the macros' inputs" $stages $macro_inputs \
                           "read words to the comparators" $macros $comparators \
                           "fail flops to the controller" $fails $controller \
                           "crossings into the controller" $crossing $controller] {
  set stream [open $report a]
  puts $stream "\n## $title"
  close $stream
  report_checks -from $from -to $to -path_delay $check -group_path_count 3 -format end >> $report
  report_checks -from $from -to $to -path_delay $check -fields {fanout} >> $report
}
