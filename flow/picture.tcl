# Picture of a placed layout, drawn by openroad from its DEF: macros, pins and
# the placement density. The supply wires and pins are dropped from the
# picture's copy of the design, since they would hide the cells.
source flow/setup.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach port [$net getBTerms] {
      odb::dbBTerm_destroy $port
    }
  }
}
save_image -width $::env(PICTURE_WIDTH) -display_option {{Heat Maps/Placement Density} true} $::env(PICTURE_PNG)
