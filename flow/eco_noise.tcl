# Noise report ECO on release 1.1's routed block: the patched netlist's new
# registers and changed cones are built in, the old cones swept, the new
# cells placed with every base cell locked, the new flops put on their clock
# trees and scan chains, and the touched nets routed again
source flow/setup.tcl
source flow/outline.tcl
source flow/report.tcl
source flow/clock_taps.tcl

set out $::env(FLOW_OUT)
file mkdir $out
source $::env(ECO_CHANGES)

read_kit {ss ff} 0
read_db $::env(ECO_BASE)
set ::clock_tree_built 1
suppress_message STA 1122
read_constraints $::env(FLOW_SDC)
unsuppress_message STA 1122
set_wires
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]

# What every base cell and net looks like before the change, to find the
# nets that must be routed again
set base_places {}
foreach inst [$block getInsts] {
  dict set base_places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}
set base_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set base_nets [$net getName] [net_pins $net]
}

set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
remove_fillers

set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0
global_route -start_incremental

# Nets of the change list. A port is taken behind its input buffer, as the
# base's own logic takes it.
set new_nets {}
proc eco_net {ref} {
  global block new_nets
  lassign $ref kind name
  switch $kind {
    new {
      if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block $name]
      }
      return [dict get $new_nets $name]
    }
    reg {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: register $name is not in the base"
      }
      return [[$inst findITerm QN] getNet]
    }
    port {
      set net [[$block findBTerm $name] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match input* [$inst getName]]} {
          return [[$inst findITerm Y] getNet]
        }
      }
      return $net
    }
    const {
      set tie [expr {$name ? "eco_noise_tie_high" : "eco_noise_tie_low"}]
      set master [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set pin [expr {$name ? "H" : "L"}]
      if {[$block findInst $tie] eq "NULL"} {
        set inst [odb::dbInst_create $block [$::db findMaster $master] $tie]
        [$inst findITerm $pin] connect [eco_net [list new ${tie}_$pin]]
      }
      return [eco_net [list new ${tie}_$pin]]
    }
  }
  error "eco: unknown net reference $ref"
}

proc eco_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no cell $name"
  }
  return $master
}

# New cells of the cones
set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [eco_master $master] $name]
  lappend new_insts $inst
  foreach {pin ref} $pins {
    if {[lindex $ref 0] eq "clock"} {
      error "eco: $name is a new clock gate, which this stage does not hang on a leaf"
    }
    [$inst findITerm $pin] connect [eco_net $ref]
  }
}

# New registers, as scan flops; clock and scan input come after placement
set new_flops {}
foreach register $eco_registers {
  lassign $register name master data clock
  set twin [dict get $scan_twins [string map {_ASAP7_75t_R "" _ASAP7_75t_L ""} $master]]
  set twin_master [string map [list [lindex [split $master _] 0] $twin] $master]
  set inst [odb::dbInst_create $block [eco_master $twin_master] $name]
  lappend new_insts $inst
  lappend new_flops [list $inst $clock]
  [$inst findITerm D] connect [eco_net $data]
  [$inst findITerm QN] connect [eco_net [list new ${name}_QN]]
  [$inst findITerm SE] connect [[$block findBTerm scan_en] getNet]
}

# Register inputs and output ports that the change gives a new cone; the
# port keeps its output buffer
set old_nets {}
set removed {}
set pinned {}
set port_buffer ""
foreach iterm [[[$block findBTerm {ahb_hrdata[0]}] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set port_buffer [$iterm getInst]
  }
}
foreach rewire $eco_rewired {
  lassign $rewire kind name ref
  if {$kind eq "D"} {
    set iterm [[$block findInst $name] findITerm D]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [eco_net $ref]
    continue
  }
  set port [$block findBTerm $name]
  set port_net [$port getNet]
  set buffer ""
  foreach candidate [$port_net getITerms] {
    if {[$candidate isOutputSignal] && [string match output* [[$candidate getInst] getName]]} {
      set buffer [$candidate getInst]
    }
  }
  if {$buffer ne ""} {
    set iterm [$buffer findITerm A]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [eco_net $ref]
  } else {
    # A port that the base tied low has no buffer: the tie goes, and the port
    # gets a buffer like its neighbours', placed at the pin
    foreach candidate [$port_net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        foreach input [$driver getITerms] {
          if {![$input isOutputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ni {POWER GROUND}} {
            lappend old_nets [$input getNet]
          }
        }
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
      }
    }
    set buffer [odb::dbInst_create $block [$port_buffer getMaster] eco_noise_[string map {[ _ ] ""} $name]]
    [$buffer findITerm Y] connect $port_net
    [$buffer findITerm A] connect [eco_net $ref]
    lappend new_insts $buffer
    lappend pinned $buffer $port
  }
}

# Sweep: a cell whose outputs drive nothing goes, and so on back through
# its inputs. Registers, gates, SRAMs and the clock tree stay.
set queue [lmap net $old_nets { $net getName }]
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} continue
  if {$driver ne ""} {
    set master [[$driver getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|fakeram|TAPCELL)} $master] || [string match clk* [$driver getName]]} continue
    set busy 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set busy 1
      }
    }
    if {$busy} continue
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {![$iterm isOutputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
        lappend queue [$input getName]
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}
puts "eco: [llength $new_insts] cells added, [llength $removed] cells swept"
set stream [open $out/eco_removed.txt w]
puts $stream [join $removed \n]
close $stream

# Places: each new cell at the mean of what it connects to, repeated so that
# deep cones settle between their fixed ends; clock, scan and tie nets left out
proc pin_place {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc port_place {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set skip_nets [list [[$block findBTerm scan_en] getNet]]
set die [$block getDieArea]
set places {}
set moving_nets {}
foreach inst $new_insts {
  dict set places [$inst getName] [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $net in $skip_nets} continue
    if {[string match eco_noise_tie* [$net getName]]} continue
    dict set moving_nets [$net getName] $net
  }
}
# The new registers sit beside the base registers of the same job: the
# accumulator by the PDP unit's noise floor, the published register by the
# crossing's slot count, the status word's new bits by its old ones and the
# fabric copies by the AHB slave's slot count. The combinational cells then
# settle between them.
set anchors {
  u_pdp.noise_*                u_pdp.noise_floor*
  u_cdc.noise*                 u_cdc.slot_count*
  u_cdc.passes*                u_cdc.slot_count*
  u_cdc.u_status_send.data*    u_cdc.u_status_send.data*
  u_ahb.noise*                 u_ahb.slot_count*
  u_ahb.passes*                u_ahb.slot_count*
}
set anchored {}
foreach {group beside} $anchors {
  set sx 0.0
  set sy 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $beside [$inst getName]] && [dict exists $base_places [$inst getName]]} {
      lassign [$inst getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr count
    }
  }
  if {!$count} {
    error "eco: nothing matches $beside"
  }
  foreach pair $new_flops {
    set inst [lindex $pair 0]
    if {[string match $group [$inst getName]] && ![dict exists $anchored [$inst getName]]} {
      dict set anchored [$inst getName] 1
      dict set places [$inst getName] [list [expr {int($sx / $count)}] [expr {int($sy / $count)}]]
    }
  }
}
foreach {buffer port} $pinned {
  dict set anchored [$buffer getName] 1
  dict set places [$buffer getName] [port_place $port]
}
foreach pair $new_flops {
  if {![dict exists $anchored [[lindex $pair 0] getName]]} {
    error "eco: no place is planned for [[lindex $pair 0] getName]"
  }
}

proc place_of {iterm} {
  global places
  set name [[$iterm getInst] getName]
  if {[dict exists $places $name]} {
    return [dict get $places $name]
  }
  pin_place $iterm
}
for {set round 0} {$round < 30} {incr round} {
  set centres {}
  dict for {name net} $moving_nets {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [$net getITerms] {
      lassign [place_of $iterm] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      lassign [port_place $bterm] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr count
    }
    dict set centres $name [list [expr {$sx / $count}] [expr {$sy / $count}]]
  }
  foreach inst $new_insts {
    if {[dict exists $anchored [$inst getName]]} continue
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $centres [$net getName]]} continue
      lassign [dict get $centres [$net getName]] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr count
    }
    if {$count} {
      dict set places [$inst getName] [list [expr {int($sx / $count)}] [expr {int($sy / $count)}]]
    }
  }
}
foreach tie {eco_noise_tie_low eco_noise_tie_high} {
  set inst [$block findInst $tie]
  if {$inst ne "NULL"} {
    lappend new_insts $inst
    set load [lindex [[[$inst findITerm [expr {$tie eq "eco_noise_tie_low" ? "L" : "H"}]] getNet] getITerms] end]
    dict set places $tie [pin_place $load]
  }
}
foreach inst $new_insts {
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Base cells locked while the new ones are legalized
proc lock_base {status} {
  global block base_places
  foreach inst [$block getInsts] {
    if {[dict exists $base_places [$inst getName]] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
      $inst setPlacementStatus $status
    }
  }
}
lock_base LOCKED
detailed_placement
lock_base PLACED

# Clock: each new flop on a leaf of its clock's ungated tree that already
# clocks the registers beside which it was placed (through their clock gate
# where they have one), so that it arrives with them; of those, the leaf
# whose buffer is nearest. A leaf takes four new flops, or a quarter more
# than it had where that is more. Only when those leaves are full does a
# flop go to the nearest other leaf. The SRAMs' own taps take none.
set leaf_size {}
set leaf_place {}
set sram_taps {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] isBlock]} {
    dict set sram_taps [[[[sram_clock_gate $macro] findITerm CLK] getNet] getName] 1
  }
}
foreach root {clk hclk} {
  set leaves($root) {}
  foreach pair [ungated_tree_nets $root] {
    lassign $pair net driver
    if {$driver eq "" || [dict exists $sram_taps [$net getName]]} continue
    set flops 0
    set gates 0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      incr flops [string match SDF* $master]
      incr gates [string match ICG* $master]
    }
    if {!$flops && !$gates} continue
    dict set leaf_size [$net getName] [expr {$flops + $gates}]
    set buffer [$block findInst [file dirname $driver]]
    dict set leaf_place [$net getName] [pin_place [$buffer findITerm [file tail $driver]]]
    if {$flops} {
      lappend leaves($root) $net
    }
  }
}
proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm CLK] getNet]
    }
  }
  return $net
}
set group_leaves {}
foreach {group beside} $anchors {
  set nets {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [string match $beside [$inst getName]]
        && [dict exists $base_places [$inst getName]]} {
      set net [leaf_of $inst]
      if {[dict exists $leaf_size [$net getName]]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict set group_leaves $group [dict values $nets]
}

set leaf_use {}
puts "eco: [llength $leaves(clk)] clk and [llength $leaves(hclk)] hclk leaves"
proc nearest_leaf {nets x y} {
  global leaf_use leaf_size leaf_place
  set best ""
  set best_distance 0
  foreach net $nets {
    set used [expr {[dict exists $leaf_use [$net getName]] ? [dict get $leaf_use [$net getName]] : 0}]
    if {$used >= max(4, [dict get $leaf_size [$net getName]] / 4)} continue
    lassign [dict get $leaf_place [$net getName]] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}
set spilled 0
foreach pair $new_flops {
  lassign $pair inst clock
  lassign $clock kind root
  if {$kind ne "clock"} {
    error "eco: [$inst getName] has a clock gate, which this change list does not expect"
  }
  lassign [pin_place [$inst findITerm CLK]] x y
  set own {}
  foreach {group beside} $anchors {
    if {[string match $group [$inst getName]]} {
      set own [dict get $group_leaves $group]
      break
    }
  }
  set best [nearest_leaf $own $x $y]
  if {$best eq ""} {
    incr spilled
    set best [nearest_leaf $leaves($root) $x $y]
  }
  if {$best eq ""} {
    error "eco: no clock leaf for [$inst getName] on $root"
  }
  [$inst findITerm CLK] connect $best
  dict incr leaf_use [$best getName]
}
puts "eco: $spilled new flops on leaves other than their neighbours'"
puts "eco: new flops on [dict size $leaf_use] clock leaves"

# Scan: the chains as stitched, followed from each scan input through the
# buffers on the way
proc scan_next {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB|INV)} $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
  return ""
}
proc scan_chains {} {
  global block
  set chains {}
  for {set index 0} {$index < 16} {incr index} {
    set members {}
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    while {1} {
      set inst [scan_next $net]
      if {$inst eq ""} break
      lappend members $inst
      set net [[$inst findITerm QN] getNet]
    }
    lappend chains $members
  }
  return $chains
}
set chains [scan_chains]
set chain_clock {}
for {set index 0} {$index < 16} {incr index} {
  lappend chain_clock [expr {$index < 15 ? "clk" : "hclk"}]
}

# Each new flop goes into the shortest chain of its clock, ahead of the
# member nearest to it
foreach pair [lsort -index 0 $new_flops] {
  lassign $pair inst clock
  set root [lindex $clock 1]
  set shortest ""
  for {set index 0} {$index < 16} {incr index} {
    if {[lindex $chain_clock $index] ne $root} continue
    set length [llength [lindex $chains $index]]
    if {$shortest eq "" || $length < $shortest} {
      set shortest $length
    }
  }
  lassign [pin_place [$inst findITerm SI]] x y
  set best ""
  for {set index 0} {$index < 16} {incr index} {
    if {[lindex $chain_clock $index] ne $root || [llength [lindex $chains $index]] != $shortest} continue
    set position 0
    foreach member [lindex $chains $index] {
      lassign [pin_place [$member findITerm SI]] mx my
      set distance [expr {abs($mx - $x) + abs($my - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $index $position $member]
      }
      incr position
    }
  }
  lassign $best distance index position member
  set scan_net [[$member findITerm SI] getNet]
  [$member findITerm SI] disconnect
  [$member findITerm SI] connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $scan_net
  lset chains $index [linsert [lindex $chains $index] $position $inst]
}
set stream [open $out/scan_chains.txt w]
puts $stream "# chain clock length first last"
set index 0
foreach members [scan_chains] clock $chain_clock {
  puts $stream [format "%d %s %d %s %s" $index $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
  incr index
}
close $stream

global_route -end_incremental
estimate_parasitics -global_routing
puts "eco: timing with the new cells placed"
report_stage_slack

# Repair with the base cells locked, so that only new and resized cells move
set hold_margin 10
global_route -start_incremental
lock_base LOCKED
scan_controls_free {repair_design}
repair_timing -setup -setup_margin 0 -skip_size_down -skip_buffer_removal -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin $hold_margin -skip_size_down -skip_cell_moves -skip_placing_again
detailed_placement
lock_base PLACED
global_route -end_incremental -congestion_report_file $out/congestion_eco.rpt
estimate_parasitics -global_routing
puts "eco: timing after repair, on global routes"
report_stage_slack
report_hold_buffers
write_db $out/eco_groute.odb

if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "groute"} {
  puts "eco: stopped after global route"
  exit
}

# Nets to route again: those whose pins changed, and those of every new,
# moved or resized cell, against a snapshot of the cells and nets
proc snapshot {} {
  global block
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] [net_pins $net]
  }
  list $places $nets
}
proc unroute_changed {before file} {
  global block
  lassign $before places nets
  set touched {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $places $name] && [dict get $places $name] eq $place} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set stream [open $file w]
  puts $stream [join [lsort [dict keys $touched]] \n]
  close $stream
  return [dict size $touched]
}
puts "eco: [unroute_changed [list $base_places $base_nets] $out/eco_nets.txt] nets routed again"
detailed_route -output_drc $out/eco_drc.rpt -verbose 1

# Extracted wires, one set of rules for both corners
proc read_extracted {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

# Last repair on the extracted wires, where the detailed route left a setup
# or hold miss. Only the ECO's own cells move or change size, and hold is
# repaired to zero here: with a margin, the repair would pad the base's
# paths that extraction puts just under it.
read_extracted $out/eco_routed.spef
set setup [worst_slack -max -corner ss]
set hold [tcl::mathfunc::min [worst_slack -min -corner ss] [worst_slack -min -corner ff]]
puts [format "eco: routed, setup %.2f ps, hold %.2f ps" $setup $hold]
if {$setup < 0 || $hold < 0} {
  set before [snapshot]
  global_route -start_incremental
  lock_base LOCKED
  repair_timing -setup -setup_margin 0 -skip_size_down -skip_buffer_removal -skip_cell_moves -skip_placing_again
  repair_timing -hold -hold_margin 0 -skip_size_down -skip_cell_moves -skip_placing_again
  detailed_placement
  lock_base PLACED
  global_route -end_incremental
  puts "eco: [unroute_changed $before $out/eco_nets_repair.txt] nets routed again after the last repair"
  detailed_route -output_drc $out/eco_drc_repair.rpt -verbose 1
}
report_cell_mix $out/eco_cells.txt
report_hold_buffers
filler_placement $fillers
global_connect
check_placement
check_supplies

# Cells that the base does not have, fill aside
set stream [open $out/eco_added.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $base_places [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
    puts $stream [$inst getName]
  }
}
close $stream

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

read_extracted $out/final.spef
report_stage_slack
set limits [limit_violations]
puts "eco: $limits slew and load violations left"
drt::check_drc -output_file $out/final_drc.rpt

# Copy of the netlist for the equivalence check, without the scan outputs
suppress_message STA 3470
foreach port [$block getBTerms] {
  if {[string match scan_out* [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}
write_verilog $out/final_eq.v

# The SRAM clocks are not touched, but their leads are read again on the
# final wires
report_sram_clocks $out/clock_taps.txt $sram_min_lead
