# RAM clock pins off core_clk until the tree is built
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set ::detached_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] ne "fakeram_256x64"} continue
  lappend ::detached_clock_pins $iterm
}
foreach iterm $::detached_clock_pins {
  $iterm disconnect
}
utl::info FLW 951 "[llength $::detached_clock_pins] RAM clock pins taken off [$clock_net getName]"
