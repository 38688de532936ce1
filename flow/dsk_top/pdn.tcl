# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strip cells: rails on M1 and M2, straps on M5 and M6 as in the kit's own grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504

# M7 straps cross the slices and the strip, and feed the slices' M6 straps from above. They go
# in VSS and VDD pairs, 0.096 um apart, on a pitch of a twelfth of the slices' step, with one
# pair over the middle of each slice: the sign-off drop analysis draws a slice's whole current
# from its M6 pins at the slice's middle, and with pairs 10.8 um apart that current ran 5.3 um
# along 0.288 um pins to the nearest strap, 19 of the 23 mV of drop. The first strap of a pair,
# VSS, is centred 0.32 um left of the middle, the offset counting from the core's edge.
set pdn_block [ord::get_db_block]
set pdn_um [expr {double([$pdn_block getDbUnitsPerMicron])}]
set pdn_first [[$pdn_block findInst u_slice0] getBBox]
set pdn_second [[$pdn_block findInst u_slice1] getBBox]
set pdn_middle [expr {([$pdn_first xMin] + [$pdn_first xMax]) / 2.0 / $pdn_um}]
set pdn_pitch [expr {([$pdn_second xMin] - [$pdn_first xMin]) / $pdn_um / 12.0}]
set pdn_core_x [expr {[[$pdn_block getCoreArea] xMin] / $pdn_um}]
set pdn_offset [format %.3f [expr {fmod($pdn_middle - 0.32 - $pdn_core_x, $pdn_pitch)}]]
set pdn_pitch [format %.3f $pdn_pitch]
puts "pdn: M7 pairs on a pitch of $pdn_pitch um from offset $pdn_offset um"
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $pdn_pitch -offset $pdn_offset

# M8 and M9 mesh under the bumps, about a third of each layer for each supply
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cuts above M6 are spaced to the deck's via spacing, which the default via arrays break.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: their M6 straps are joined by the M7 straps that cross them
define_pdn_grid -name slices -macro -cells {dsk_slice} -voltage_domains CORE -halo 2.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# memories: M4 supply pins, joined by M5 straps over each macro. The grid's halo stays inside
# the rows' keep-out, so that the core straps still reach the rails of the row beside it.
define_pdn_grid -name memories -macro -cells {fakeram_256x64} -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# The kit gives M8 and M9 no resistance, which stops any drop analysis in the flow. These are
# the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
