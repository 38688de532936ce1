# The register files' clock pins come off the clock net until the tree is built.
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set ::detached_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} continue
  lappend ::detached_clock_pins $iterm
}
foreach iterm $::detached_clock_pins {
  $iterm disconnect
}
utl::info FLW 941 "[llength $::detached_clock_pins] register file clock pins taken off [$clock_net getName]"
