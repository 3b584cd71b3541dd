add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# the M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps, M5 across the macros' M4 supply pins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps at twice the density of the M9 straps, at the widest M7 that the layer's 640 nm width
# limit allows. A stack straight from M6 to M9 would leave an M7 pad as wide as an M9 strap.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 3.056 -pitch 10.8 -offset 5.928

# mesh, with the M8 straps at the M6 pitch so that current from an M7 strap finds an M8 strap
# within 2.7 um
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Single V6 cuts at 80 nm keep the 45 nm cut spacing. The wide-strap rule's 288 nm bars would be
# set 34 nm apart.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08 -dont_use_vias {M7_M6widePWR.*}
add_pdn_connect -grid core -layers {M7 M8}
# a denser array breaks the GDS wires check
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs, whose supply pins are M4 bars across their full width
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram_256x128 fakeram_256x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

# The predictor banks draw about 3 mW each in 6 x 11 um at the west edge, several times the density
# of the logic around them. Their own M5 straps give each M4 supply bar six vias, and their own M7
# straps take the current straight up to the M8 straps over them.
define_pdn_grid -name predictor -voltage_domains CORE -macro -cells fakeram_32x46 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid predictor -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid predictor -layer M7 -width 0.544 -spacing 0.544 -pitch 2.176 -offset 0.3
add_pdn_connect -grid predictor -layers {M4 M5}
add_pdn_connect -grid predictor -layers {M5 M6}
add_pdn_connect -grid predictor -layers {M6 M7} -cut_pitch 0.08 -dont_use_vias {M7_M6widePWR.*}
add_pdn_connect -grid predictor -layers {M7 M8}
