# RAMs onto the register tree
# Each RAM's clock pin gets a buffer of its own beside it, a copy of the nearest leaf buffer of
# the ungated core_clk tree on the same input net, so that the RAM is clocked with the
# registers of that leaf. On the leaf net itself a RAM 129 um away saw 278 ps of slew.
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# leaf buffers: tree buffers whose outputs reach flip-flop clock pins
set leaves {}
set queue [list $clock_net]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $master]} {
      incr registers
    } elseif {[regexp {^BUF} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
  if {!$registers || $net eq $clock_net} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      lappend leaves [list $driver {*}[centre [$driver getBBox]]]
    }
  }
}
if {![llength $leaves]} {
  utl::error FLW 952 "no leaf of the register tree under [$clock_net getName]"
}

set index 0
foreach iterm $::detached_clock_pins {
  lassign [centre [$iterm getBBox]] x y
  set nearest ""
  foreach leaf $leaves {
    lassign $leaf driver leaf_x leaf_y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $driver
      set best $distance
    }
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_ram_${index}_core_clk]
  set net [odb::dbNet_create $block clknet_ram_${index}_core_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 953 [format "%s clocked by a copy of %s, %.1f um away" [[$iterm getInst] getName] \
    [$nearest getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
  incr index
}

# Slices later by one buffer
# The tree balances each slice pin against the latest flip-flop inside that the slice's view
# gives (207 ps at SS), while most of them are clocked near the earliest (131 ps). The top's
# registers then came 39 ps after the slices' at SS and 22 ps at FF, which cost 3,501 hold
# cells on the egress bits and 17 ps of hold at the lookup inputs in flat timing. A buffer
# ahead of each slice's clock pin moves the slices to the middle of their range; two moved
# them 85 ps, past it, and put 4,779 hold cells on the link inputs instead.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dsk_slice"} continue
  set pin [$inst findITerm core_clk]
  set net [$pin getNet]
  lassign [centre [$pin getBBox]] x y
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_[$inst getName]_core_clk]
  set output [odb::dbNet_create $block clknet_[$inst getName]_core_clk]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $pin disconnect
  $pin connect $output
  $buffer setLocation $x [expr {$y + 3 * [$block getDbUnitsPerMicron]}]
  $buffer setPlacementStatus PLACED
}
estimate_parasitics -placement

# constraints behind the tree
# The port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(TOP_SDC)

# timing repair and legal placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
