# Register files onto the register tree
# The ungated leaves lie where the ungated flip-flops are, up to 45 um from the lower
# register files, and the two clock pins of a register file (25 fF each) load a leaf as much
# as a hundred flip-flops do. So each link's four register files get a branch of their own:
# a buffer in the middle of the group, on a net of the tree above the nearest ungated leaf
# (chosen below, once the constraints are read), and a leaf buffer beside each register
# file's clock pins.
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ungated leaves: buffers behind the clock port, buffers and pairs of inverters that
# drive flip-flop clock pins
set leaves {}
set queue [list [list $clock_net 0]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net inverted
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $master]} {
      incr registers
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverted ^ [string match *INV* $master]}]]
        }
      }
    }
  }
  if {$registers && !$inverted && $net ne $clock_net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaves [$iterm getInst]
      }
    }
  }
}
if {![llength $leaves]} {
  utl::error FLW 942 "no leaf of the register tree found under [$clock_net getName]"
}

# register files by link, with the middle of their clock pins
set groups [dict create]
set pins [dict create]
foreach iterm $::detached_clock_pins {
  set inst [$iterm getInst]
  if {![regexp $::env(SLICE_MACRO_PATTERN) [$inst getName] -> link bank half]} {
    utl::error FLW 944 "[$inst getName] does not name its link"
  }
  dict set groups $link $inst [centre [$iterm getBBox]]
  dict lappend pins $inst $iterm
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
}

set dbu [$block getDbUnitsPerMicron]
set group_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
dict for {link members} $groups {
  set x [expr {round([tcl::mathop::+ {*}[lmap {inst place} $members { lindex $place 0 }]] / [dict size $members])}]
  set y [expr {round([tcl::mathop::+ {*}[lmap {inst place} $members { lindex $place 1 }]] / [dict size $members])}]

  # the nearest ungated leaf, and the net that feeds its branch
  set nearest ""
  foreach leaf $leaves {
    lassign [centre [$leaf getBBox]] leaf_x leaf_y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $leaf]
    }
  }
  set branch [input_net [lindex $nearest 1]]
  set feed $branch
  foreach iterm [$branch getITerms] {
    if {[$iterm isOutputSignal]} {
      set feed [input_net [$iterm getInst]]
    }
  }

  # the nets of the tree from the feed up to the root buffer's output
  set taps [list $feed]
  while 1 {
    set driver ""
    foreach iterm [[lindex $taps end] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set above [input_net $driver]
    if {$above eq "NULL" || $above eq $clock_net} break
    lappend taps $above
  }
  dict set ::register_file_taps $link $taps

  set group_buffer [odb::dbInst_create $block $group_master clkbuf_register_files_$link]
  set group_net [odb::dbNet_create $block clknet_register_files_$link]
  $group_net setSigType CLOCK
  [$group_buffer findITerm A] connect $feed
  [$group_buffer findITerm Y] connect $group_net
  $group_buffer setLocation [expr {$x - [$group_master getWidth] / 2}] [expr {$y - [$group_master getHeight] / 2}]
  $group_buffer setPlacementStatus PLACED
  dict set ::register_file_buffers $link $group_buffer
  utl::info FLW 943 [format "register files of link %d beside %s (%.1f um), %d nets of the tree to choose from" \
    $link [[lindex $nearest 1] getName] [expr {[lindex $nearest 0] / double($dbu)}] [llength $taps]]

  set index 0
  dict for {inst place} $members {
    lassign $place pin_x pin_y
    set buffer [odb::dbInst_create $block $leaf_master clkbuf_register_file_${link}_$index]
    set net [odb::dbNet_create $block clknet_register_file_${link}_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $group_net
    [$buffer findITerm Y] connect $net
    foreach iterm [dict get $pins $inst] {
      $iterm connect $net
    }
    $buffer setLocation [expr {$pin_x - [$leaf_master getWidth] / 2}] [expr {$pin_y - [$leaf_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    incr index
  }
}
detailed_placement
estimate_parasitics -placement

# constraints behind the tree
# The port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(SLICE_SDC)
estimate_parasitics -placement

# The register files' taps
# Their inputs need 50 ps of hold, against a few ps at a flip-flop, and come from the W3
# and slot registers, whose paths into the memories are a flip-flop and an inverter long.
# A link's register files hang on the net of the tree, from the leaf's feed up to the root
# buffer's output, nearest the leaf at which every input of the link's register files meets
# hold by the repair's margin, or else on the one that comes closest. An earlier clock only
# shortens the write paths, which have most of the period to spare, and lengthens the read,
# the slice's longest path. In the slice of 95 um, the feed was one net for all four groups,
# which then saw 76 ps of clock slew at TT.
proc register_file_pins {link} {
  set pins {}
  foreach cell [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"] {
    if {![regexp $::env(SLICE_MACRO_PATTERN) [get_full_name $cell] -> cell_link]} continue
    if {$cell_link != $link} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![sta::is_clock $pin]} { lappend pins $pin }
    }
  }
  return $pins
}
proc worst_hold {pins} {
  set worst 1e9
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -to $pins] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

set margin $::env(HOLD_SLACK_MARGIN)
dict for {link buffer} $::register_file_buffers {
  set pins [register_file_pins $link]
  set tried {}
  set best ""
  foreach tap [dict get $::register_file_taps $link] {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tap
    estimate_parasitics -placement
    set slack [worst_hold $pins]
    lappend tried [format "%s %.1f ps" [$tap getName] $slack]
    if {$best eq "" || $slack > [lindex $best 1]} {
      set best [list $tap $slack]
    }
    if {$slack >= $margin} break
  }
  lassign $best tap slack
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $tap
  utl::info FLW 945 "register files of link $link on [$tap getName]; worst hold slack at their inputs by tap: [join $tried {, }]"
}
estimate_parasitics -placement

# Timing repair and legal placement. Hold repair alone may use the kit's delay cells
# (HB1xp67 to HB4xp67), which mend a miss of 20 to 60 ps in one cell where a buffer mends
# 8 ps. The platform bars them with its other small cells, and setup repair would take the
# smallest of them for port buffers that have slack.
repair_timing_helper -setup
source [file join [file dirname [info script]] .. common port_nets.tcl]
keep_ports 1
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper -hold
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
keep_ports 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement
