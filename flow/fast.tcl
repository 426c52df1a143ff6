# Layout settings of the 1.25 GHz grade, read after the outline's

# Spare cell clusters for metal-only fixes
set spare_cells 1
