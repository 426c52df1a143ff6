# ECO on the routed block: the violations left on extracted wires repaired,
# and only the touched nets routed again; its result is the final layout
source flow/setup.tcl
source flow/outline.tcl
source flow/report.tcl
source flow/clock_taps.tcl

set out $::env(FLOW_OUT)

read_kit {ss ff} 0
read_db $out/routed.odb
set ::clock_tree_built 1
suppress_message STA 1122
read_constraints $::env(FLOW_SDC)
unsuppress_message STA 1122
set_wires

# Extracted wires, one set of rules for both corners
proc read_extracted {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}
read_extracted $out/routed.spef

# Setup at the slow corner, hold at both, and the kit's limits. Hold is held
# to the margin that the earlier repairs aimed at, since routing spends about
# half of it.
set hold_margin 10
set setup [worst_slack -max -corner ss]
set hold [tcl::mathfunc::min [worst_slack -min -corner ss] [worst_slack -min -corner ff]]
set limits [limit_violations]
puts [format "eco: setup %.2f ps, hold %.2f ps, %d slew and load violations" $setup $hold $limits]

# Fillers out while cells are counted and repaired
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
remove_fillers

if {$setup < 0 || $hold < $hold_margin || $limits > 0} {
  # Unchanged cells locked, so that only new and resized cells move in
  # legalization
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }

  global_route -start_incremental
  if {$limits > 0} {
    scan_controls_free {repair_design}
  }
  if {$setup < 0} {
    repair_timing -setup -setup_margin 0
  }
  if {$hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Wires of the nets on new, moved or resized cells are removed, so that
  # the router takes them anew
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $places $name] && [dict get $places $name] eq $place} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  set touched [dict size $nets]
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $touched nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $out/eco_drc.rpt -verbose 1
} else {
  # the router writes no report when it does not run, so an old one must go
  file delete -force $out/eco_drc.rpt
  puts "eco: nothing left to repair, the routed block is kept as it is"
}

report_cell_mix $out/eco_cells.txt
report_hold_buffers
filler_placement $fillers
global_connect
check_placement
check_supplies

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

read_extracted $out/final.spef
report_stage_slack
set limits [limit_violations]
puts "eco: $limits slew and load violations left"
if {$limits > 0} {
  error "eco: $limits slew and load violations left"
}
drt::check_drc -output_file $out/final_drc.rpt

# Copy of the netlist for the equivalence check, without the scan outputs,
# which the RTL ties low; the timer's note on each port's lost delay is expected
suppress_message STA 3470
foreach port [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}
write_verilog $out/final_eq.v
