# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the slice's supply pins, which
# the top reaches with M7 straps. The straps stand at half the kit's pitch, because the
# sixteen register files draw most of the slice's current through their M4 pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Cuts of the default via arrays stand 34 nm apart, under the deck's 45 nm between cuts of
# the upper vias, so the arrays are drawn at a 78 nm pitch.
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.078 0.078}

# register files, whose M4 supply pins meet the M5 straps
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -orient {R0 MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid register_files -layers {M4 M5} -cut_pitch {0.078 0.078}
