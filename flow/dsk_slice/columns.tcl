# Each link owns a column, link 0 west. Its four register files form a 2 x 2 group in the
# middle band of the column, its receive stages sit below them and its egress register above.
# Bank 0 is the west pair and bank 1 the east pair, low half below and high half above.
# The west pair is mirrored so that the pins of both pairs, all on one edge, face the
# logic channel between them, where the write data forks and the read mux sit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set links 4
set column_width [expr {$core_width / $links}]

# register files by link, bank and half, from their instance names
set pattern $::env(SLICE_MACRO_PATTERN)
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  if {![regexp $pattern [$inst getName] -> link bank half]} {
    utl::error FLW 911 "[$inst getName] does not name its link, bank and half"
  }
  dict set macros $link $bank [dict get {low 0 high 1} $half] $inst
}
if {[dict size $macros] != $links} {
  utl::error FLW 912 "found register files for [dict size $macros] links"
}

set master [[lindex [dict values [dict get $macros 0 0]] 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# Register files of one pair, and of neighbouring columns, stand at least 0.1 um apart,
# because their obstructions on M1 to M4 break the spacing rules where they nearly abut.
set gap 0.1

# the group sits in the middle band, its pins on the M4 tracks (48 nm)
set band_bottom [expr {$core_bottom + ($core_height - 2 * $macro_height - $gap) / 2}]
set band_bottom [expr {round($band_bottom / 0.048) * 0.048}]
set band_middle [expr {ceil(($band_bottom + $macro_height + $gap) / 0.048) * 0.048}]

dict for {link banks} $macros {
  set column_left [expr {$core_left + $link * $column_width}]
  set column_right [expr {$column_left + $column_width}]
  dict for {bank halves} $banks {
    dict for {half inst} $halves {
      # on the site grid, inside the column
      if {$bank == 0} {
        set x [expr {ceil(($column_left + $gap / 2) / 0.054 - 1e-6) * 0.054}]
        set orientation MY
      } else {
        set x [expr {floor(($column_right - $macro_width - $gap / 2) / 0.054 + 1e-6) * 0.054}]
        set orientation R0
      }
      set y [expr {$half ? $band_middle : $band_bottom}]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
      $inst setPlacementStatus FIRM
    }
  }
}

# Receive and egress strips
# Each link's receive registers are held in a strip of its column by the link pins, and its
# egress register in a strip by the egress pins. Without them the per-link copies of chip
# time and latency stay by the north pins, and the W1 adders between them and the receive
# register run the height of the slice. The placer keeps other cells out of a strip, so each
# is sized for its registers at half density and stands a little off the edge, where the
# port buffers go.
set edge_gap 2.16
set density 0.5
set core_top [expr {$core_bottom + $core_height}]
foreach {strip side registers} {
    receive south {link_time release_offset w0_* w1_* probe_* event_probe_discard u_receive_gate.* u_parse_gate.* u_probe_gate.*}
    egress north {egress_* u_egress_gate.*}} {
  for {set link 0} {$link < $links} {incr link} {
    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
      foreach register $registers {
        if {[string match "g_link?\\\[$link?\\\].u_link.$register" [$inst getName]]} {
          lappend members $inst
          set master [$inst getMaster]
          set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
          break
        }
      }
    }
    set left [expr {ceil(($core_left + $link * $column_width) / 0.054) * 0.054}]
    set right [expr {floor(($core_left + ($link + 1) * $column_width) / 0.054) * 0.054}]
    set height [expr {ceil($area / $density / ($right - $left) / 0.27) * 0.27}]
    if {$side eq "south"} {
      set bottom [expr {$core_bottom + $edge_gap}]
    } else {
      set bottom [expr {$core_top - $edge_gap - $height}]
    }
    set region [odb::dbRegion_create $block ${strip}_$link]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
      [expr {round($right * $dbu)}] [expr {round(($bottom + $height) * $dbu)}]
    set group [odb::dbGroup_create $region ${strip}_$link]
    foreach inst $members {
      $group addInst $inst
    }
    utl::info FLW 913 [format "%s strip of link %d: %d cells in %.1f um" $strip $link [llength $members] $height]
  }
}
