# Layout settings of the 1.25 GHz grade, read after the outline's

# SRAM clock taps from each macro's slacks at 800 ps
set sram_leads_by_slack 1
set sram_lead_guard 10
set sram_tap_wire 60

# Spare cell clusters for metal-only fixes
set spare_cells 1
