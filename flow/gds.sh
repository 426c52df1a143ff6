#!/bin/bash
# GDS of the block: the routed DEF merged with the kit's cell layouts
#
#     bash flow/gds.sh LAYOUT.def OUT.gds
set -euo pipefail

def=$1
gds=$2
platform=$FLOW_HOME/platforms/asap7
work=$(dirname "$def")/gds
mkdir -p "$work"

# KLayout resolves the technology's LEF paths from the DEF's folder, and a
# GDS streamed with wrong paths loses its vias with only a warning, so the
# run-time .lyt names them relative to that folder
lefs=$(tclsh <<'TCL'
set ::env(FLOW_HOME) $::env(FLOW_HOME)
source flow/setup.tcl
puts [join [concat $tech_lef $cell_lefs $macro_lefs] " "]
TCL
)
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$work/klayout.lyt" \
  --reference-dir "$(dirname "$def")" \
  --lef-files $lefs

# The SRAM macros have no layout in the kit and stay empty cells
cells=$(ls "$platform"/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds)
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
  -rd design_name=chest \
  -rd in_def="$def" \
  -rd in_files="$cells" \
  -rd seal_file="" \
  -rd out_file="$gds" \
  -rd tech_file="$work/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
