# Global route with repair, detailed route, fill, and the routed database
source flow/setup.tcl
source flow/outline.tcl
source flow/report.tcl
source flow/clock_taps.tcl

set out $::env(FLOW_OUT)

read_kit {ss ff} 0
read_db $out/cts.odb

# The fast corner's XOR and XNOR cells lack an arc group of the slow ones.
# The timer warns of it when it first links them, which here falls inside the
# SDC's arrival query, so the warning is let through there.
set ::clock_tree_built 1
suppress_message STA 1122
read_constraints $::env(FLOW_SDC)
unsuppress_message STA 1122
set_wires
set_wire_rc -clock -layer M5

# Global route. The route stops with an error on overflow that no free track
# can take, and the report file is written either way. M6 and M7 keep all their tracks, where
# the kit takes a quarter off every layer: they have no cell pins to reach,
# and M6 is the only free horizontal layer over the transpose banks.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0

# The router writes its congestion reports only when it has something to
# report, so they start empty here rather than left over from an older run
foreach report {congestion.rpt congestion_repaired.rpt} {
  close [open $out/$report w]
}
global_route -congestion_report_file $out/congestion.rpt -verbose
write_guides $out/route.guide

# Repair on the global routes: setup at the slow corner, hold at both, then
# the moved and new cells routed again
set hold_margin 10
estimate_parasitics -global_routing
report_stage_slack
global_route -start_incremental
scan_controls_free {repair_design}
set setup_repair_args {}
if {$groute_setup_repair eq "failing"} {
  source tools/repair.tcl
  set setup_repair_args [failing_paths_repair_args]
}
repair_timing -setup -setup_margin 0 {*}$setup_repair_args
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage_slack
report_hold_buffers
write_db $out/groute.odb
write_def $out/groute.def

# Antennas: repaired only where the technology states a rule
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_layers
  }
}
if {$antenna_layers} {
  repair_antennas -ratio_margin 20
  detailed_placement
  check_placement
} else {
  puts "antennas: the technology has no antenna rules, no repair"
}

# Detailed route
detailed_route -output_drc $out/route_drc.rpt -verbose 1
report_cell_mix $out/route_cells.txt
report_hold_buffers

# Fill every gap in the rows, each flavour's rows with its own fillers, then
# the supplies of the new cells
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement
check_supplies

# Saved ahead of extraction, which drops the router's patches
write_db $out/routed.odb
write_def $out/routed.def
write_verilog $out/routed.v

# Timing on extracted wires; the kit has one set of rules, read for both
# corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/routed.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/routed.spef
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/route_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/route_hold_paths.txt
report_stage_slack
drt::check_drc -output_file $out/routed_drc.rpt
