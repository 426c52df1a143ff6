# SRAM clock taps on the register tree, and the clock and stage reports

# Least lead of an SRAM's clock over the flops that launch its inputs, in ps.
# A shorter lead would leave the SRAM input hold to delay cells.
set sram_min_lead 30

# The clock gate that drives a macro's clock pin
proc sram_clock_gate {macro} {
  foreach iterm [[[$macro findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
      if {![string match ICG* [[$gate getMaster] getName]]} {
        error "sram_clock_gate: [$macro getName] is clocked by [$gate getName], not by a clock gate"
      }
      return $gate
    }
  }
  error "sram_clock_gate: nothing drives the clock pin of [$macro getName]"
}

# Location just outside the macro's pin edge, level with its clock pin, at
# a gap in um from the edge, for a cell of the given master
proc beside_clock_pin {macro master gap} {
  set pin_box [[$macro findITerm clk] getBBox]
  set macro_box [$macro getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set gap [ord::microns_to_dbu $gap]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set x [expr {[$macro_box xMin] - $gap - [$master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $gap}]
  }
  list $x $y
}

# Each SRAM's clock gate is sized to drive the macro's clock pin, moved
# beside that pin and taken off the tree: {macro gate_clock_iterm net} for
# each. The synthesized ICGx1 takes 190 ps and 390 ps of slew on the 25 fF
# pin at SS, an ICGx4 in LVT about 55 ps.
proc detach_sram_clocks {} {
  set detached {}
  set strong [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set gate [sram_clock_gate $macro]
    $gate swapMaster $strong
    $gate setLocation {*}[beside_clock_pin $macro $strong 3.0]
    $gate setPlacementStatus PLACED
    set iterm [$gate findITerm CLK]
    lappend detached [list $macro $iterm [$iterm getNet]]
    $iterm disconnect
  }
  puts "detach_sram_clocks: [llength $detached] SRAM clock gates off the tree"
  return $detached
}

# Worst late arrival of a rising clock at a pin, in ps
proc rise_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

# Mean of the late rising arrivals at pins, in ps
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [rise_arrival $pin]}]
  }
  expr {$sum / max(1, [llength $pins])}
}

# Tree nets without a clock gate between them and the root: {net driver_pin}
# for each, walked down from the root net through buffers, but not through
# another SRAM's own clock buffer
proc ungated_tree_nets {root} {
  set block [ord::get_db_block]
  set found {}
  set queue [list [$block findNet $root]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      } else {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && ![string match clkbuf_sram_* [$inst getName]]} {
          lappend queue [[$inst findITerm Y] getNet]
        }
      }
    }
    lappend found [list $net $driver]
  }
  return $found
}

# Flops whose outputs reach an instance's inputs other than its clock
proc launching_clock_pins {inst_name} {
  set inputs [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"]
  set data {}
  foreach pin $inputs {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend data $pin
    }
  }
  set clock_pins {}
  foreach start [get_fanin -to $data -flat -startpoints_only] {
    set name [get_full_name $start]
    set inst [[ord::get_db_block] findInst [file dirname $name]]
    if {$inst eq "NULL"} continue
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lappend clock_pins $name
    }
  }
  return $clock_pins
}

# Gives each detached SRAM clock gate a buffer of its own beside the gate,
# and feeds that buffer from the ungated tree net that brings the macro's
# clock pin, through buffer and gate, closest to its lead ahead of the mean
# arrival at the flops that launch the macro's inputs. Leads are in ps, one
# for all macros or a dict by macro name.
# A shared leaf was tried first: three SRAMs and their wires on one leaf gave
# that leaf 270 ps of slew.
proc attach_sram_clocks {detached lead} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set count 0
  foreach entry $detached {
    lassign $entry macro iterm root_net

    # Buffer outside the gate, on the far side from the macro
    set gate_width [ord::dbu_to_microns [[[$iterm getInst] getMaster] getWidth]]
    lassign [beside_clock_pin $macro $master [expr {4.0 + $gate_width}]] bx py
    set buffer [odb::dbInst_create $block $master clkbuf_sram_$count]
    $buffer setLocation $bx $py
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_sram_$count]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    incr count

    set macro_lead $lead
    if {[llength $lead] > 1} {
      set macro_lead [dict get $lead [$macro getName]]
    }
    tap_sram_clock $macro [$buffer findITerm A] $root_net $macro_lead
  }
  estimate_parasitics -placement
}

# Connects an SRAM clock buffer's input to the tree net that brings the
# macro's pin closest to the lead. Candidates are ranked by the driver's
# arrival plus a guess at the buffer and its wire, then tried on the
# estimated wires; the guess is corrected by what the first tries measured.
# A lead short of the aim counts the given times its shortfall, for taps
# that must not fall under the floor, and more tries widen the search.
proc tap_sram_clock {macro input root_net lead {short_weight 1.0} {round_tries 8}} {
  set block [ord::get_db_block]
  set name [$macro getName]
  set launch [launching_clock_pins $name]
  set mean [mean_arrival $launch]
  set target [expr {$mean - $lead}]
  lassign [[$input getInst] getLocation] bx py

  set ranked {}
  foreach candidate [ungated_tree_nets [$root_net getName]] {
    lassign $candidate tree_net driver
    if {$driver eq ""} continue
    set box [[$block findInst [file dirname $driver]] getBBox]
    set distance [ord::dbu_to_microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $bx) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]]
    lappend ranked [list [expr {[rise_arrival $driver] + 20.0 + 0.2 * $distance}] $tree_net $distance]
  }
  set best ""
  set best_miss 1e30
  set offset 0.0
  set tried {}
  foreach round {0 1} {
    set order [lsort -real -index 0 [lmap candidate $ranked {
      list [expr {abs([lindex $candidate 0] + $offset - $target)}] {*}$candidate
    }]]
    set errors {}
    set tries 0
    foreach candidate $order {
      lassign $candidate rank guess tree_net distance
      if {$tree_net in $tried} continue
      lappend tried $tree_net
      $input connect $tree_net
      estimate_parasitics -placement
      set at [rise_arrival $name/clk]
      $input disconnect
      lappend errors [expr {$at - $guess}]
      set miss [expr {$at > $target ? $short_weight * ($at - $target) : $target - $at}]
      if {$miss < $best_miss} {
        set best_miss $miss
        set best [list $tree_net $at $distance]
      }
      if {[incr tries] == $round_tries} break
    }
    set offset [expr {[tcl::mathop::+ {*}$errors] / [llength $errors]}]
  }
  lassign $best tree_net at distance
  $input connect $tree_net
  puts [format "attach_sram_clocks: %s from %s, %d launching flops at %.1f ps, pin at %.1f ps (lead %.1f ps for %.1f), tap %.0f um away" \
    $name [$tree_net getName] [llength $launch] $mean $at [expr {$mean - $at}] $lead $distance]
}

# Worst setup slacks of an SRAM at the slow corner in ps: its inputs, its
# clock gate's enable, and the paths that its read data starts
proc sram_slacks {macro} {
  set name [$macro getName]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin lib_pin_name] eq "clk"} continue
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set gate [sram_clock_gate $macro]
  list [worst_pin_slack $inputs] [worst_pin_slack [get_pins [$gate getName]/ENA]] [worst_pin_slack $outputs]
}

proc worst_pin_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Each SRAM's lead from its slacks at the lead it has now. A ps more lead
# takes a ps from the inputs and the enable and gives it to the read data,
# so the window runs from the lead that leaves the read data its margin up to
# the lead that leaves the inputs and the enable theirs, and never below the
# floor. The lead that evens the worst of them out is kept as the aim when
# the window closes: {low high wanted} by macro name.
proc sram_leads_from_slacks {detached floor {margin 0}} {
  set leads {}
  foreach entry $detached {
    set macro [lindex $entry 0]
    set name [$macro getName]
    set lead [expr {[mean_arrival [launching_clock_pins $name]] - [rise_arrival $name/clk]}]
    lassign [sram_slacks $macro] input enable read
    set wanted [expr {max($floor, $lead + (min($input, $enable) - $read) / 2.0)}]
    set low [expr {max($floor, $lead - $read + $margin)}]
    set high [expr {$lead + min($input, $enable) - $margin}]
    if {$low > $high} {
      set low $wanted
      set high $wanted
    }
    puts [format "sram_leads_from_slacks: %s lead %.1f ps, slack inputs %.1f enable %.1f read %.1f, wanted lead %.1f ps, window %.1f to %.1f ps" \
      $name $lead $input $enable $read $wanted $low $high]
    dict set leads $name [list $low $high $wanted]
  }
  return $leads
}

# Own clock cells of an SRAM, slowest first: buffer and gate masters and
# their delay on the SS corner beside the macro (about 97, 91, 81, 72 and
# 68 ps). The faster steps let a branch near the macro give the lead that
# only the root gave with the first pair, because that pair takes about two
# levels of the tree.
set sram_own_clock_cells {
  {BUFx12_ASAP7_75t_L ICGx4_ASAP7_75t_L}
  {BUFx12_ASAP7_75t_SL ICGx4_ASAP7_75t_L}
  {BUFx6f_ASAP7_75t_SL ICGx4_ASAP7_75t_L}
  {BUFx6f_ASAP7_75t_SL ICGx4_ASAP7_75t_SL}
  {BUFx6f_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
}

# Distances in um from a point to a tree net: to its driver, and to its
# nearest pin other than an SRAM clock buffer, which is about the wire that
# a tap there adds to the net
proc tap_distances {net x y} {
  set driver 0.0
  set wire 1e30
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match clkbuf_sram_* [$inst getName]]} continue
    set box [$inst getBBox]
    set distance [ord::dbu_to_microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
    if {[$iterm isOutputSignal]} {
      set driver $distance
    }
    set wire [expr {min($wire, $distance)}]
  }
  list $driver $wire
}

# Moves an SRAM's clock buffer to the branch with the least wire whose lead,
# with one of the own clock cells, falls in the window, trying the slower
# cells first. The root net comes after every branch, so that no long wire
# hangs on it while a branch fits. When nothing fits, the tap with the least
# miss is kept, where a lead short of the window counts three times. More
# wire than the given um is only reported.
proc tap_sram_clock_in_window {macro input root_net window max_wire} {
  global sram_own_clock_cells
  set db [ord::get_db]
  set name [$macro getName]
  lassign $window low high wanted
  set buffer [$input getInst]
  set gate [sram_clock_gate $macro]
  set launch [launching_clock_pins $name]
  lassign [$buffer getLocation] bx py

  # The walk starts at the clock port's net, so the first net with a driver
  # is the root buffer's.
  set branches {}
  set root {}
  foreach candidate [ungated_tree_nets [$root_net getName]] {
    lassign $candidate tree_net driver
    if {$driver eq ""} continue
    set entry [list $tree_net {*}[tap_distances $tree_net $bx $py]]
    if {![llength $root]} {
      set root [list $entry]
    } else {
      lappend branches $entry
    }
  }
  set order [concat [lsort -real -index 2 $branches] $root]

  # The fastest cells gain about 29 ps on the first pair, so a branch more
  # than 35 ps short of the window is not tried with the others.
  set best ""
  set best_miss 1e30
  set tries 0
  foreach entry $order {
    lassign $entry tree_net distance wire
    $input connect $tree_net
    foreach cells $sram_own_clock_cells {
      lassign $cells buffer_master gate_master
      $buffer swapMaster [$db findMaster $buffer_master]
      $gate swapMaster [$db findMaster $gate_master]
      estimate_parasitics -placement
      incr tries
      set mean [mean_arrival $launch]
      set at [rise_arrival $name/clk]
      set lead [expr {$mean - $at}]
      set miss [expr {$lead < $low ? 3.0 * ($low - $lead) : max(0.0, $lead - $high)}]
      if {$miss < $best_miss} {
        set best_miss $miss
        set best [list $tree_net $distance $wire $cells $mean $at]
      }
      if {$miss == 0.0 || $lead > $high || $lead < $low - 35.0} break
    }
    $input disconnect
    if {$best_miss == 0.0} break
  }

  lassign $best tree_net distance wire cells mean at
  lassign $cells buffer_master gate_master
  $buffer swapMaster [$db findMaster $buffer_master]
  $gate swapMaster [$db findMaster $gate_master]
  $input connect $tree_net
  puts [format "attach_sram_clocks: %s from %s, %d launching flops at %.1f ps, pin at %.1f ps (lead %.1f ps for %.1f to %.1f), tap %.0f um away, wire %.0f um, %s and %s, %d tries" \
    $name [$tree_net getName] [llength $launch] $mean $at [expr {$mean - $at}] $low $high $distance $wire \
    $buffer_master $gate_master $tries]
  if {$tree_net eq [lindex $root 0 0]} {
    puts "attach_sram_clocks: $name is on the root net, since no branch gives a lead from $low to $high ps"
  } elseif {$best_miss > 0.0} {
    puts [format "attach_sram_clocks: %s misses its window by %.1f ps" $name $best_miss]
  } elseif {$wire > $max_wire} {
    puts [format "attach_sram_clocks: %s needs %.0f um of wire, more than %.0f um" $name $wire $max_wire]
  }
}

# Moves each SRAM's clock buffer to the nearest branch that gives a lead in
# its window. Every buffer comes off the tree first, because a long tap on
# the root delays the whole tree by some 20 ps and would move the flops'
# arrivals under the taps chosen before it.
proc retap_sram_clocks {detached leads max_wire} {
  set inputs {}
  foreach entry $detached {
    set iterm [lindex $entry 1]
    foreach pin [[$iterm getNet] getITerms] {
      if {[$pin isOutputSignal]} {
        set input [[$pin getInst] findITerm A]
      }
    }
    $input disconnect
    lappend inputs $input
  }

  foreach entry $detached input $inputs {
    lassign $entry macro - root_net
    tap_sram_clock_in_window $macro $input $root_net [dict get $leads [$macro getName]] $max_wire
  }
  estimate_parasitics -placement
}

# Tree net that feeds an SRAM's own clock buffer, with its distances as in
# tap_distances, or an empty list when the gate has no buffer of its own
proc sram_clock_tap {macro} {
  set gate [sram_clock_gate $macro]
  foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set buffer [$iterm getInst]
    if {![string match clkbuf_sram_* [$buffer getName]]} break
    set net [[$buffer findITerm A] getNet]
    lassign [$buffer getLocation] x y
    return [list [$net getName] {*}[tap_distances $net $x $y] [[$buffer getMaster] getName] [[$gate getMaster] getName]]
  }
  return {}
}

# Insertion delay and spread of each clock at the registers (latest corner),
# and the timer's skew between registers on paths at each corner
proc report_clock_tree {file} {
  set stream [open $file w]
  puts $stream [format "%-6s %8s %10s %10s %10s %10s" clock sinks mean_ps min_ps max_ps spread_ps]
  foreach clock {clk hclk} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      lappend times [rise_arrival $pin]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$times]] / [llength $times]}]
    puts $stream [format "%-6s %8d %10.1f %10.1f %10.1f %10.1f" $clock [llength $times] \
      $mean $low $high [expr {$high - $low}]]
  }
  foreach corner {ss ff} {
    with_output_to_variable text {
      report_clock_skew -corner $corner
    }
    puts $stream "\nCorner $corner\n$text"
  }
  close $stream
  puts [exec cat $file]
}

# Each SRAM's clock arrival against the flops that launch its inputs, beside
# its worst setup slacks at the slow corner (inputs, clock gate enable, read
# data), and the clock stage's failure when a lead is under the given bound
proc report_sram_clocks {file min_lead} {
  set stream [open $file w]
  puts $stream [format "%-34s %10s %10s %8s %8s %10s %10s %10s  %-20s %7s %7s  %s" macro clock_ps launch_ps lead_ps flops \
    input_ps enable_ps read_ps tap tap_um wire_um cells]
  set short {}
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set name [$macro getName]
    set at [rise_arrival $name/clk]
    set launch [launching_clock_pins $name]
    set mean [mean_arrival $launch]
    set lead [expr {$mean - $at}]
    lassign [sram_slacks $macro] input enable read
    set tap [sram_clock_tap $macro]
    if {[llength $tap]} {
      lassign $tap tap_net distance wire buffer_master gate_master
      set tap_text [format "%-20s %7.0f %7.0f  %s,%s" $tap_net $distance $wire $buffer_master $gate_master]
    } else {
      set tap_text [format "%-20s %7s %7s  %s" - - - [[[sram_clock_gate $macro] getMaster] getName]]
    }
    puts $stream [format "%-34s %10.1f %10.1f %8.1f %8d %10.1f %10.1f %10.1f  %s" $name $at $mean $lead [llength $launch] \
      $input $enable $read $tap_text]
    if {$lead < $min_lead} {
      lappend short [format "%s %.1f ps" $name $lead]
    }
  }
  close $stream
  puts [exec cat $file]
  if {[llength $short]} {
    error "report_sram_clocks: SRAM clock leads under $min_lead ps: [join $short {, }]"
  }
}

# Worst setup and hold at the SRAMs' inputs and at their clock gates'
# enables, at each corner
proc report_sram_pins {file} {
  set inputs {}
  set enables {}
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ne "clk"} {
        lappend inputs $pin
      }
    }
    lappend enables [get_pins [[sram_clock_gate $macro] getName]/ENA]
  }
  set stream [open $file w]
  foreach corner {ss ff} {
    foreach delay {max min} {
      foreach {label pins} [list "SRAM inputs" $inputs "SRAM clock gate enables" $enables] {
        with_output_to_variable text {
          report_checks -to $pins -path_delay $delay -corner $corner -group_path_count 3 -format end
        }
        puts $stream "$label, $delay delay, corner $corner\n$text"
      }
    }
  }
  close $stream
}

# Area of the hold repair's buffers against all standard cells
proc report_hold_buffers {} {
  set hold 0.0
  set count 0
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [cell_area $inst]
    set total [expr {$total + $area}]
    if {[string match hold* [$inst getName]]} {
      incr count
      set hold [expr {$hold + $area}]
    }
  }
  puts [format "hold buffers: %d cells, %.1f um2, %.2f%% of standard cell area" $count $hold [expr {100.0 * $hold / $total}]]
}

# Setup and hold at each corner, in the form that flow/run_row.py reads
proc report_stage_slack {} {
  foreach corner {ss ff} {
    puts [format "worst slack max %s %.2f" $corner [worst_slack -max -corner $corner]]
    puts [format "worst slack min %s %.2f" $corner [worst_slack -min -corner $corner]]
    puts [format "tns max %s %.2f" $corner [total_negative_slack -max -corner $corner]]
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
