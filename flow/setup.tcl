# Kit, corners and layers of the block, used by every stage

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef

# Threshold flavours: LVT and RVT, SLVT only where repair needs it
set vt_tags {L R SL}
set vt_names {LVT RVT SLVT}
set synth_vt_names {LVT RVT}

# Liberty of each corner
proc corner_libs {corner vts} {
  global lib_dir
  set libs {}
  foreach vt $vts {
    foreach group {AO OA SIMPLE} {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

# Macros: one typical view each, used at every corner
set macro_masters {fakeram7_256x32 fakeram7_256x256}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_libs $lib_dir/$master.lib
  lappend macro_lefs $lef_dir/$master.lef
}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Corners: slow for setup, fast and slow for hold, typical for power
set corners {ss ff tt}
array set corner_lib_name {ss SS ff FF tt TT}

# Cells kept out of synthesis and repair: the kit's narrow cells, which crowd
# the pins; flops without a scan twin of the same pins; scan flops, latches
# and clock gates other than the one inferred for enables
set clock_gate_cell ICGx1_ASAP7_75t_R
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*
  ICGx1_ASAP7_75t_L ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# Inputs without a clock, which enter through synchronizers
set async_inputs {rst_n hrst_n}

# Cells kept out of the layout's repairs: the narrow cells again, and flops
# and latches that the scan chains cannot take
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL*}

# Scan swap: each plain flop's scan twin
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# Layers: signals on M1 to M7, the chip's grid and the supply pins on M8 and M9
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set supply_pin_layers {M8 M9}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Reads the kit's views for a layout stage: LEF unless a database brings
# them, and Liberty of the given corners
proc read_kit {{names {ss}} {lefs 1}} {
  global tech_lef cell_lefs macro_lefs macro_libs vt_names corner_lib_name
  if {$lefs} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
      read_lef $lef
    }
  }
  if {[llength $names] > 1} {
    define_corners {*}$names
  }
  foreach name $names {
    foreach lib [concat [corner_libs $corner_lib_name($name) $vt_names] $macro_libs] {
      if {[llength $names] > 1} {
        read_liberty -corner $name $lib
      } else {
        read_liberty $lib
      }
    }
  }
  global layout_dont_use
  set_dont_use $layout_dont_use
}

# Wire values and routing layers of the kit
proc set_wires {} {
  global platform signal_layers clock_layers
  source $platform/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
