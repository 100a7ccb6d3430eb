add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# straps and mesh
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.35
# M8 and M9 carry no signals, so they take the widest strap that the LEF
# allows at half the core's pitch, which halves the drop under the tiles
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 1.0

# vias
# cut pitches above the LEF's minimum keep the V6 and V8 arrays within the
# spacing that the DRC deck asks for
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles, through their M6 supply pins
define_pdn_grid -macro -name tiles -cells qrd_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# srams, through M5 straps over their M4 pins
# M5 and M7 both run upright, so M6 straps join them. M6 is the one
# horizontal layer over the bank, so its straps stand at twice the core's
# pitch.
define_pdn_grid -macro -name srams -cells fakeram7_64x256 -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 5.1 -pitch 10.8 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
