# Spare cells on a final layout: the fill under each group's window goes, the groups are
# placed into the freed sites with every start cell locked, their inputs are tied, the tie
# nets are routed and the window is filled again.
set out $::env(SPARE_OUT)
set design $::env(SPARE_DESIGN)
read_db $::env(SPARE_START)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# start
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# plan
set groups {}
set cells {}
set ties {}
set handle [open $::env(SPARE_PLAN)]
while {[gets $handle line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    group { lappend groups [lrange $fields 1 end] }
    cell { lappend cells [lrange $fields 1 end] }
    tie { lappend ties [lrange $fields 1 end] }
    default { error "spares: unread plan line '$line'" }
  }
}
close $handle
utl::info FLW 981 "plan: [llength $groups] groups, [llength $cells] cells, [llength $ties] tie cells"

# tie nets stay on the level's own layers
set_routing_layers -signal $::env(SPARE_LAYERS)
global_route -start_incremental

# Fill goes only inside each group's window, so the rest of the fill keeps its place and a
# later metal-only change finds it there.
set half [expr {round($::env(SPARE_WINDOW) * $dbu)}]
set windows {}
foreach group $groups {
  lassign $group name kind x y region
  set cx [expr {round($x * $dbu)}]
  set cy [expr {round($y * $dbu)}]
  lappend windows [list [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]]
}
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      dict unset start [$inst getName]
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
utl::info FLW 982 "$removed fill cells removed under [llength $windows] windows"

# spares at their group's centre, then legal places in the freed sites
set where [dict create]
foreach group $groups {
  lassign $group name kind x y region
  dict set where $name [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $region]
}
set added {}
foreach entry [concat $cells $ties] {
  lassign $entry name master_name group
  if {[$block findInst $name] ne "NULL"} { error "spares: $name exists already" }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "spares: no cell $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  lassign [dict get $where $group] cx cy region
  $inst setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  if {$region ne "-"} {
    set place [$block findRegion $region]
    if {$place eq "NULL"} { error "spares: no region $region" }
    [lindex [$place getGroups] 0] addInst $inst
  }
  lappend added $inst
}

foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} { $inst setPlacementStatus [lindex [dict get $start $name] 2] }
}
check_placement

# each group's spread about its centre
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach group $groups {
  set name [lindex $group 0]
  lassign [dict get $where $name] cx cy
  set far 0
  foreach inst $added {
    if {![string match ${name}_* [$inst getName]]} continue
    lassign [centre $inst] x y
    set far [expr {max($far, abs($x - $cx) + abs($y - $cy))}]
  }
  utl::info FLW 983 [format "%s: cells within %.2f um of its centre" $name [expr {double($far) / $dbu}]]
}

# tie nets, each tie within reach of every input it holds
set reach [expr {round($::env(SPARE_TIE_REACH) * $dbu)}]
foreach entry $ties {
  set loads [lassign $entry name master_name group net_name]
  if {[$block findNet $net_name] ne "NULL"} { error "spares: net $net_name exists already" }
  set net [odb::dbNet_create $block $net_name]
  set tie [$block findInst $name]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  lassign [centre $tie] tx ty
  foreach load $loads {
    lassign [split $load /] inst_name pin
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "spares: no pin $load" }
    $iterm connect $net
    lassign [centre $inst] x y
    if {abs($x - $tx) + abs($y - $ty) > $reach} {
      error [format "spares: %s is %.2f um from its tie %s" $load [expr {double(abs($x - $tx) + abs($y - $ty)) / $dbu}] $name]
    }
  }
}

# no start cell moved or changed
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} continue
  lassign [dict get $start $name] location master
  if {[$inst getLocation] ne $location || [[$inst getMaster] getName] ne $master} {
    error "spares: start cell $name moved or changed"
  }
}

global_route -end_incremental
detailed_route -output_drc $out/drc.rpt -verbose 1

filler_placement -prefix FILLER_SPARE_ $::env(SPARE_FILL)
global_connect
check_placement
write_db $out/$design.odb
