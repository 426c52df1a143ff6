# Global placement with the scan chains stitched, then repair and legal places
source flow/setup.tcl
source flow/outline.tcl
source flow/scan.tcl
source flow/report.tcl
source flow/spares.tcl

set out $::env(FLOW_OUT)

read_kit ss 0
read_db $out/floorplan.odb
read_constraints $::env(FLOW_SDC)
set_wires

global_placement -timing_driven -density $place_density
if {$spare_cells} {
  place_spares $out/spares.txt
}
scan_stitch $out/scan_chains.txt

# Repair: slew and load, scan_en's own buffer tree, then setup
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement

# Checks: constraints complete on the stitched netlist, supplies connected
global_connect
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_constraints $out/place_check_setup.txt

estimate_parasitics -placement
report_cell_mix $out/place_cells.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/place_paths.txt
report_failing_paths -format tsv -slack_max 50 -max_count 40 -file $out/place_worst.tsv
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $out/place.odb
write_def $out/placed.def
write_verilog $out/placed.v

# Copy of the netlist for the equivalence check, without the scan outputs,
# which the RTL ties low; the timer's note on each port's lost delay is expected
suppress_message STA 3470
foreach port [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}
write_verilog $out/placed_eq.v
