# Hold repair on the routed slice at its extracted parasitics. Behind the tree a few input
# registers by the north pins are clocked up to 16 ps after the mean arrival that the input
# budgets count from, and miss hold by a few ps at the extracted parasitics, while the
# estimates of the earlier stages still showed them met.
set kit $::env(KIT_DIR)
set route $::env(SLICE_BUILD)/route
set eco $::env(SLICE_BUILD)/eco

read_db $route/dsk_slice.odb

# the kit's releases of each library group, as the platform names them, for the flavours
# that the layout holds, and the register files' typical view at both corners
define_corners slow fast
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach {corner tag} {slow SS fast FF} {
  foreach {flavour suffix} {LVT L SLVT SL RVT R} {
    if {[[ord::get_db] findMaster INVx1_ASAP7_75t_$suffix] eq "NULL"} continue
    dict for {group release} $releases {
      read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_$release
    }
  }
  read_liberty -corner $corner $kit/lib/NLDM/fakeregfile_64x64.lib
}

set_dont_use $::env(DONT_USE_CELLS)

# the layout flow's constraints behind the tree, which time the shift paths too
proc parasitics {route} {
  foreach corner {slow fast} {
    read_spef -corner $corner $route/dsk_slice_$corner.spef
  }
}
parasitics $route
set ::clock_tree_built 1
read_sdc constraints/dsk_slice.sdc
set_propagated_clock [all_clocks]
parasitics $route
report_worst_slack -min
report_tns -min

# Slew, load and hold repair with new cells placed legally among the old ones. The 10 ps
# margin covers what sign-off's own extraction read below this one on the same layout (2 ps)
# and what flat timing of the top reads below the slice alone (4 to 6 ps). The place and
# route tool's own options (SLICE_HOLD_OPTIONS) keep the repair to the ends under it.
set places [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental
repair_design

# the delay cells for hold as behind the tree, with the port buffers kept
source flow/common/port_nets.tcl
keep_ports 1
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10 {*}$::env(SLICE_HOLD_OPTIONS)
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
utl::info FLW 951 "[llength $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $eco/drc.rpt -verbose 1

# fill cells of both flavours, since each flavour's row segments take their own
set fillers {}
foreach flavour {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement
write_db $eco/dsk_slice.odb
write_sdc $eco/dsk_slice.sdc
