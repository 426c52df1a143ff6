# Picture of the routed layout, drawn by openroad from its DEF: macros, signal
# and clock wires, and the knot's box outlined as a region. The supply wires and
# fillers are dropped from the picture's copy, since they would hide the rest.
source flow/setup.tcl
source flow/outline.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach port [$net getBTerms] {
      odb::dbBTerm_destroy $port
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

# Knot box
set knot_x1 [expr {$corner_x - $knot_gap}]
set knot_y1 [expr {$corner_y - $knot_gap}]
set knot_x0 [expr {$knot_x1 - $knot_width}]
set knot_y0 [expr {$knot_y1 - $knot_height}]
set region [odb::dbRegion_create $block knot]
odb::dbBox_create $region [ord::microns_to_dbu $knot_x0] [ord::microns_to_dbu $knot_y0] \
  [ord::microns_to_dbu $knot_x1] [ord::microns_to_dbu $knot_y1]

# Layers left out, and the part of the die drawn (all of it unless given)
set options {}
foreach layer $::env(PICTURE_HIDE) {
  lappend options -display_option [list Layers/$layer false]
}
if {[info exists ::env(PICTURE_AREA)]} {
  lappend options -area $::env(PICTURE_AREA)
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
