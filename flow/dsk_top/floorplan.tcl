set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]

# grids: sites and rows for cells; the slices go on a common multiple of the site width and the
# M5 track pitch, so that their pins stay on the top's tracks
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set slice_grid [expr {round(0.432 * $um)}]

# slices along the south edge in link order, one orientation, channels of at most 10 um
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dsk_slice"} { lappend slices $inst }
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
if {[llength $slices] != 4} { error "floorplan: [llength $slices] instances of dsk_slice, 4 planned" }
set slice_master [[lindex $slices 0] getMaster]
set slice_width [$slice_master getWidth]
set slice_height [$slice_master getHeight]
set slice_step [expr {$slice_grid * int(($slice_width + 10.0 * $um) / $slice_grid)}]
set row_width [expr {3 * $slice_step + $slice_width}]
set slice_x [expr {$slice_grid * round(([$die xMin] + [$die xMax] - $row_width) / 2.0 / $slice_grid)}]

# a band of rows under the slices holds the link port buffers (6.21 um of rows, as the die's
# height in config.mk assumes)
set south_band [expr {round(6.2 * $um)}]
set slice_y [expr {[$core yMin] + $row_height * int(ceil(double($south_band) / $row_height))}]
set slice_top [expr {$slice_y + $slice_height}]

foreach inst $slices {
  $inst setOrient R0
  $inst setLocation $slice_x $slice_y
  $inst setPlacementStatus FIRM
  set slice_x [expr {$slice_x + $slice_step}]
}
set channel [expr {$slice_step - $slice_width}]
puts "floorplan: slices [expr {$slice_width / $um}] x [expr {$slice_height / $um}] um at y [expr {$slice_y / $um}], channels [expr {$channel / $um}] um"

# The strip starts 2 um above the slices. Rows stay in the channels between the slices, where
# the tap cells' end caps serve as taps, because a core whose rows leave a gap in its height
# stops the legality check of the sign-off (check_placement indexes rows from the core's foot).
set keepout [expr {round(2.0 * $um)}]
set strip_y [expr {$slice_top + $keepout}]
set strip_y [expr {[$core yMin] + $row_height * int(ceil(double($strip_y - [$core yMin]) / $row_height))}]
set strip_height [expr {[$core yMax] - $strip_y}]
puts "floorplan: strip [expr {$strip_height / $um}] um high from y [expr {$strip_y / $um}]"

# The channels between the slices and the gaps at both ends take no logic. A cell there reaches
# the strip through 10 um of channel between the slices' obstructions, and the router took one
# such net round 241 um of wire.
set edges [list [$core xMin]]
foreach inst $slices {
  lassign [$inst getLocation] x
  lappend edges $x [expr {$x + $slice_width}]
}
lappend edges [$core xMax]
# Soft blockages, because the rows' end caps stand in them.
foreach {left right} $edges {
  set blockage [odb::dbBlockage_create $block $left $slice_y $right $strip_y]
  $blockage setSoft
}
puts "floorplan: [expr {[llength $edges] / 2}] soft placement blockages beside the slices"

# Strip memories: the four flow-table macros at the west end beside the lookup and ring ports,
# the four path-latency macros at the east end, each set as two mirrored pairs whose pins face
# a logic channel. They stand against the north edge, so that the rows under them join the
# strip from end to end beside the slices' north pins.
set flow_macros {}
set latency_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  if {[string match "u_flow_table.*" [$inst getName]]} {
    lappend flow_macros $inst
  } elseif {[string match "u_latency_table.*" [$inst getName]]} {
    lappend latency_macros $inst
  } else {
    error "floorplan: fakeram_256x64 [$inst getName] belongs to no table"
  }
}
set flow_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flow_macros]
set latency_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $latency_macros]
if {[llength $flow_macros] != 4 || [llength $latency_macros] != 4} {
  error "floorplan: [llength $flow_macros] flow-table and [llength $latency_macros] latency-table macros, 4 and 4 planned"
}

set memory_master [[lindex $flow_macros 0] getMaster]
set memory_width [$memory_master getWidth]
set memory_height [$memory_master getHeight]
set pin_channel [expr {round(18.0 * $um)}]
set back_to_back [expr {2 * $keepout}]
set group_width [expr {4 * $memory_width + 2 * $pin_channel + $back_to_back}]
# The RAMs' pins are M4 stubs on one edge, which the router reaches only when they lie on M4
# tracks: the row of RAMs goes down to the first height that puts its lowest pin on one.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_step
set pin_offset ""
foreach mterm [$memory_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M4"} continue
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$pin_offset eq "" || $centre < $pin_offset} { set pin_offset $centre }
    }
  }
}
set memory_y [expr {[$core yMax] - $memory_height}]
set memory_y [expr {$memory_y - (($memory_y + $pin_offset - $track_origin) % $track_step)}]
# The rows under the RAMs carry the strip's east-west wires, since the top routes none over the
# slices: without them the strip overflowed by 4,452 tracks at global route. The die's height
# in config.mk leaves at least 7.56 um (28 rows) for them.
set band [expr {$memory_y - $keepout - $strip_y}]
if {$band < round(7.56 * $um)} {
  error "floorplan: [expr {$band / $um}] um of rows under the strip memories, at least 7.56 um needed"
}
puts "floorplan: [expr {$band / $um}] um of rows under the strip memories"

# MY keeps the origin at the lower left of the placed outline
set west_logic [expr {round(28.0 * $um)}]
set east_logic [expr {round(8.0 * $um)}]
set flow_x [expr {[$core xMin] + $west_logic}]
set latency_x [expr {[$core xMax] - $east_logic - $group_width}]
set offsets [list 0 \
  [expr {$memory_width + $pin_channel}] \
  [expr {2 * $memory_width + $pin_channel + $back_to_back}] \
  [expr {3 * $memory_width + 2 * $pin_channel + $back_to_back}]]
foreach macros [list $flow_macros $latency_macros] x [list $flow_x $latency_x] {
  foreach inst $macros offset $offsets orient {MY R0 MY R0} {
    $inst setOrient $orient
    $inst setLocation [expr {$site_width * round(double($x + $offset) / $site_width)}] $memory_y
    $inst setPlacementStatus FIRM
  }
}
puts "floorplan: flow table from x [expr {$flow_x / $um}], latency table from x [expr {$latency_x / $um}], [expr {$group_width / $um}] um each"

source [file join [file dirname [info script]] pins.tcl]

# scan flip-flops for the core_clk registers; the ring_clk ones follow after global placement
source [file join [file dirname [file dirname [info script]]] common scan_swap.tcl]

# The swap makes the flip-flops anew, which drops the crossing exceptions that name them, so
# the constraints are read again before the stage writes them out.
read_sdc $::env(TOP_SDC)

# The chip-time counter and probe collector serve all four slices alike, so they are held in the
# middle of the strip, over the inner edges of slices 1 and 2. A region of 40 um pressed the
# builder's cells against its sides and cost the queue 40 ps; 80 um leaves them room.
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set half_width [expr {round(40.0 * $um)}]
set region [odb::dbRegion_create $block middle]
odb::dbBox_create $region [expr {$middle - $half_width}] $strip_y [expr {$middle + $half_width}] [$core yMax]
set group [odb::dbGroup_create $region middle]
set members 0
foreach inst [$block getInsts] {
  if {[string match "u_chip_time.*" [$inst getName]] || [string match "u_probe_queue.*" [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts "floorplan: $members cells of the chip-time counter and probe collector held in the middle"
