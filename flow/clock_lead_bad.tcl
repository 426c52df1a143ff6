# The clock stage's lead check on a bad input: the built tree with one SRAM
# gate put back to the synthesized ICGx1, whose slow edge takes the macro's
# lead away. The check must name that macro.
source flow/setup.tcl
source flow/report.tcl
source flow/clock_taps.tcl

set out $::env(FLOW_OUT)

read_kit {ss ff} 0
read_db $out/cts.odb
set ::clock_tree_built 1
suppress_message STA 1122
read_constraints $::env(FLOW_SDC)
unsuppress_message STA 1122
set_wires
set_wire_rc -clock -layer M5

set gate [sram_clock_gate [[ord::get_db_block] findInst $::env(BAD_MACRO)]]
$gate swapMaster [[ord::get_db] findMaster ICGx1_ASAP7_75t_R]
estimate_parasitics -placement

if {[catch {report_sram_clocks $out/clock_taps_bad.txt $sram_min_lead} message]} {
  if {[string first $::env(BAD_MACRO) $message] < 0} {
    error "clock lead check failed, but not on $::env(BAD_MACRO): $message"
  }
  puts "clock lead check failed as it must: $message"
} else {
  error "clock lead check passed with $::env(BAD_MACRO) behind an ICGx1"
}
