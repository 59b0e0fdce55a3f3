add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 and M6 straps for the strip, M7 straps across everything to
# join the lanes, and M8 and M9 meshes with the supply pins on M9. The
# meshes are as wide and dense as pdngen allows, two straps of each net
# under every bump, since M9 has 0.4 ohm a square
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# and its default V8 arrays break the GDS check of the wires
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# lanes: their M6 supply pins joined from the M7 straps
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells are_lane -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# register files: their M4 rails under M5 and M6 straps at three times the
# strip's density, since each draws 3 mW from 8.4 um of width and the
# strip's own straps left 2% of drop at the two groups
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_stripe -grid register_files -layer M6 -width 0.288 -spacing 0.096 -pitch 1.8 -offset 0.513
add_pdn_stripe -grid register_files -layer M7 -width 0.544 -spacing 0.64 -pitch 3.6 -offset 0.5
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid register_files -layers {M7 M8}
