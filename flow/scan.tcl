# Scan flops after the floorplan, and sixteen chains stitched by place after global placement

# Each plain flop becomes its twin under the same name and in the same group.
# The twin has two more pins (SE, SI), which odb's swapMaster refuses, so the
# instance is made anew.
proc scan_swap {} {
  global scan_twins
  set block [ord::get_db_block]
  set enable [$block findNet scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach {plain twin} $scan_twins {
      if {![regexp "^${plain}_ASAP7_75t_(SL|L|R)\$" $master -> vt]} continue
      set name [$inst getName]
      set group [$inst getGroup]
      set nets {}
      foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
      }
      odb::dbInst_destroy $inst
      set new [odb::dbInst_create $block [[ord::get_db] findMaster ${twin}_ASAP7_75t_$vt] $name]
      foreach {pin net} $nets {
        [$new findITerm $pin] connect $net
      }
      [$new findITerm SE] connect $enable
      if {$group ne "NULL"} {
        $group addInst $new
      }
      incr swapped
    }
  }
  set left 0
  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
      incr left
    }
  }
  if {$left} {
    error "scan_swap: $left flops have no scan twin"
  }
  puts "scan_swap: $swapped flops swapped"
}

# Synthesis ties the test enable of the clock gates that it infers low. Each
# such gate is opened by scan_en instead, so that shift reaches its flops.
proc scan_gates {} {
  set block [ord::get_db_block]
  set enable [$block findNet scan_en]
  set opened 0
  set tied 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq $enable} continue
    set driver ""
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set driver [[[$iterm getInst] getMaster] getName]
        }
      }
    }
    if {$net ne "NULL" && ![string match TIE* $driver]} {
      error "scan_gates: [$inst getName] has a test enable from $driver"
    }
    $pin disconnect
    $pin connect $enable
    incr opened
    if {$net ne "NULL"} {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
          incr loads
        }
      }
      if {!$loads && ![llength [$net getBTerms]]} {
        scan_sweep $net
        incr tied
      }
    }
  }
  puts "scan_gates: $opened clock gates opened by scan_en, $tied tie cells removed"
}

# Driver of a pin's net, followed back through buffers and inverters: an
# instance, "async" for an asynchronous input port, or nothing
proc scan_source {iterm} {
  global async_inputs
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [expr {[$port getName] in $async_inputs ? "async" : ""}]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master] && ![string match HB* $master]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# The RTL ties the scan outputs low, by a tie cell and port buffers. Once a
# port is stitched, the cells that drove it and now drive nothing are removed.
proc scan_sweep {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        return
      }
      set driver $iterm
    }
    set source NULL
    if {$driver ne ""} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![string match TIE* $master] && ![string match BUF* $master]} {
        return
      }
      if {[string match BUF* $master]} {
        set source [[$inst findITerm A] getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $source
  }
}

# Place of an instance along a Hilbert curve over a 1024 x 1024 grid on the
# die, so that neighbours in the order are neighbours on the die
proc hilbert_index {x y} {
  set n 1024
  set d 0
  for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    set d [expr {$d + $s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$n - 1 - $x}]
        set y [expr {$n - 1 - $y}]
      }
      set t $x
      set x $y
      set y $t
    }
  }
  return $d
}

# Stitches chains 0 to 14 over the clk flops and chain 15 over the hclk flops,
# each in Hilbert order, with lengths within one flop of each other on clk.
# No chain ends on a synchronizer's first stage (a flop fed straight from an
# asynchronous input or from the other clock), since the crossing check
# refuses that.
proc scan_stitch {file} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set span [expr {max([$die dx], [$die dy])}]
  set domains {clk hclk}
  foreach clock $domains {
    set members($clock) {}
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
      set inst [sta::sta_to_db_inst $cell]
      if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend members($clock) $inst
      }
    }
  }
  foreach clock $domains {
    foreach inst $members($clock) {
      set domain_of([$inst getName]) $clock
    }
  }
  set flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr flops
      if {![info exists domain_of([$inst getName])]} {
        error "scan_stitch: [$inst getName] is on neither clock"
      }
    }
  }

  set chains {}
  foreach {clock count first} {clk 15 0 hclk 1 15} {
    set keyed {}
    foreach inst $members($clock) {
      lassign [$inst getLocation] x y
      set gx [expr {int(1023.0 * ($x - [$die xMin]) / $span)}]
      set gy [expr {int(1023.0 * ($y - [$die yMin]) / $span)}]
      lappend keyed [list [hilbert_index $gx $gy] $inst]
    }
    set order [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]
    set total [llength $order]
    set start 0
    for {set k 0} {$k < $count} {incr k} {
      set size [expr {$total / $count + ($k < $total % $count)}]
      set chain [lrange $order $start [expr {$start + $size - 1}]]
      incr start $size
      # Move synchronizer first stages away from the end of the chain
      set end [expr {[llength $chain] - 1}]
      while {$end > 0} {
        set source [scan_source [[lindex $chain end] findITerm D]]
        set foreign [expr {$source eq "async" || ($source ne "" && [info exists domain_of([$source getName])] && $domain_of([$source getName]) ne $clock)}]
        if {!$foreign} break
        set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
        incr end -1
      }
      lappend chains [expr {$first + $k}] $clock $chain
    }
  }

  set stream [open $file w]
  puts $stream "# chain clock length first last"
  foreach {index clock chain} $chains {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    scan_sweep $old
    puts $stream [format "%d %s %d %s %s" $index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  }
  close $stream
  puts "scan_stitch: $flops flops in [expr {[llength $chains] / 3}] chains, see $file"
}
