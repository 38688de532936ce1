# placed timing at the slow corner in the functional mode, and the figures of the runs table
set kit $::env(KIT_DIR)
set place $::env(SLICE_BUILD)/place

read_db $place/dsk_slice.odb

# the kit's releases of each library group, as the platform names them, for the flavours
# that the layout holds
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach {flavour suffix} {LVT L SLVT SL RVT R} {
  if {[[ord::get_db] findMaster INVx1_ASAP7_75t_$suffix] eq "NULL"} continue
  dict for {group release} $releases {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_$release
  }
}
read_liberty $kit/lib/NLDM/fakeregfile_64x64.lib
read_sdc constraints/dsk_slice_func.sdc
source $kit/setRC.tcl
estimate_parasitics -placement

# timing
report_checks -path_delay max -group_path_count 20 -format end > $place/setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} > $place/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 > $place/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $place/electrical.rpt
set setup [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]

# area and flavours
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set used 0.0
set cells 0
set flavours [dict create L 0 SL 0 R 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  set used [expr {$used + $area}]
  if {[$master isBlock]} continue
  incr cells
  if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set slvt [expr {100.0 * [dict get $flavours SL] / $cells}]

write_def $place/dsk_slice.def
write_verilog $place/dsk_slice.v

puts [format "placed: worst setup slack %.1f ps, tns %.1f ps, hold %.1f ps, cells %d, SLVT %.1f%%, RVT %.1f%%, utilization %.1f%% of %.0f um2" \
  $setup $total $hold $cells $slvt [expr {100.0 * [dict get $flavours R] / $cells}] \
  [expr {100.0 * $used / $core_area}] $core_area]
