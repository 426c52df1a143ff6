# Floorplan of the L-shaped block: macros, pins, knot region, taps, power grid, scan flops
source flow/setup.tcl
source flow/outline.tcl
source flow/scan.tcl
source flow/report.tcl

set out $::env(FLOW_OUT)

read_kit ss
read_verilog $::env(SYNTH_NETLIST)
link_design chest
read_constraints $::env(FLOW_SDC)
check_constraints $out/floorplan_check_setup.txt
report_cell_mix $out/synth_cells.txt

# Die and core
set x1 $die_width
set y1 $die_height
set die [list 0 0 $x1 0 $x1 $corner_y $corner_x $corner_y $corner_x $y1 0 $y1]
set m $core_margin
set core [list $m $m [expr {$x1 - $m}] $m [expr {$x1 - $m}] [expr {$corner_y - $m}] \
  [expr {$corner_x - $m}] [expr {$corner_y - $m}] [expr {$corner_x - $m}] [expr {$y1 - $m}] $m [expr {$y1 - $m}]]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_wires

# Knot box
set knot_x1 [expr {$corner_x - $knot_gap}]
set knot_y1 [expr {$corner_y - $knot_gap}]
set knot_x0 [expr {$knot_x1 - $knot_width}]
set knot_y0 [expr {$knot_y1 - $knot_height}]

# Macros, found by instance name; each faces its pins (the west edge in R0)
# towards the logic that reads it
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
proc macro_named {pattern} {
  global macros
  set found [lsearch -all -inline -glob $macros $pattern]
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}
proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}
set floor_y [expr {$m + $macro_halo}]
set top_y [expr {$y1 - $m - $macro_halo}]
set east_x [expr {$x1 - $m - $macro_halo}]
set away [expr {$pin_channel + $macro_halo}]

# Transpose banks: two columns flanking the knot, pins facing it
lassign [macro_size [macro_named u_tpose.u_bank0*]] bank_w bank_h
set west_bank_x [expr {$knot_x0 - $away - $bank_w}]
set east_bank_x [expr {$knot_x1 + $away}]
set upper_bank_y [expr {$floor_y + $bank_h + $bank_gap}]
place_macro -macro_name [macro_named u_tpose.u_bank0*] -location [list $west_bank_x $upper_bank_y] -orientation MY
place_macro -macro_name [macro_named u_tpose.u_bank1*] -location [list $west_bank_x $floor_y] -orientation MY
place_macro -macro_name [macro_named u_tpose.u_bank2*] -location [list $east_bank_x $upper_bank_y] -orientation R0
place_macro -macro_name [macro_named u_tpose.u_bank3*] -location [list $east_bank_x $floor_y] -orientation R0

# PDP RAM: north of the knot's east end, pins facing east, where the PDP's
# registers gather between it and the east banks whose data they take
lassign [macro_size [macro_named u_pdp.*]] pdp_w pdp_h
place_macro -macro_name [macro_named u_pdp.*] -location [list [expr {$knot_x1 - $pdp_w}] [expr {$knot_y1 + $away}]] -orientation MY

# Hold RAMs at the far ends of the arms, pins facing the interpolation logic
# between them and the notch
lassign [macro_size [macro_named u_interp.u_hold1*]] hold_w hold_h
place_macro -macro_name [macro_named u_interp.u_hold1*] -location [list $floor_y [expr {$top_y - $hold_h}]] -orientation MY
place_macro -macro_name [macro_named u_interp.u_hold0*] -location [list [expr {$east_x - $hold_w}] $floor_y] -orientation R0

foreach name $macros {
  [$block findInst $name] setPlacementStatus FIRM
}

# Rows cut around the macros, and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# The knot has no placement region. A region keeps every other cell out, so
# with one the knot's logic was placed beyond the transpose banks, and global
# routing overflowed over the banks and along the region's edges.

# Pins: pilots on the west edge beside the ingress; AHB, clocks, resets and
# scan on the south edge; estimates on both notch edges near the inner corner
set_io_pin_constraint -pin_names {pil_*} -region left:[format %.2f-%.2f $knot_y0 $knot_y1]
set_io_pin_constraint -pin_names {ahb_*} -region bottom:[format %.2f-%.2f $knot_x0 $knot_x1]
set_io_pin_constraint -pin_names {clk hclk rst_n hrst_n} -region bottom:[format %.2f-%.2f $knot_x1 [expr {$knot_x1 + 15}]]
set_io_pin_constraint -pin_names {scan_*} -region bottom:[format %.2f-%.2f [expr {$knot_x1 + 15}] [expr {$x1 - 20}]]

# Estimate pins by hand on the notch edges, one every 17 tracks: stream 1 on
# the west edge (M4), stream 0 and the handshake on the south edge (M5)
set step [expr {17 * 0.048}]
set half_pin 0.042
set along [expr {$corner_y + $est_start}]
for {set bit 127} {$bit >= 64} {incr bit -1} {
  set track [expr {round(($along - 0.012) / 0.048) * 0.048 + 0.012}]
  place_pin -pin_name "est_data\[$bit\]" -layer M4 -location [list [expr {$corner_x - $half_pin}] $track]
  set along [expr {$along + $step}]
}
set along [expr {$corner_x + $est_start}]
set south_pins {est_valid est_ready est_last}
for {set bit 63} {$bit >= 0} {incr bit -1} {
  lappend south_pins "est_data\[$bit\]"
}
foreach name $south_pins {
  set track [expr {round(($along - 0.012) / 0.048) * 0.048 + 0.012}]
  place_pin -pin_name $name -layer M5 -location [list $track [expr {$corner_y - $half_pin}]]
  set along [expr {$along + $step}]
}

# Notch obstruction around the pins. The floorplan obstructs the notch on
# every layer flush with its edges, where the router's own check counted a
# short and an end-of-line fault at every estimate pin. On each pin layer the
# obstruction now keeps the layer's spacing to wide metal (72 nm) from each
# pin, and stays flush with the edge between the pins, so that no other wire
# is routed closer to the notch than that spacing either.
set notch_x [ord::microns_to_dbu $corner_x]
set notch_y [ord::microns_to_dbu $corner_y]
foreach {layer_name axis} {M4 x M5 y} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set found {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name && [$box xMin] == $notch_x && [$box yMin] == $notch_y} {
      lappend found $obstruction
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] obstructions of the notch on $layer_name, expected 1"
  }
  set box [[lindex $found 0] getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set gap [$layer getSpacing [expr {min($x1 - $x0, $y1 - $y0)}] 0]
  odb::dbObstruction_destroy [lindex $found 0]

  # pins that end on this edge, as spans along it
  set spans {}
  foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {$axis eq "x" && [$shape xMax] == $notch_x} {
          lappend spans [list [expr {[$shape yMin] - $gap}] [expr {[$shape yMax] + $gap}]]
        } elseif {$axis eq "y" && [$shape yMax] == $notch_y} {
          lappend spans [list [expr {[$shape xMin] - $gap}] [expr {[$shape xMax] + $gap}]]
        }
      }
    }
  }
  if {[llength $spans] == 0} {
    error "floorplan: no estimate pin ends on the notch edge on $layer_name"
  }

  # the notch beyond the spacing, and a strip along the edge between pins
  if {$axis eq "x"} {
    odb::dbObstruction_create $block $layer [expr {$x0 + $gap}] $y0 $x1 $y1
    set from $y0
    foreach span [lsort -integer -index 0 $spans] {
      if {[lindex $span 0] > $from} {
        odb::dbObstruction_create $block $layer $x0 $from [expr {$x0 + $gap}] [lindex $span 0]
      }
      set from [expr {max($from, [lindex $span 1])}]
    }
    odb::dbObstruction_create $block $layer $x0 $from [expr {$x0 + $gap}] $y1
  } else {
    odb::dbObstruction_create $block $layer $x0 [expr {$y0 + $gap}] $x1 $y1
    set from $x0
    foreach span [lsort -integer -index 0 $spans] {
      if {[lindex $span 0] > $from} {
        odb::dbObstruction_create $block $layer $from $y0 [lindex $span 0] [expr {$y0 + $gap}]
      }
      set from [expr {max($from, [lindex $span 1])}]
    }
    odb::dbObstruction_create $block $layer $from $y0 $x1 [expr {$y0 + $gap}]
  }
  puts [format "floorplan: notch obstruction on %s kept %.3f um off %d pins" $layer_name [ord::dbu_to_microns $gap] [llength $spans]]
}

# Pins where a reference has them: release 1.1's level reads the pins handed
# off with release 1.6 (flow/chest_pins.def), every other level release
# 1.1's floorplan, so that they take the same place in the chip. Without a
# reference the pins are placed along the edges by their logic. A pin off
# the west and south edges moves by pin_shift towards the origin, which
# keeps each pin's edge and order in a smaller L. Every signal pin of the
# netlist must be in the reference.
proc place_pins_as {def} {
  set stream [open $def]
  set text [read $stream]
  close $stream
  regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> units
  regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins
  set count 0
  foreach entry [regexp -all -inline {\n\s*- [^;]*;} $pins] {
    if {[string match "*+ SPECIAL*" $entry]} continue
    if {![regexp {^\s*- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} \
          [string trim $entry] -> name layer x0 y0 x1 y1 px py]} {
      error "place_pins_as: cannot read pin entry: [string range [string trim $entry] 0 80]"
    }
    set x [expr {($px + ($x0 + $x1) / 2.0) / $units}]
    set y [expr {($py + ($y0 + $y1) / 2.0) / $units}]
    if {$px + $x0 > 0} {
      set x [expr {$x - $::pin_shift}]
    }
    if {$py + $y0 > 0} {
      set y [expr {$y - $::pin_shift}]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]]
    incr count
  }
  set signal 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signal
    }
  }
  if {$count != $signal} {
    error "place_pins_as: $count pins in $def, the netlist has $signal"
  }
  puts "place_pins_as: $count pins placed as in $def"
}

if {[info exists ::env(FLOW_PINS_DEF)]} {
  place_pins_as $::env(FLOW_PINS_DEF)
} else {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -exclude top:* -exclude right:*
}

# Scan flops in place of the plain ones, and every clock gate open in shift
scan_swap
scan_gates

# Register file fence inside the knot, between the banks that feed its
# write bus and the lanes that read its operands. Its read muxes carry no
# unit name, so every cell whose inputs all come from the fence's cells
# joins it too, or the muxes are kept outside and congest its edges. It
# follows the scan swap, which builds the flops anew.
proc rf_fence_cells {block} {
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[string match u_rf.* [$inst getName]]} {
      dict set members $inst 1
    }
  }
  while 1 {
    set added {}
    foreach inst [$block getInsts] {
      if {[dict exists $members $inst] || [[$inst getMaster] isBlock]} continue
      set inputs 0
      set inside 1
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {![$pin isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        incr inputs
        set driver {}
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq {} || ![dict exists $members $driver]} {
          set inside 0
          break
        }
      }
      if {$inside && $inputs} {
        lappend added $inst
      }
    }
    if {![llength $added]} break
    foreach inst $added {
      dict set members $inst 1
    }
  }
  dict keys $members
}

if {[llength $rf_fence]} {
  lassign $rf_fence fence_x0 fence_y0 fence_x1 fence_y1
  set region [odb::dbRegion_create $block rf_fence]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region \
    [ord::microns_to_dbu [expr {$knot_x0 + $fence_x0}]] [ord::microns_to_dbu [expr {$knot_y0 + $fence_y0}]] \
    [ord::microns_to_dbu [expr {$knot_x0 + $fence_x1}]] [ord::microns_to_dbu [expr {$knot_y0 + $fence_y1}]]
  set group [odb::dbGroup_create $region rf_fence]
  set area 0
  set cells [rf_fence_cells $block]
  foreach inst $cells {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set fence_area [expr {($fence_x1 - $fence_x0) * ($fence_y1 - $fence_y0)}]
  puts [format "floorplan: register file fence %.1f x %.1f um, %d cells of %.0f um2, %.0f%% of the fence" \
    [expr {$fence_x1 - $fence_x0}] [expr {$fence_y1 - $fence_y0}] [llength $cells] $area [expr {100 * $area / $fence_area}]]
}

source flow/pdn.tcl

# Checks: macros legal, supplies connected
check_macros
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
report_cell_mix $out/floorplan_cells.txt

write_db $out/floorplan.odb
write_def $out/floorplan.def
