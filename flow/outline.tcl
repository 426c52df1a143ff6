# Outline and floorplan figures of the block, in um

# Die: an L, its bounding box less the northeast quarter (the notch)
set die_width 197.0
set die_height 197.0
set core_margin 1.08

# Knot of register file, lanes and sequencer, its northeast corner short of
# the inner corner so that wires pass it on all sides
set knot_gap 15.0
set knot_width 46.0
set knot_height 66.0
set knot_density 65

# Placement target density, which caps the knot's local density too
set place_density 0.65

# Macros: halo of rows cut away, and the channel between a macro's pins and
# the logic it serves
set macro_halo 2.0
set pin_channel 2.0

# Routing channel between the two banks of each column, over their halos.
# The wires from the knot to the east arm cross the east column there, and
# with the halos alone global routing overflowed by a track.
set bank_gap 8.0

# Estimate pins on both notch edges, from this far off the inner corner
set est_start 3.0
set est_reach 60.0

# Chip grid on M8 and M9: one VDD and one VSS strap every pitch
set chip_grid_pitch 12.5
set chip_grid_width 1.9

# Supply feed points for the drop analysis: M9, every 50 um on each rail
set feed_pitch 50.0

# Target utilization over the L: cells, taps and macros over the core
set target_utilization 52

# Band around the target at placement, and the bound of a final layout. The tree,
# repairs and ECOs added up to 1.4 points after placement, so the bound is the band's top plus 2
set utilization_band 3
set final_utilization 57

# SRAM clock taps at one lead for all macros, then each moved by its slacks
# once the repairs have settled the flops' arrivals
set sram_leads_by_slack 1
set sram_lead_guard 10
set sram_tap_wire 60

# Pins taken from a reference layout move along their edges by this much
set pin_shift 0.0

# Setup repair on the global routes: all cells, or only those of failing paths
set groute_setup_repair all

# Register file fence in the knot (x0 y0 x1 y1 from the knot's southwest
# corner), none when empty
set rf_fence {}

# A level's own settings, read after these
if {[info exists ::env(FLOW_LEVEL_TCL)]} {
  source $::env(FLOW_LEVEL_TCL)
}

# Notch and the inner corner of the L
set notch_width [expr {$die_width / 2}]
set notch_height [expr {$die_height / 2}]
set corner_x [expr {$die_width - $notch_width}]
set corner_y [expr {$die_height - $notch_height}]
