# Link pins stand on the south edge and egress pins on the north edge, each link under or
# above its own column, link 0 west. The other pins share the north edge between the
# egress groups, starting in the middle gap, where the top's clock and chip time arrive.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set links 4
set column_width [expr {$core_width / $links}]
set bus_pitch 0.192
set other_pitch 0.096

# centres of the M5 tracks
proc on_track {x} {
  expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}
}

# links and egress, valid first, then data bits upward
proc link_pins {prefix link} {
  set names [list "${prefix}_valid\[$link\]"]
  for {set bit 0} {$bit < 100} {incr bit} {
    lappend names "${prefix}_data\[[expr {100 * $link + $bit}]\]"
  }
  return $names
}

set taken {}
for {set link 0} {$link < $links} {incr link} {
  set centre [expr {$core_left + ($link + 0.5) * $column_width}]
  set first [on_track [expr {$centre - 50 * $bus_pitch}]]
  foreach {prefix y} [list link $die_bottom egress $die_top] {
    set index 0
    foreach name [link_pins $prefix $link] {
      set x [expr {$first + $index * $bus_pitch}]
      place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
      incr index
    }
  }
  lappend taken [list [expr {$first - $bus_pitch}] [expr {$first + 101 * $bus_pitch}]]
}

# free places on the north edge, middle gap first, then outward
set gaps {}
lappend gaps [list [lindex $taken 1 1] [lindex $taken 2 0]]
lappend gaps [list [lindex $taken 0 1] [lindex $taken 1 0]]
lappend gaps [list [lindex $taken 2 1] [lindex $taken 3 0]]
lappend gaps [list 0.5 [lindex $taken 0 0]]
lappend gaps [list [lindex $taken 3 1] [expr {$die_right - 0.5}]]
set places {}
foreach gap $gaps {
  lassign $gap from to
  for {set x [on_track $from]} {$x <= $to} {set x [expr {$x + $other_pitch}]} {
    lappend places $x
  }
}

# clock and reset, chip time and latency, register access, probes and events, scan
set others {core_clk core_rst_n}
foreach bus {chip_time fabric_latency} {
  for {set bit 0} {$bit < 16} {incr bit} { lappend others "$bus\[$bit\]" }
}
lappend others cfg_valid cfg_write
for {set bit 0} {$bit < 8} {incr bit} { lappend others "cfg_address\[$bit\]" }
foreach bus {cfg_write_data cfg_read_data} {
  for {set bit 0} {$bit < 32} {incr bit} { lappend others "$bus\[$bit\]" }
}
lappend others probe_valid
foreach {bus width} {probe_link 2 probe_source 4 probe_path 6 probe_latency 16} {
  for {set bit 0} {$bit < $width} {incr bit} { lappend others "$bus\[$bit\]" }
}
lappend others event_drop event_late event_probe_discard scan_en test_mode
foreach bus {scan_in scan_out} {
  for {set bit 0} {$bit < 8} {incr bit} { lappend others "$bus\[$bit\]" }
}

if {[llength $others] > [llength $places]} {
  utl::error FLW 901 "north edge has [llength $places] free places for [llength $others] pins"
}
foreach name $others x [lrange $places 0 [expr {[llength $others] - 1}]] {
  place_pin -pin_name $name -layer M5 -location [list $x $die_top] -force_to_die_boundary
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
  utl::error FLW 902 "pins without a place: [lrange $unplaced 0 9]"
}
