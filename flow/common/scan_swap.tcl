# Every functional flip-flop becomes its scan twin, with SE on scan_en and SI left open
# until the chains are stitched. SDFH stores the complement of its selected input, as
# DFFHQN does, so QN keeps its meaning. Synchronizer stages stay plain and off the chains.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# the top swaps its ring flip-flops after the ports are buffered
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set scan_enable [[[$iterm getInst] findITerm Y] getNet]
  }
}
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} continue
  set synchronizer 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern [$inst getName]]} { set synchronizer 1 }
  }
  if {$synchronizer} {
    incr kept
    continue
  }

  # the twin has two pins more, so the cell is made anew under its own name
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 922 "$swapped flip-flops swapped to scan flip-flops, $kept synchronizer stages kept"
