# Flip-chip bumps over the block on a 20 um grid, VDD and VSS alternating like a chessboard. The
# sign-off drop analysis feeds each supply at the points where its bumps' pad footprints lie
# over M9 straps of the same net, so the points are read from the grid that was built.
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set bump_pitch 20.0
set pad_size 16.0
set point_step 4.0

# M9 straps of each supply
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps($net_name) [list [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um}] \
        [expr {[$box xMax] / $um}] [expr {[$box yMax] / $um}]]
    }
  }
  if {![llength $straps($net_name)]} { error "bumps: no M9 strap of $net_name" }
}

# bump centres, the grid centred on the die
set width [expr {([$die xMax] - [$die xMin]) / $um}]
set height [expr {([$die yMax] - [$die yMin]) / $um}]
set columns [expr {int(floor(($width - $pad_size) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($height - $pad_size) / $bump_pitch)) + 1}]
set x0 [expr {[$die xMin] / $um + ($width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {[$die yMin] / $um + ($height - ($rows - 1) * $bump_pitch) / 2}]

# source points: along the middle of each strap of the bump's net inside its pad
set points(VDD) {}
set points(VSS) {}
set bare {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$x0 + $column * $bump_pitch}]
    set y [expr {$y0 + $row * $bump_pitch}]
    set left [expr {$x - $pad_size / 2}]
    set right [expr {$x + $pad_size / 2}]
    set low [expr {$y - $pad_size / 2}]
    set high [expr {$y + $pad_size / 2}]
    set found 0
    foreach strap $straps($net) {
      lassign $strap strap_left strap_low strap_right strap_high
      if {$strap_left < $left || $strap_right > $right} continue
      set strap_x [expr {($strap_left + $strap_right) / 2}]
      for {set point_y [expr {$low + $point_step / 2}]} {$point_y < $high} {set point_y [expr {$point_y + $point_step}]} {
        if {$point_y < $strap_low || $point_y > $strap_high} continue
        lappend points($net) [list M9 [format %.3f $strap_x] [format %.3f $point_y]]
        incr found
      }
    }
    if {!$found} { lappend bare "$net bump at $x $y" }
  }
}
if {[llength $bare]} { error "bumps: no M9 strap under [llength $bare] pads, such as [lindex $bare 0]" }

# one file for scripts and one for the sign-off configuration
file mkdir [file dirname $::env(BUMP_FILE)]
set json [open $::env(BUMP_FILE).json w]
set toml [open $::env(BUMP_FILE).toml w]
puts $json "\{"
puts $toml "\[power.sources\]"
foreach net {VDD VSS} separator {"," ""} {
  set items [lmap point $points($net) { format {["%s", %s, %s]} {*}$point }]
  puts $json "  \"$net\": \[\n    [join $items ",\n    "]\n  \]$separator"
  puts $toml "$net = \[[join $items ", "]\]"
}
puts $json "\}"
close $json
close $toml
puts "bumps: [expr {$columns * $rows}] bumps, $columns by $rows at $bump_pitch um, [llength $points(VDD)] VDD and [llength $points(VSS)] VSS source points"
