# Power grid: M1 and M2 rails, straps on M5 to M7, and the chip's grid on M8
# and M9, which carries the block's supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $chip_grid_width -pitch $chip_grid_pitch -offset [expr {$chip_grid_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $chip_grid_width -pitch $chip_grid_pitch -offset [expr {$chip_grid_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays stand 34 nm apart where the rules want 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Wider V8 arrays than pdngen's default, which the GDS check refuses
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros: supply pins on M4, joined by the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
