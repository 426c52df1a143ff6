# Spare cells for metal-only fixes, placed after the first global placement

if {![info exists spare_cells]} {
  set spare_cells 0
}

set spare_pitch 20.0
set spare_dense_pitch 8.0
set spare_keepout 5.0
set spare_macro_gap 2.0

# One cluster: logic and a tie cell, all RVT at small drive, and a scan flop
# of the local clock
set spare_logic {
  inv INVx1 inv INVx1 buf BUFx2 buf BUFx2
  nand2 NAND2xp5 nand2 NAND2xp5 nor2 NOR2xp33 nor2 NOR2xp33
  aoi22 AOI22xp5 oai22 OAI22xp5 xor2 XOR2xp5 hold HB1xp67
}

# Boxes that hold no spare, in um: the knot's region with a keep-out for the
# cluster's spread, and each macro with its halo and a gap
proc spare_blocked_boxes {} {
  global knot_gap knot_width knot_height corner_x corner_y macro_halo spare_keepout spare_macro_gap
  set k $spare_keepout
  set knot_x1 [expr {$corner_x - $knot_gap}]
  set knot_y1 [expr {$corner_y - $knot_gap}]
  set boxes [list [list [expr {$knot_x1 - $knot_width - $k}] [expr {$knot_y1 - $knot_height - $k}] \
    [expr {$knot_x1 + $k}] [expr {$knot_y1 + $k}]]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set h [expr {$macro_halo + $spare_macro_gap}]
    lappend boxes [list [expr {[ord::dbu_to_microns [$box xMin]] - $h}] [expr {[ord::dbu_to_microns [$box yMin]] - $h}] \
      [expr {[ord::dbu_to_microns [$box xMax]] + $h}] [expr {[ord::dbu_to_microns [$box yMax]] + $h}]]
  }
  return $boxes
}

proc spare_site_free {x y boxes} {
  global spare_keepout
  set k [ord::microns_to_dbu $spare_keepout]
  set px [ord::microns_to_dbu $x]
  set py [ord::microns_to_dbu $y]
  foreach {dx dy} [list 0 0 $k 0 -$k 0 0 $k 0 -$k] {
    if {![core_holds [expr {$px + $dx}] [expr {$py + $dy}]]} {
      return 0
    }
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock of the registers around a point: the one that most of the twenty
# nearest flops take. The dense clusters by the AHB slave and the crossing
# take hclk, for fixes in the registers that software sees.
proc spare_local_clock {x y flops} {
  set near {}
  foreach entry $flops {
    lassign $entry fx fy clock
    lappend near [list [expr {hypot($fx - $x, $fy - $y)}] $clock]
  }
  set votes [dict create clk 0 hclk 0]
  foreach entry [lrange [lsort -real -index 0 $near] 0 19] {
    dict incr votes [lindex $entry 1]
  }
  expr {[dict get $votes hclk] > [dict get $votes clk] ? "hclk" : "clk"}
}

# Grid points over the L, then a denser grid over the AHB slave and the
# crossing, each
# point away from the knot, the macros and the other points
proc spare_points {} {
  global spare_pitch spare_dense_pitch die_width die_height core_margin
  set boxes [spare_blocked_boxes]
  set points {}
  for {set y [expr {$core_margin + $spare_pitch / 2}]} {$y < $die_height} {set y [expr {$y + $spare_pitch}]} {
    for {set x [expr {$core_margin + $spare_pitch / 2}]} {$x < $die_width} {set x [expr {$x + $spare_pitch}]} {
      if {[spare_site_free $x $y $boxes]} {
        lappend points [list $x $y 0]
      }
    }
  }

  # The AHB slave and the crossing, less their farthest tenth on each side
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_ahb.* [$inst getName]] || [string match u_cdc.* [$inst getName]]} {
      lassign [inst_center $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set low [expr {[llength $xs] / 10}]
  set high [expr {[llength $xs] - 1 - $low}]
  lassign [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]] x0 y0 x1 y1
  puts [format "spare_points: AHB slave and crossing in %.1f %.1f %.1f %.1f" $x0 $y0 $x1 $y1]
  for {set y [expr {$y0 + $spare_dense_pitch / 2}]} {$y < $y1} {set y [expr {$y + $spare_dense_pitch}]} {
    for {set x [expr {$x0 + $spare_dense_pitch / 2}]} {$x < $x1} {set x [expr {$x + $spare_dense_pitch}]} {
      if {![spare_site_free $x $y $boxes]} continue
      set apart 1
      foreach point $points {
        if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) < 0.5 * $spare_dense_pitch} {
          set apart 0
        }
      }
      if {$apart} {
        lappend points [list $x $y 1]
      }
    }
  }
  return $points
}

# Creates the clusters: inputs on the cluster's tie cell, outputs open, logic
# and ties kept from repair. The flop is left free, because a fixed flop stops
# the tree builder; it takes its clock's root net, D low and scan_en, and the
# stitching puts it on a chain of its clock.
proc place_spares {file} {
  global spare_logic
  set block [ord::get_db_block]
  set db [ord::get_db]
  set row_height 0.27

  set flops {}
  foreach clock {clk hclk} {
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
      lappend flops [list {*}[inst_center [sta::sta_to_db_inst $cell]] $clock]
    }
  }
  set scan_enable [$block findNet scan_en]

  set stream [open $file w]
  puts $stream "# cluster x y clock cells area_um2"
  set index 0
  set total 0
  set total_area 0.0
  foreach point [spare_points] {
    lassign $point x y dense
    set cluster [format c%02d $index]
    set clock [expr {$dense ? "hclk" : [spare_local_clock $x $y $flops]}]
    set cells {}

    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${cluster}_tie]
    set low [odb::dbNet_create $block spare_${cluster}_low]
    [$tie findITerm L] connect $low
    lappend cells $tie

    set count 0
    foreach {kind master} $spare_logic {
      set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_R] spare_${cluster}_${kind}_$count]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      lappend cells $inst
      incr count
    }
    set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] spare_${cluster}_flop]
    [$flop findITerm CLK] connect [[$block findBTerm $clock] getNet]
    [$flop findITerm D] connect $low
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm QN] connect [odb::dbNet_create $block spare_${cluster}_flop_qn]

    foreach inst $cells {
      $inst setDoNotTouch 1
    }
    $low setDoNotTouch 1
    lappend cells $flop

    # Two rows of cells about the point, for the legalizer to settle
    set offset 0.0
    set row 0
    set area 0.0
    foreach inst $cells {
      set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
      $inst setLocation [ord::microns_to_dbu [expr {$x - 1.5 + $offset}]] [ord::microns_to_dbu [expr {$y + $row * $row_height}]]
      $inst setPlacementStatus PLACED
      set area [expr {$area + [cell_area $inst]}]
      set row [expr {1 - $row}]
      if {!$row} {
        set offset [expr {$offset + $width}]
      }
    }
    puts $stream [format "%s %.2f %.2f %s %d %.3f" $cluster $x $y $clock [llength $cells] $area]
    incr index
    incr total [llength $cells]
    set total_area [expr {$total_area + $area}]
  }
  close $stream
  puts [format "place_spares: %d clusters, %d cells, %.1f um2, see %s" $index $total $total_area $file]
}
