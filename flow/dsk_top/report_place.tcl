# placed timing at the slow corner in the functional mode, long paths for the RTL, and the
# figures of the runs table
set kit $::env(KIT_DIR)
set place $::env(TOP_BUILD)/place

foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty {*}[glob $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  }
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(SLICE_LIB)
read_db $place/dsk_top.odb
read_sdc constraints/dsk_top_func.sdc
source $kit/setRC.tcl
estimate_parasitics -placement

# timing
report_checks -path_delay max -group_path_count 30 -format end > $place/setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} > $place/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 > $place/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $place/electrical.rpt
check_setup -verbose > $place/check_setup.rpt
set setup [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]

# Long paths by RTL name: bus bits are folded into one line, which keeps the worst bit, with
# its cells (buffers and inverters apart) and how its delay splits between cells and wires.
proc rtl_name {pin} {
  set name [get_full_name $pin]
  regsub {\$_[A-Z0-9_]+_/[A-Z]+$} $name "" name
  regsub {/[A-Za-z0-9_]+$} $name "" name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}
set seen {}
set lines {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  set start [rtl_name [get_property $path startpoint]]
  set end [rtl_name [get_property $path endpoint]]
  if {[dict exists $seen "$start $end"]} continue
  dict set seen "$start $end" 1
  set logic 0
  set repeaters 0
  set cell_delay 0.0
  set wire_delay 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      if {[get_property $pin direction] eq "output"} {
        set cell_delay [expr {$cell_delay + $arrival - $previous}]
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[regexp {^(BUF|INV|HB)} $master]} { incr repeaters } else { incr logic }
      } else {
        set wire_delay [expr {$wire_delay + $arrival - $previous}]
      }
    }
    set previous $arrival
  }
  lappend lines [format "%8.1f  %4d  %4d  %7.1f  %7.1f  %s -> %s" $slack $logic $repeaters $cell_delay $wire_delay $start $end]
}
set handle [open $place/long_paths.txt w]
puts $handle "   slack  logic  rep.    cells    wires  path (worst bit of each RTL path, ps)"
puts $handle [join $lines "\n"]
close $handle

# area, flavours and the strip
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set used 0.0
set cells 0
set taps 0
set flavours [dict create L 0 SL 0 R 0]
set strip_y [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dsk_slice"} { set strip_y [expr {max($strip_y, [[$inst getBBox] yMax])}] }
}
set strip_rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $strip_y} { set strip_rows [expr {$strip_rows + [$box dx] * double([$box dy]) / $dbu / $dbu}] }
}
set strip_cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  set used [expr {$used + $area}]
  if {[$master isBlock]} continue
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    incr taps
  } else {
    incr cells
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} { dict incr flavours $flavour }
  }
  if {[lindex [$inst getLocation] 1] >= $strip_y} { set strip_cells [expr {$strip_cells + $area}] }
}
set slvt [expr {100.0 * [dict get $flavours SL] / $cells}]

write_def $place/dsk_top.def
write_verilog $place/dsk_top.v

puts [join [lrange [split [exec head -16 $place/long_paths.txt] "\n"] 0 end] "\n"]
puts [format "placed: wns %.1f ps, tns %.1f ps, hold %.1f ps, cells %d and %d taps, SLVT %.1f%%, RVT %.1f%%, utilization %.1f%% of %.0f um2, strip rows %.1f%% of %.0f um2" \
  [expr {min(0.0, $setup)}] $total $hold $cells $taps $slvt [expr {100.0 * [dict get $flavours R] / $cells}] \
  [expr {100.0 * $used / $core_area}] $core_area [expr {100.0 * $strip_cells / $strip_rows}] $strip_rows]
