set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# the strip starts 2 um above the slices
set strip_y [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dsk_slice"} { set strip_y [expr {max($strip_y, [[$inst getBBox] yMax])}] }
}
set strip_y [expr {$strip_y + round(2.0 * $um)}]

# Link and egress ports stand straight under and over the slice pin that they drive or are
# driven by, so each crosses only the band between the die edge and the slice.
set bits 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match "link_*" $name] && ![string match "egress_*" $name]} continue
  set slice_pin ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "dsk_slice"} { set slice_pin $iterm }
  }
  if {$slice_pin eq ""} { error "pins: $name reaches no slice" }
  set box [$slice_pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $um}]
  if {[string match "link_*" $name]} {
    set y [expr {[$die yMin] / $um}]
  } else {
    set y [expr {[$die yMax] / $um}]
  }
  place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.384} -force_to_die_boundary
  incr bits
}
puts "pins: $bits link and egress pins over their slice pins"

# ports along the west and east edges of the strip, north to south in the order given
proc ports_named {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        regexp {\[(\d+)\]$} $name -> bit
        lappend found [list $name [expr {[info exists bit] ? $bit : 0}]]
        unset -nocomplain bit
      }
    }
    foreach item [lsort -integer -index 1 $found] { lappend names [lindex $item 0] }
  }
  return $names
}

set track 0.048
set west [ports_named {lookup_req_valid lookup_req_flow* lookup_rsp_valid lookup_rsp_mask* \
  ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data* ring_irq}]
set east [ports_named {scan_en test_mode scan_in* scan_out*}]
set top [expr {[$core yMax] / $um - 1.0}]
set bottom [expr {$strip_y / $um + 1.0}]
foreach names [list $west $east] x [list [expr {[$die xMin] / $um}] [expr {[$die xMax] / $um}]] {
  set step [expr {$track * floor(($top - $bottom) / [llength $names] / $track)}]
  set y $top
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.384 0.024} -force_to_die_boundary
    set y [expr {$y - $step}]
  }
}
puts "pins: [llength $west] west and [llength $east] east pins on the strip"

# the core clock and reset enter at the middle of the north edge, over the channel between
# slices 1 and 2
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $um}]
place_pin -pin_name core_clk -layer M5 -location [list [expr {$middle - 0.48}] [expr {[$die yMax] / $um}]] \
  -pin_size {0.024 0.384} -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M5 -location [list [expr {$middle + 0.48}] [expr {[$die yMax] / $um}]] \
  -pin_size {0.024 0.384} -force_to_die_boundary
