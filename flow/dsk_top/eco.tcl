# Hold repair on the routed top at its extracted parasitics. The global route's estimate put
# the slices' clock pins up to 31 ps late at FF, so hold is not repaired there (pre_grt.tcl);
# the ends that still miss it here, with the routed wires, are mended once, with the margin of
# the tree's repair.
set kit $::env(KIT_DIR)
set slice $::env(SLICE_COPY)
set route $::env(TOP_BUILD)/route
set eco $::env(TOP_BUILD)/eco

# the kit's releases of each library group, the RAMs' typical view and each corner's view of
# the slice
define_corners slow fast
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach {corner tag view} {slow SS dsk_slice.lib fast FF dsk_slice_fast.lib} {
  foreach flavour {LVT RVT SLVT} {
    dict for {group release} $releases {
      read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_$release
    }
  }
  read_liberty -corner $corner $kit/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $slice/$view
}
read_db $route/dsk_top.odb
source $kit/setRC.tcl

set_dont_use $::env(DONT_USE_CELLS)

# the layout flow's constraints behind the tree, which time the shift paths too
proc parasitics {kit} {
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules -for_timing
}
parasitics $kit
set ::clock_tree_built 1
read_sdc constraints/dsk_top.sdc
set_propagated_clock [all_clocks]
parasitics $kit

# the slices' budgets in place of their models' checks
source flow/common/slice_budgets.tcl
assign_slice_budgets constraints/dsk_slice.sdc $slice

# The router took a few bits of the slices' read bus round the channels, up to 36.3 fF on one
# against the 35 fF that the slice is closed with, so outputs within a tenth of their load get
# a buffer.
source flow/common/slice_loads.tcl
limit_slice_loads constraints/dsk_slice.sdc 0.9
report_worst_slack -max
report_worst_slack -min
report_tns -min

# Slew and load repair at the extracted parasitics, before global routing estimates them
# again, of nets that the router took round the crowded channels between the slices (one
# cell in a channel reached its register in the strip with 241 um of wire, 60 fF and 963 ps
# of slew), setup repair of the paths into and out of the slices,
# whose routed wires over the RAMs came out up to 30 ps longer than at global route, then hold
# repair, with new cells placed legally among the old ones, at the 10 ps margin of the tree's
# repair. The place and route tool's own options (TOP_HOLD_OPTIONS) keep the hold repair to
# the ends under it.
set places [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
repair_design
global_route -start_incremental
repair_timing -setup

# the delay cells for hold as behind the tree, with the port buffers kept
source flow/common/port_nets.tcl
keep_ports 1
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10 {*}$::env(TOP_HOLD_OPTIONS)
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
keep_ports 0
detailed_placement
check_placement

# Nets whose pins were added, moved or resized lose their wires, and the router draws them
# anew.
set touched {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set place [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $places $name] && [dict get $places $name] eq $place} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net in $touched} continue
    lappend touched $net
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 961 "[llength $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $eco/drc.rpt -verbose 1

# fill cells, then their supply pins
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement
write_db $eco/dsk_top.odb
write_sdc $eco/dsk_top.sdc
