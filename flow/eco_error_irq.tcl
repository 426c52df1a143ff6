# Error interrupt as a metal-only ECO on the grade's final layout: spare
# cells take the new logic, and only the nets whose pins change are routed
# again. No cell is added, removed, moved or resized.
source flow/setup.tcl
source flow/outline.tcl
source flow/report.tcl
source flow/clock_taps.tcl

set out $::env(FLOW_OUT)

read_kit {ss ff} 0
read_db $::env(ECO_BASE)
set ::clock_tree_built 1
suppress_message STA 1122
read_constraints $::env(FLOW_SDC)
unsuppress_message STA 1122
set_wires
set block [ord::get_db_block]

# Base cells by the start of their names, escapes aside
proc base_inst {prefix} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances named $prefix*"
  }
  return [lindex $found 0]
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is open"
  }
  return $net
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: [$net getName] has no driver"
}
proc inst_xy {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set irq [base_inst {u_ahb.ahb_irq$}]
set last_err [base_inst {u_ahb.last_err$}]
set irq_enable [base_inst {u_ahb.irq_enable$}]
foreach k {0 1 2 3} {
  set index_qn($k) [pin_net [base_inst "u_ahb.data_index\[$k\]\$"] QN]
}
set irq_d [pin_net $irq D]
set last_err_d [pin_net $last_err D]

# ahb_hwdata bits after their port buffers: the nets that the port's chain
# of buffers drives
proc port_input_nets {port} {
  global block
  set nets {}
  set net [[$block findBTerm $port] getNet]
  while {1} {
    lappend nets $net
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set next ""
    if {[llength $loads] == 1} {
      set inst [[lindex $loads 0] getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set next [pin_net $inst Y]
      }
    }
    if {$next eq ""} {
      return $nets
    }
    set net $next
  }
}
set data_bit1 [port_input_nets {ahb_hwdata[1]}]
set data_bit2 [lindex [port_input_nets {ahb_hwdata[2]}] end]

# IRQ_EN's load: its D is (select and ahb_hwdata[1]) or (IRQ_EN and keep),
# where keep is low on a write of CTRL byte 0 and in reset. The new flop takes
# the same select and keep nets with ahb_hwdata[2] and its own output.
set load [[net_driver [pin_net $irq_enable D]] getInst]
set load_master [[$load getMaster] getName]
if {![regexp {^AO(\d)(\d)x} $load_master -> first_width second_width]} {
  error "eco: IRQ_EN's load is $load_master, not an AND-OR gate"
}
set enable_q [pin_net $irq_enable QN]
set select {}
set keep ""
set data_term ""
foreach iterm [$load getITerms] {
  if {![$iterm isInputSignal]} continue
  set pin [[$iterm getMTerm] getName]
  set net [$iterm getNet]
  if {$net in $data_bit1} {
    set data_term [string index $pin 0]
  }
  lappend pins([string index $pin 0]) $net
}
if {$data_term eq ""} {
  error "eco: ahb_hwdata\[1\] does not reach $load_master [$load getName]"
}
set other_term [expr {$data_term eq "A" ? "B" : "A"}]
foreach net $pins($data_term) {
  if {$net ni $data_bit1} {
    lappend select $net
  }
}
foreach net $pins($other_term) {
  set inst [[net_driver $net] getInst]
  if {[string match INV* [[$inst getMaster] getName]] && [pin_net $inst A] eq $enable_q} continue
  set keep $net
}
if {[llength $select] != 2 || $keep eq ""} {
  error "eco: IRQ_EN's load [$load getName] does not read as select, data, IRQ_EN and keep"
}

# ahb_hrdata[2]: the read mux's output ahead of the port buffer
set read_buffer [[lindex [[[$block findBTerm {ahb_hrdata[2]}] getNet] getITerms] 0] getInst]
set read_old [pin_net $read_buffer A]

puts "eco: ahb_irq D [$irq_d getName], LAST_ERR D [$last_err_d getName], IRQ_EN load [$load getName] ($load_master)"
puts "eco: select [lmap net $select {$net getName}], keep [$keep getName], ahb_hwdata\[2\] [$data_bit2 getName], read mux [$read_old getName]"

# Spares: the nearest free one of a kind, free meaning its inputs are all on
# its cluster's tie net (a flop's D alone, since its clock and scan pins are
# wired), and among the given names where a list is given
proc spare_free {inst} {
  set pins [$inst getITerms]
  if {[string match *_flop [$inst getName]]} {
    set pins [list [$inst findITerm D]]
  }
  foreach iterm $pins {
    if {[$iterm isInputSignal] && ![string match spare_*_low [[$iterm getNet] getName]]} {
      return 0
    }
  }
  return 1
}
proc take_spare {kind x y {among {}}} {
  global block taken
  set best ""
  set best_distance 1e30
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_c\\d+_${kind}(_\\d+)?\$" $name] || [info exists taken($name)] || ![spare_free $inst]} continue
    if {[llength $among] && $name ni $among} continue
    lassign [inst_xy $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $kind left"
  }
  set taken([$best getName]) 1
  return $best
}

# Centre of the cells on a list of nets and instances, in DBU
proc centre {items} {
  set xs {}
  set ys {}
  foreach item $items {
    if {[string match *dbNet* $item]} {
      set item [[net_driver $item] getInst]
    }
    lassign [inst_xy $item] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# The new flop: the nearest free hclk spare flop to IRQ_EN, on an ungated
# leaf of hclk
set hclk_flops {}
foreach cell [all_registers -clock hclk -cells -edge_triggered] {
  lappend hclk_flops [get_full_name $cell]
}
lassign [inst_xy $irq_enable] ex ey
set flop [take_spare flop $ex $ey $hclk_flops]
lassign [inst_xy $flop] fx fy
set flop_distance [expr {abs($fx - $ex) + abs($fy - $ey)}]
set flop_qn [pin_net $flop QN]

proc clock_gated {pin} {
  set net [$pin getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    set net [pin_net $driver A]
  }
}
if {[clock_gated [$flop findITerm CLK]]} {
  set leaf [pin_net $irq CLK]
  puts "eco: [$flop getName] hangs on a gated leaf, moved to [$leaf getName]"
  [$flop findITerm CLK] disconnect
  [$flop findITerm CLK] connect $leaf
}

# The change, gate by gate: kind, new output net, input nets by pin. Inputs
# named by a string are the outputs of earlier gates.
#   err_irq_enable D = (select and ahb_hwdata[2]) or (err_irq_enable and keep)
#   ahb_irq D        = old D or (LAST_ERR D and err_irq_enable D)
#   ahb_hrdata[2]    = old read mux or (index is CTRL and err_irq_enable)
set gates [list \
  nand2 select_n  [list A [lindex $select 0] B [lindex $select 1]] \
  inv   data_n    [list A $data_bit2] \
  inv   keep_n    [list A $keep] \
  oai22 enable_d  [list A1 select_n A2 data_n B1 $flop_qn B2 keep_n] \
  aoi22 irq_n     [list A1 $last_err_d A2 enable_d B1 $irq_d B2 $irq_d] \
  inv   irq_next  [list A irq_n] \
  nand2 index_a   [list A $index_qn(1) B $index_qn(2)] \
  nor2  index_b   [list A index_a B $index_qn(0)] \
  nand2 index_n   [list A index_b B $index_qn(3)] \
  nor2  read_term [list A index_n B $flop_qn] \
  nor2  read_n    [list A $read_old B read_term] \
  inv   read_next [list A read_n] \
]

# The grade's global routing settings, then the edits inside an incremental
# global route
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0
global_route -start_incremental

set used {}
set new_nets {}
set touched {}
foreach {kind name inputs} $gates {
  set places {}
  set resolved {}
  foreach {pin source} $inputs {
    if {![string match *dbNet* $source]} {
      set source $new_net($source)
    }
    lappend resolved $pin $source
    lappend places $source
  }
  lassign [centre $places] x y
  set spare [take_spare $kind $x $y]
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal]} {
      set tie [$iterm getNet]
    }
  }
  $tie setDoNotTouch 0
  dict set touched [$tie getName] $tie
  foreach {pin net} $resolved {
    [$spare findITerm $pin] disconnect
    [$spare findITerm $pin] connect $net
    dict set touched [$net getName] $net
  }
  set net [odb::dbNet_create $block eco_error_irq_$name]
  foreach iterm [$spare getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  set new_net($name) $net
  dict set touched [$net getName] $net
  $tie setDoNotTouch 1
  $spare setDoNotTouch 1
  lassign [inst_xy $spare] sx sy
  lappend used [list [$spare getName] [[$spare getMaster] getName] $name \
    [expr {[ord::dbu_to_microns [expr {abs($sx - $x) + abs($sy - $y)}]]}]]
}

# The flop's D from its tie to the new load; the flop keeps its chain place.
# Spare flops, like the logic spares, are kept from repair (dont_touch) after
# the clock tree, so the flop is freed for the change and kept again.
set tie [pin_net $flop D]
$tie setDoNotTouch 0
$flop setDoNotTouch 0
[$flop findITerm D] disconnect
[$flop findITerm D] connect $new_net(enable_d)
$flop setDoNotTouch 1
$tie setDoNotTouch 1
dict set touched [$tie getName] $tie
dict set touched [$flop_qn getName] $flop_qn
lappend used [list [$flop getName] [[$flop getMaster] getName] err_irq_enable \
  [ord::dbu_to_microns $flop_distance]]

# The two endpoints move to the new nets
[$irq findITerm D] disconnect
[$irq findITerm D] connect $new_net(irq_next)
[$read_buffer findITerm A] disconnect
[$read_buffer findITerm A] connect $new_net(read_next)
dict set touched [$irq_d getName] $irq_d
dict set touched [$read_old getName] $read_old

set stream [open $out/eco_spares.txt w]
puts $stream "# spare master function distance_um"
foreach entry $used {
  puts $stream [format "%s %s %s %.1f" {*}$entry]
}
close $stream

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set stream [open $out/eco_nets.txt w]
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream
puts "eco: [llength $used] spares used, [dict size $touched] nets routed again, see $out/eco_spares.txt"

global_route -end_incremental -congestion_report_file $out/congestion_eco.rpt
detailed_route -output_drc $out/eco_drc.rpt -verbose 1
global_connect
check_placement
check_supplies

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# Timing on extracted wires, the new paths first
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/final.spef
}
close [open $out/eco_paths.txt w]
foreach pin [list [$irq getName]/D [$flop getName]/D] {
  foreach {delay corner} {max ss min ff min ss} {
    report_checks -to [get_pins $pin] -path_delay $delay -corner $corner -format full_clock_expanded >> $out/eco_paths.txt
  }
}
foreach {delay corner} {max ss min ff min ss} {
  report_checks -to [get_ports {ahb_hrdata[2]}] -path_delay $delay -corner $corner -format full_clock_expanded >> $out/eco_paths.txt
}
# Hold of the scan hops into and out of every spare flop, at both corners
set stream [open $out/eco_scan_hops.txt w]
puts $stream "# spare_flop hop pin hold_ff_ps hold_ss_ps"
foreach inst [$block getInsts] {
  if {![string match spare_c*_flop [$inst getName]]} continue
  set hops [list into [$inst getName]/SI]
  set nets [list [pin_net $inst QN]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend hops out_of "[$load getName]/SI"
      } elseif {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
        lappend nets [pin_net $load Y]
      }
    }
  }
  foreach {hop pin} $hops {
    set slacks {}
    foreach corner {ff ss} {
      set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay min -corner $corner] 0]
      lappend slacks [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    }
    puts $stream [format "%s %s %s %s %s" [$inst getName] $hop $pin {*}$slacks]
  }
}
close $stream

report_stage_slack
set limits [limit_violations]
puts "eco: $limits slew and load violations left"
drt::check_drc -output_file $out/final_drc.rpt

# Copy of the netlist for the equivalence check, without the scan outputs.
# There the used spare flop takes the name that synthesis gives the new
# register, because the equivalence pairs registers by name and found no
# partner for the spare's; the layout keeps the spare's name.
$flop rename {u_ahb.err_irq_enable$_DFF_P_}
suppress_message STA 3470
foreach port [$block getBTerms] {
  if {[string match scan_out* [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}
write_verilog $out/final_eq.v
