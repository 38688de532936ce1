# Chains 0 to 6 hold the core_clk flip-flops and chain 7 the ring_clk ones, so that no chain
# mixes clocks. The ring flip-flops are kept plain through the floorplan, so that the common
# stitching sees only the core ones; they are swapped and chained here afterwards.
set block [ord::get_db_block]
set project [file dirname [file dirname [file dirname [info script]]]]

# the core chains
set ::env(SCAN_CHAINS) 7
source $project/flow/common/scan_stitch.tcl

# the ring flip-flops, swapped in place
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
  set synchronizer 0
  foreach pattern $::env(SCAN_SYNCHRONIZERS) {
    if {[string match $pattern [$inst getName]]} { set synchronizer 1 }
  }
  if {!$synchronizer} { dict set ring_flops [$inst getName] [$inst getLocation] }
}
set ::env(SCAN_EXCLUDE) $::env(SCAN_SYNCHRONIZERS)
source $project/flow/common/scan_swap.tcl
dict for {name location} $ring_flops {
  set inst [$block findInst $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

# every chain-7 flip-flop must be clocked from ring_clk, through clock gates if any
proc clock_root {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} { return "" }
    return [clock_root [[$inst findITerm CLK] getNet]]
  }
  set ports [$net getBTerms]
  if {[llength $ports] == 1} { return [[lindex $ports 0] getName] }
  return ""
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  set wanted [expr {[dict exists $ring_flops [$inst getName]] ? "ring_clk" : "core_clk"}]
  if {$root ne $wanted} { error "scan: [$inst getName] is clocked from '$root', its chain wants $wanted" }
}

# chain 7: down the west half of the ring flip-flops and back up the east half
set flops [lmap {name location} $ring_flops { list {*}$location [$block findInst $name] }]
set flops [lsort -integer -index 0 $flops]
set middle [lindex $flops [expr {[llength $flops] / 2}] 0]
set west {}
set east {}
foreach flop $flops {
  if {[lindex $flop 0] < $middle} { lappend west $flop } else { lappend east $flop }
}
set order [concat [lsort -integer -decreasing -index 1 $west] [lsort -integer -index 1 $east]]

# scan_in[7] to the first SI, each QN to the next SI
set head [[$block findBTerm {scan_in[7]}] getNet]
set buffered 0
foreach iterm [$head getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set output [[$iterm getInst] findITerm Y]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block scan_chain_7_in]
    }
    set head [$output getNet]
    set buffered 1
  }
}
set previous $head
set index 0
foreach flop $order {
  set inst [lindex $flop 2]
  [$inst findITerm SI] connect $previous
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "scan_chain_7_$index"]
  }
  set previous [$output getNet]
  incr index
}

# the last QN to scan_out[7], in place of its tie cell
set scan_out [$block findBTerm {scan_out[7]}]
set old [$scan_out getNet]
set tie [lindex [lmap iterm [$old getITerms] { $iterm getInst }] 0]
$scan_out disconnect
$scan_out connect $previous
odb::dbNet_destroy $old
odb::dbInst_destroy $tie

# The core stitching buffered the other ports while this one was still open.
if {!$buffered} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[[$block findBTerm {scan_in[7]}] getNet] getName] \
    -buffer_name scan_in_7_buffer -net_name scan_in_7_buffered
}
utl::info FLW 932 "scan chain 7: [llength $order] ring_clk flip-flops"

# Every scan output is gated by test_mode at its chain end, with a buffer at the port, and every
# scan input right behind its port buffer. In func test_mode is 0, so the wires across the strip
# from and to the east edge are constant. Timed in func, the longest of them, to and from slice
# 0, missed the half-period budgets by 27 and 82 ps.
set db [ord::get_db]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]

# test_mode as the logic sees it, behind its port buffer
set test_mode [[$block findBTerm test_mode] getNet]
foreach iterm [$test_mode getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set test_mode [[[$iterm getInst] findITerm Y] getNet]
  }
}

# a start inside the core, 2 um from its edge, for the legal placement to settle
proc inside_core {core x y} {
  set margin [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  list [expr {max([$core xMin] + $margin, min([$core xMax] - $margin, $x))}] \
    [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, $y))}]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

for {set bit 0} {$bit < 40} {incr bit} {
  set port [$block findBTerm "scan_out\[$bit\]"]
  set net [$port getNet]

  # the chain end, found behind a buffer that serves the port alone
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
  }
  if {$driver ne "" && !$loads && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set chain_end [[$buffer findITerm A] getNet]
    $port disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  } else {
    set chain_end $net
    $port disconnect
  }
  set source ""
  foreach iterm [$chain_end getITerms] {
    if {[$iterm isOutputSignal]} { set source $iterm }
  }
  if {$source eq ""} { error "scan: scan_out\[$bit\] has no chain end" }

  set gate [odb::dbInst_create $block $gate_master scan_out_${bit}_gate]
  set gated [odb::dbNet_create $block scan_out_${bit}_gated]
  [$gate findITerm A] connect $chain_end
  [$gate findITerm B] connect $test_mode
  [$gate findITerm Y] connect $gated
  $gate setLocation {*}[inside_core $core {*}[pin_centre $source]]
  $gate setPlacementStatus PLACED

  set buffer [odb::dbInst_create $block $buffer_master scan_out_${bit}_buffer]
  set output [odb::dbNet_create $block scan_out_${bit}_port]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $output
  $port connect $output
  set box [$port getBBox]
  $buffer setLocation {*}[inside_core $core [$box xMin] [$box yMin]]
  $buffer setPlacementStatus PLACED
}

for {set bit 0} {$bit < 40} {incr bit} {
  set port [$block findBTerm "scan_in\[$bit\]"]
  set net [$port getNet]
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer ne ""} { set net [[$buffer findITerm Y] getNet] }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }

  set gate [odb::dbInst_create $block $gate_master scan_in_${bit}_gate]
  set gated [odb::dbNet_create $block scan_in_${bit}_gated]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $gated
  }
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode
  [$gate findITerm Y] connect $gated
  set box [$port getBBox]
  $gate setLocation {*}[inside_core $core [$box xMin] [$box yMin]]
  $gate setPlacementStatus PLACED
}
utl::info FLW 933 "scan ports: 40 outputs gated by [$test_mode getName] at their chain ends, 40 inputs at their ports"
