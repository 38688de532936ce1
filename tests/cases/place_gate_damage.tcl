# a copy of the placed slice with one register file moved onto another and one supply pin cut
read_db $::env(GATE_SOURCE)
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set first [lindex $macros 0]
set second [lindex $macros 1]
$first setPlacementStatus PLACED
$first setLocation {*}[$second getLocation]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
      $iterm disconnect
      break
    }
  }
  break
}
write_db $::env(GATE_DAMAGED)
