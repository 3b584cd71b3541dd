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

# mesh, with the M8 straps in the gaps between M6 pairs so that the stacks from M6 to M9 pass them
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 21.6 -offset 3.405
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M7 and M8 carry only the stacked vias here; at the M8 to M9 pitch of 0.114 um the V6 cuts keep their spacing too
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch 0.114
# a denser array breaks the GDS wires check
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs, whose supply pins are M4 bars across their full width
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram_32x46} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
