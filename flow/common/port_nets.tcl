# Hold repair put delay cells on the nets between ports and their buffers, and sized port
# buffers down to delay cells (216 of the slice's inputs, 227 of the top's), so both are kept
# from it and its cells go behind the port buffers. Clock ports are left to the tree.
proc keep_ports {keep} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in {core_clk ring_clk}} continue
    $net setDoNotTouch $keep
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch $keep
        incr count
      }
    }
  }
  utl::info FLW 961 "[expr {$keep ? "keeping" : "releasing"}] $count port buffers and their port nets"
}
