# Layout settings of the compact derivative, read after the outline's

# A 185 um box; the macros and the knot keep their places from the inner corner
set die_width 185.0
set die_height 185.0

# Each column of banks stands below the core's notch edge (91.42 um), so
# the halos between its two banks overlap: 2 + 42 + 2 + 42 + 2 = 90 um.
# Macros snap up to the 48 nm grid, which takes 2.0 to 1.968 um.
set bank_gap 2.05

# Release 1.4's pins, moved with the inner corner
set pin_shift [expr {(197.0 - $die_width) / 2}]

# Spare cell clusters for metal-only fixes
set spare_cells 1

# Register file and its read muxes in a fence across the knot
set rf_fence {0.0 10.0 46.0 60.0}

# Starting utilization of the derivative's L core, and its final bound
# (the band's top plus the 2 points that the tree and repairs may add)
set target_utilization 62
set final_utilization 67
