# Hand-off views of the final layout, one view a session (HANDOFF_VIEW)
source flow/setup.tcl
source flow/report.tcl

set out $::env(FLOW_OUT)
set view $::env(HANDOFF_VIEW)
set file $::env(HANDOFF_FILE)

# Abstract: the ports on M4 and M5, the supply pins on the M8 and M9 straps,
# and the layout's other shapes as obstruction
if {$view eq "lef"} {
  read_db $out/final.odb
  write_abstract_lef $file
}

# Netlist without fillers and taps
if {$view eq "netlist"} {
  read_db $out/final.odb
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $file
}

# Timing model of one corner. Only that corner's Liberty is loaded, because
# with both the fast model took the slow minimum period (869 ps for 590), and
# other writers give it the slow clock-to-output, which hides hold misses at
# the top. The constraints leave out the port drivers (SDC_HANDOFF),
# because OpenROAD's writer counts the clock driver's delay into every arc
# (27 ps at SS). The router's writer leaves it out by itself.
if {$view in {ss ff}} {
  read_kit $view 0
  read_db $out/final.odb
  read_spef $out/final.spef
  set ::clock_tree_built 1
  set ::env(SDC_HANDOFF) 1
  read_constraints $::env(FLOW_SDC)
  report_worst_slack -max
  report_worst_slack -min
  set top [[ord::get_db_block] getName]
  write_timing_model -library_name ${top}_$view -cell_name $top $file
}

# Constraints of mode func on the final wires, with the port budgets'
# reference pins resolved at both corners. The port drivers are left out as
# for the timing models, since the timer would write each with the slow
# library's name, which a fast-corner session can't find. The fast Liberty
# lacks a few arcs of the slow one's XOR and XNOR cells, which the timer
# notes (STA 1122).
if {$view eq "sdc"} {
  read_kit {ss ff} 0
  read_db $out/final.odb
  read_spef $out/final.spef
  set ::clock_tree_built 1
  set ::env(SDC_HANDOFF) 1
  suppress_message STA 1122
  read_constraints $::env(FLOW_SDC)
  unsuppress_message STA 1122
  write_sdc $file
}
