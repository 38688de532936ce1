# The scan flip-flops are cut by x into as many strips as there are chains, each holding an
# equal share. A chain runs south through the west half of its strip and back north through
# the east half, so both of its ends lie near the scan pins on the north edge. SDFH has only
# QN, so every flip-flop passes on the complement of its scan input.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# a net that reaches nothing goes, with the cells that only drove it
proc drop_unloaded {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { drop_unloaded $input }
  }
}

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst]
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$count * $chain / $chains}]
  set last [expr {$count * ($chain + 1) / $chains - 1}]
  set strip [lrange $flops $first $last]
  set middle [lindex $strip [expr {[llength $strip] / 2}] 0]
  set west {}
  set east {}
  foreach flop $strip {
    if {[lindex $flop 0] < $middle} { lappend west $flop } else { lappend east $flop }
  }
  set order [concat [lsort -integer -decreasing -index 1 $west] [lsort -integer -index 1 $east]]

  # scan_in to the first SI, each QN to the next SI, the last QN to scan_out
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set index 0
  foreach flop $order {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set previous [net_of $block [$inst findITerm QN] "scan_chain_${chain}_$index"]
    incr index
  }

  # the port's tie cell goes with its old net
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old ne "NULL"} { drop_unloaded $old }
  utl::info FLW 931 "scan chain $chain: [llength $order] flip-flops"
}

# the scan ports are buffered with the others now that they drive and are driven
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
