# ECO 1 on release 1.3's final top: the patch from eco1/patch.tcl (the changed cones and the
# new registers), the gates it leaves dead removed, new cells placed among the held old
# ones, new flip-flops on leaves of their own clock and in the core scan chains, and the
# touched nets routed again.
set kit $::env(KIT_DIR)
set slice $::env(SLICE_COPY)
set out $::env(ECO_OUT)

define_corners slow fast
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach {corner tag view} {slow SS dsk_slice.lib fast FF dsk_slice_fast.lib} {
  foreach flavour {LVT RVT SLVT} {
    dict for {group release} $releases {
      read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_$release
    }
  }
  read_liberty -corner $corner $kit/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $slice/$view
}
read_db $::env(ECO_START)
source $kit/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ECO_PATCH)

set db [ord::get_db]
set block [ord::get_db_block]

# the start: place, master and status of every cell
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

remove_fillers
global_route -start_incremental

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] 1
  }
}
proc cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no cell $name" }
  return $inst
}
proc net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name" }
  return $net
}

# new nets, gates and scan flip-flops
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} { error "eco: net $name exists already" }
  odb::dbNet_create $block $name
}
set added {}
foreach entry [concat $eco_cells $eco_registers] {
  lassign $entry name master
  set cell_master [$db findMaster $master]
  if {$cell_master eq "NULL"} { error "eco: no cell $master" }
  lappend added [odb::dbInst_create $block $cell_master $name]
}
foreach entry $eco_connections {
  lassign $entry name pin net_name
  set iterm [[cell $name] findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: no pin $name/$pin" }
  $iterm connect [net $net_name]
  touch [net $net_name]
}

# the changed register inputs
foreach entry $eco_rewired {
  lassign $entry name pin net_name
  set iterm [[cell $name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [net $net_name]
  touch [net $net_name]
}

# gates left without loads
foreach name $eco_removed {
  set inst [cell $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load getInst] ne $inst && [[$load getInst] getName] ni $eco_removed} {
          error "eco: $name still drives [[$load getInst] getName]/[[$load getMTerm] getName]"
        }
      }
    }
    touch $net
  }
  odb::dbInst_destroy $inst
}
set emptied 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr emptied
  }
}
global_connect
utl::info FLW 971 "[llength $added] cells added, [llength $eco_removed] removed, [llength $eco_rewired] register inputs rewired, $emptied nets left empty removed"

# First places: the mean of the placed cells on each cell's nets, over a few rounds so that
# chains of new gates settle between their ends. Nets of more than 32 pins (resets, scan
# enable) would pull everything to the middle and are left out. A new flip-flop of a gated
# clock is also pulled, as hard as by all its nets, to the middle of the flip-flops on that
# clock, whose leaf it will join: placed by its nets alone, the window-miss flip-flops sat 24 to
# 31 um from their gated nets and took the worst clock-pin slew to 57.5 ps of the 60 allowed.
set pulls [dict create]
foreach entry $eco_registers {
  lassign $entry name master siblings
  if {[llength $siblings] > 300} continue
  set sx 0
  set sy 0
  foreach sibling $siblings {
    lassign [[cell $sibling] getLocation] x y
    incr sx $x
    incr sy $y
  }
  dict set pulls [[cell $name] getName] [list [expr {$sx / [llength $siblings]}] [expr {$sy / [llength $siblings]}]]
}
set placed [dict create]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $added {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $start [$other_inst getName]]} {
          set box [$other getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        } elseif {[dict exists $placed [$other_inst getName]]} {
          lassign [dict get $placed [$other_inst getName]] x y
        } else {
          continue
        }
        incr xs $x
        incr ys $y
        incr count
      }
    }
    if {[dict exists $pulls [$inst getName]]} {
      lassign [dict get $pulls [$inst getName]] px py
      set weight [expr {max($count, 1)}]
      incr xs [expr {$px * $weight}]
      incr ys [expr {$py * $weight}]
      incr count $weight
    }
    if {$count} {
      dict set placed [$inst getName] [list [expr {$xs / $count}] [expr {$ys / $count}]]
    }
  }
}
foreach inst $added {
  if {![dict exists $placed [$inst getName]]} { error "eco: no place for [$inst getName]" }
  $inst setLocation {*}[dict get $placed [$inst getName]]
  $inst setPlacementStatus PLACED
}

# legal places for the new cells alone
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} { $inst setPlacementStatus [lindex [dict get $start $name] 2] }
}
check_placement

# Each new flip-flop goes on the leaf of the nearest flip-flop on its clock. A leaf that
# takes sinks is routed again, which moves the clock of every flip-flop on it, so a leaf
# takes two new ones at most, and leaves of fewer than eight sinks, whose delay moves most,
# take none while another is in reach.
proc sinks {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}
set taken [dict create]
foreach entry $eco_registers {
  lassign $entry name master siblings
  set inst [cell $name]
  lassign [$inst getLocation] x y
  set best ""
  foreach pass {strict any} {
    foreach sibling_name $siblings {
      set sibling [$block findInst $sibling_name]
      set leaf [[$sibling findITerm CLK] getNet]
      set count [expr {[dict exists $taken [$leaf getName]] ? [dict get $taken [$leaf getName]] : 0}]
      if {$pass eq "strict" && ($count >= 2 || [sinks $leaf] - $count < 8)} continue
      lassign [$sibling getLocation] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $sibling
        set best_distance $distance
      }
    }
    if {$best ne ""} break
  }
  foreach pin {CLK SE} {
    set net [[$best findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set leaf [[$inst findITerm CLK] getNet]
  dict incr taken [$leaf getName]
  utl::info FLW 975 "clock: $name on [$leaf getName] ([sinks $leaf] sinks) beside [$best getName], [expr {$best_distance / 1000.0}] um"
}

# The core chains, traced from each scan flip-flop's SI back through buffers and delay cells
# to the flip-flop before it.
proc chain_source {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { return $inst }
    if {![regexp {^(BUF|HB|INV)} $master]} { return "" }
    set iterm [$inst findITerm A]
  }
}
proc clock_root {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [clock_root [[$inst findITerm CLK] getNet]] }
    if {[regexp {^(BUF|INV|CKINV)} $master]} { return [clock_root [[$inst findITerm A] getNet]] }
    return ""
  }
  set ports [$net getBTerms]
  if {[llength $ports] == 1} { return [[lindex $ports 0] getName] }
  return ""
}
set new_names [lmap entry $eco_registers { lindex $entry 0 }]
set next [dict create]
set previous [dict create]
set core {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [$inst getName] in $new_names} continue
  if {[clock_root [[$inst findITerm CLK] getNet]] ne "core_clk"} continue
  lappend core $inst
  set source [chain_source [$inst findITerm SI]]
  if {$source ne ""} {
    dict set next [$source getName] $inst
    dict set previous [$inst getName] $source
  }
}
set chains {}
set chain_of [dict create]
foreach inst $core {
  if {[dict exists $previous [$inst getName]]} continue
  set members {}
  for {set member $inst} {$member ne ""} {set member [expr {[dict exists $next [$member getName]] ? [dict get $next [$member getName]] : ""}]} {
    dict set chain_of [$member getName] [llength $chains]
    lappend members $member
  }
  lappend chains $members
}
set lengths [lmap members $chains { llength $members }]
utl::info FLW 972 "[llength $chains] core chains of [join $lengths {, }] flip-flops"
if {[llength $chains] != 7 || [llength $core] != [tcl::mathop::+ {*}$lengths]} {
  error "eco: expected 7 core chains holding all [llength $core] core scan flip-flops"
}

# Chains stay within one flip-flop of each other: the longest start chains take the extra
# flip-flop of the new lengths first.
set total [expr {[tcl::mathop::+ {*}$lengths] + [llength $eco_registers]}]
set base [expr {$total / 7}]
set extra [expr {$total % 7}]
set order [lsort -integer -decreasing -indices $lengths]
set room [dict create]
foreach index $order {
  set target [expr {$base + ($extra > 0 ? 1 : 0)}]
  if {$extra > 0} { incr extra -1 }
  set length [lindex $lengths $index]
  if {$target < $length} { error "eco: chain $index is longer than the balanced length $target" }
  dict set room $index [expr {$target - $length}]
}

# The closest pairs of new flip-flop and chain link go first, each link and each new
# flip-flop once, while the chain has room.
set pairs {}
foreach entry $eco_registers {
  set inst [cell [lindex $entry 0]]
  lassign [$inst getLocation] x y
  foreach member $core {
    if {![dict exists $next [$member getName]]} continue
    lassign [$member getLocation] ox oy
    lappend pairs [list [expr {abs($ox - $x) + abs($oy - $y)}] $inst $member]
  }
}
set used [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance inst best
  set index [dict get $chain_of [$best getName]]
  if {[dict exists $used [$inst getName]] || [dict exists $used [$best getName]] || [dict get $room $index] == 0} continue
  set after [dict get $next [$best getName]]
  set link [[$after findITerm SI] getNet]
  [$inst findITerm SI] connect $link
  [$after findITerm SI] disconnect
  [$after findITerm SI] connect [[$inst findITerm QN] getNet]
  touch $link
  touch [[$inst findITerm QN] getNet]
  dict set used [$best getName] 1
  dict set used [$inst getName] 1
  dict set room $index [expr {[dict get $room $index] - 1}]
  utl::info FLW 973 "scan: [$inst getName] in chain $index after [$best getName], [expr {$distance / 1000.0}] um away"
}
foreach entry $eco_registers {
  if {![dict exists $used [lindex $entry 0]]} { error "eco: no chain link for [lindex $entry 0]" }
}

# Nets whose pins were added, removed or moved lose their wires, and the router draws them
# anew. A cell of the start that moved, or changed master, is an error here.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    continue
  }
  lassign [dict get $start $name] location master
  if {[$inst getLocation] ne $location || [[$inst getMaster] getName] ne $master} {
    error "eco: start cell $name moved or changed"
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 961 "[dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $out/drc.rpt -verbose 1
write_db $out/dsk_top.odb
