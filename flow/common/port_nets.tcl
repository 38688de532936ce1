# Each port's own buffer must stay the only cell on the net between it and the port, and keep
# its size through hold repair, which otherwise sized the port buffers of 216 of the slice's
# inputs and 227 of the top's down to delay cells. Clock ports are left to the tree.
proc port_nets {} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in {core_clk ring_clk}} continue
    lappend nets $net
  }
  return $nets
}

proc keep_port_nets {} {
  set nets [port_nets]
  foreach net $nets {
    $net setDoNotTouch 1
  }
  utl::info FLW 960 "[llength $nets] port nets kept from repairs"
}

proc keep_port_buffers {keep} {
  set count 0
  foreach net [port_nets] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      $inst setDoNotTouch $keep
      incr count
    }
  }
  utl::info FLW 961 "[expr {$keep ? "" : "no longer "}]keeping $count port buffers"
}
