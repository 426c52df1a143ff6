# Counts and checks that several stages share

proc cell_area {inst} {
  set master [$inst getMaster]
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# Cell count and area by kind and threshold flavour
proc report_cell_mix {file} {
  set kinds {macro tap flop clock_gate buffer inverter tie logic}
  foreach kind $kinds {
    set count($kind) 0
    set area($kind) 0.0
  }
  foreach vt {L R SL} {
    set vt_count($vt) 0
    set vt_area($vt) 0.0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      set kind macro
    } elseif {[string match TAPCELL* $name]} {
      set kind tap
    } elseif {[string match DFF* $name] || [string match SDF* $name]} {
      set kind flop
    } elseif {[string match ICG* $name]} {
      set kind clock_gate
    } elseif {[string match BUF* $name] || [string match HB* $name]} {
      set kind buffer
    } elseif {[string match INV* $name]} {
      set kind inverter
    } elseif {[string match TIE* $name]} {
      set kind tie
    } else {
      set kind logic
    }
    set a [cell_area $inst]
    incr count($kind)
    set area($kind) [expr {$area($kind) + $a}]
    if {$kind ni {macro tap} && [regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
      incr vt_count($vt)
      set vt_area($vt) [expr {$vt_area($vt) + $a}]
    }
  }
  set total 0
  set total_area 0.0
  set stream [open $file w]
  puts $stream [format "%-12s %8s %10s" kind cells area_um2]
  foreach kind $kinds {
    puts $stream [format "%-12s %8d %10.1f" $kind $count($kind) $area($kind)]
    if {$kind ni {macro tap}} {
      incr total $count($kind)
      set total_area [expr {$total_area + $area($kind)}]
    }
  }
  puts $stream [format "%-12s %8d %10.1f" standard $total $total_area]
  foreach vt {L R SL} {
    puts $stream [format "%-12s %8d %10.1f %5.1f%%" vt_$vt $vt_count($vt) $vt_area($vt) [expr {$total ? 100.0 * $vt_count($vt) / $total : 0}]]
  }
  close $stream
  puts [read [set stream [open $file]]][close $stream]
}

# Macros: inside the core, on the manufacturing grid, R0 or MY, no overlap
# of one macro and its halo with another
proc check_macros {} {
  global macro_halo
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set ll [list [$box xMin] [$box yMin]]
    set ur [list [$box xMax] [$box yMax]]
    if {[$inst getOrient] ni {R0 MY}} {
      puts "check_macros: $name is [$inst getOrient], not R0 or MY"
      incr faults
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts "check_macros: $name is off the manufacturing grid"
      incr faults
    }
    foreach corner [list $ll $ur [list [lindex $ll 0] [lindex $ur 1]] [list [lindex $ur 0] [lindex $ll 1]]] {
      if {![core_holds {*}$corner]} {
        puts "check_macros: $name reaches outside the core at $corner"
        incr faults
      }
    }
    set halo [ord::microns_to_dbu $macro_halo]
    set grown [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    foreach {other other_box} $boxes {
      lassign $other_box ox0 oy0 ox1 oy1
      lassign $grown x0 y0 x1 y1
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        puts "check_macros: $name and its halo overlap $other"
        incr faults
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$faults} {
    error "check_macros: $faults faults"
  }
  puts "check_macros: [expr {[llength $boxes] / 2}] macros legal"
}

# Whether a point lies in the L-shaped core (edges included)
proc core_holds {x y} {
  global core_margin die_width die_height corner_x corner_y
  set m [ord::microns_to_dbu $core_margin]
  set right [ord::microns_to_dbu $die_width]
  set top [ord::microns_to_dbu $die_height]
  set cx [ord::microns_to_dbu $corner_x]
  set cy [ord::microns_to_dbu $corner_y]
  if {$x < $m || $y < $m || $x > $right - $m || $y > $top - $m} {
    return 0
  }
  if {$x > $cx - $m && $y > $cy - $m} {
    return 0
  }
  return 1
}

# Reads the constraints and stops on any warning, such as a name that
# matches nothing
proc read_constraints {file} {
  global chest_mode
  set chest_mode func
  with_output_to_variable text {
    read_sdc $file
  }
  puts -nonewline $text
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $text]} {
    error "read_constraints: $file gives warnings"
  }
}

# Stops on unconstrained endpoints, unclocked registers, ports without a
# delay, loops and the other faults that check_setup reports
proc check_constraints {file} {
  check_setup -verbose > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {[string trim $text] ne ""} {
    puts $text
    error "check_constraints: check_setup reports faults, see $file"
  }
  puts "check_constraints: check_setup is clean"
}

# Every supply pin of every instance is on its net
proc check_supplies {} {
  set open 0
  set pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      incr pins
      if {[$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "check_supplies: [$inst getName] [[$iterm getMTerm] getName] is open"
        }
      }
    }
  }
  if {$open} {
    error "check_supplies: $open of $pins supply pins open"
  }
  puts "check_supplies: $pins supply pins connected"
}

# The scan controls are held by case analysis in both modes, so the timer
# computes no slew on their buffer trees, which sign-off still checks. Their
# limits are counted and repaired with the controls free.
proc scan_controls_free {script} {
  set controls [get_ports {scan_en scan_mode}]
  unset_case_analysis $controls
  set result [uplevel 1 $script]
  set_case_analysis 0 $controls
  return $result
}

proc limit_violations {} {
  scan_controls_free {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
  }
}
