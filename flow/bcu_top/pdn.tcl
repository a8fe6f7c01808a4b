add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and straps in the bands and the west block, M7 across the strip with the
# unit's supply pins, nothing above M7
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
# M7 pairs every twelfth of the tile pitch, one pair centred over each tile, whose
# current the drop analysis draws at the tile's centre
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 9.432 -offset 9.006
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts need 45 nm of spacing, more than the generated arrays give
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# M7 straps onto each tile's M6 supply pins
define_pdn_grid -name tile -macro -cells $tile_master -halo {0 0 0 0}
# V6 cuts need 45 nm of spacing, more than the generated arrays give
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen
