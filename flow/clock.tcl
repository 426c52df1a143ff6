# Clock tree, SRAM clock taps, then setup and hold repair at both corners
source flow/setup.tcl
source flow/outline.tcl
source flow/report.tcl
source flow/clock_taps.tcl

set out $::env(FLOW_OUT)

read_kit {ss ff} 0
read_db $out/place.odb
read_constraints $::env(FLOW_SDC)
set_wires

# Clock wires are estimated on M5, where the router puts most of the tree;
# the platform's default clock value is more than twice its resistance.
set_wire_rc -clock -layer M5

# A buffer on every port that switches, as sign-off asks; the clocks get
# theirs from the tree and the scan controls are constant in both modes
buffer_ports -inputs -outputs
detailed_placement

# SRAM clock gates beside their macros and off the tree while it is built, so
# that the builder neither balances them against the flops nor hangs the
# macros on a tree of their own
set sram_clock_pins [detach_sram_clocks]

# Skew bound below sign-off's 30 ps between port registers and the mean,
# given through the router's own option (tools/clock_tree.tcl). The tree's
# nets get no non-default rule, since repair after the tree is known to stop
# on ruled clock nets.
set clock_max_skew 25
source tools/clock_tree.tcl

clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L \
  -apply_ndr none \
  {*}[clock_tree_skew_args $clock_max_skew]

# Each SRAM's gate gets a clock buffer of its own, fed where the tree brings
# the macro's pin, through buffer and gate, about 40 ps ahead of the flops
# that launch its inputs, which covers most of the macro's 50 ps input hold
set sram_clock_lead 40
estimate_parasitics -placement
attach_sram_clocks $sram_clock_pins $sram_clock_lead

# Spare flops stay as placed, the kit's smallest RVT scan flop, for the
# metal-only fixes that take them. They were left free for the tree builder
# alone; the repairs from here on must not size them or change their
# threshold (the end of a scan chain to its port is a path in every mode).
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}


# Port budgets are taken from the built tree. The second read replaces each
# port's delays, which the timer warns of.
set ::clock_tree_built 1
suppress_message STA 9738
read_constraints $::env(FLOW_SDC)
unsuppress_message STA 9738
estimate_parasitics -placement

# Repair: limits, setup at the slow corner, hold at both
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
estimate_parasitics -placement
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Each tap moves, once the repairs have settled the flops' arrivals, to the
# nearest branch whose lead keeps its macro's input, enable and read-path
# slacks. Taps come in steps of a few ps and the repairs move the arrivals,
# so the window keeps a guard from the floor and from each slack.
if {$sram_leads_by_slack} {
  estimate_parasitics -placement
  set sram_leads [sram_leads_from_slacks $sram_clock_pins [expr {$sram_min_lead + $sram_lead_guard}] $sram_lead_guard]
  retap_sram_clocks $sram_clock_pins $sram_leads $sram_tap_wire
  repair_timing -setup -setup_margin 0
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
}
check_placement

estimate_parasitics -placement
report_clock_tree $out/clock_tree.txt
report_sram_pins $out/sram_pins.txt
report_cell_mix $out/cts_cells.txt
report_hold_buffers
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/cts_hold_paths.txt
report_stage_slack

write_db $out/cts.odb
write_def $out/cts.def

# The stage fails on a short lead after writing its database, so that the
# taps can be read.
report_sram_clocks $out/clock_taps.txt $sram_min_lead
