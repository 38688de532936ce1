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

# Delay ahead of each slice's clock pin
# The link inputs are budgeted from the top registers' mean clock arrival and end inside the
# slices, and the slices' egress and read data end at the top's registers, so each slice's
# clock pin must sit in a window ahead of that mean. Too late and every link bit misses hold,
# too early and the egress bits do. The tree's latency to the top's registers moves with small
# changes of placement (29 ps less at FF after the M7 straps were paired, which put hold cells
# on 1,539 link bits behind a fixed buffer), so the delay is chosen here from 0 to 3 buffers
# for the best hold slack at the slice's pins over both corners.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

# hooks are sourced inside a procedure, so what the procedures below share is global
set ::slice_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set ::slice_tree_net {}
set ::slice_chain {}

proc slice_hold_slack {name} {
  set cell [get_cells $name]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set worst 1e9
  foreach corner {slow fast} {
    foreach path [concat [find_timing_paths -path_delay min -corner $corner -to $inputs] \
      [find_timing_paths -path_delay min -corner $corner -through $outputs]] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

proc slice_delay {inst count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name [$inst getName]
  set pin [$inst findITerm core_clk]
  lassign [centre [$pin getBBox]] x y
  $pin disconnect
  foreach item [dict get $::slice_chain $name] {
    lassign $item buffer net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  set chain {}
  set input [dict get $::slice_tree_net $name]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $::slice_buffer clkbuf_${name}_core_clk_$index]
    set output [odb::dbNet_create $block clknet_${name}_core_clk_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x [expr {$y + (3 + 2 * $index) * $dbu}]
    $buffer setPlacementStatus PLACED
    lappend chain [list $buffer $output]
    set input $output
  }
  $pin connect $input
  dict set ::slice_chain $name $chain
  estimate_parasitics -placement
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dsk_slice"} continue
  set name [$inst getName]
  dict set ::slice_tree_net $name [[$inst findITerm core_clk] getNet]
  dict set ::slice_chain $name {}
  set best_count 0
  set best_slack ""
  set tried {}
  foreach count {0 1 2 3} {
    slice_delay $inst $count
    set slack [slice_hold_slack $name]
    lappend tried "$count: [format %.1f $slack]"
    if {$best_slack eq "" || $slack > $best_slack} {
      set best_count $count
      set best_slack $slack
    }
  }
  slice_delay $inst $best_count
  utl::info FLW 954 "$name: $best_count buffers ahead of core_clk, worst hold slack at its pins by count of buffers [join $tried {, }] ps"
}
estimate_parasitics -placement

# constraints behind the tree
# The port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(TOP_SDC)

# timing repair and legal placement
source [file join [file dirname [info script]] .. common slice_budgets.tcl]
source [file join [file dirname [info script]] .. common port_nets.tcl]
# the tree's hold repair keeps a margin of 10 ps, which the minimum budgets give back
assign_slice_budgets $::env(SLICE_BUDGET_SDC) $::env(SLICE_VIEW_DIR) 15 -10
repair_timing_helper -setup
keep_ports 1
repair_timing_helper -hold
keep_ports 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement
