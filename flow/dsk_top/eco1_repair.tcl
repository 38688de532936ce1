# Repair of ECO 1's routed top at its extracted parasitics: slew, load, setup and hold of
# the new cells' paths, with every cell of release 1.3 held as it is. Repair may add buffers
# and delay cells and size new cells only. Then fill, as the top's own ECO does.
set kit $::env(KIT_DIR)
set slice $::env(SLICE_COPY)
set out $::env(ECO_OUT)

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
read_db $::env(ECO_ROUTED)
source $kit/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ECO_PATCH)

proc parasitics {kit} {
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules -for_timing
}
parasitics $kit
set ::clock_tree_built 1
read_sdc constraints/dsk_top.sdc
set_propagated_clock [all_clocks]
parasitics $kit

source flow/common/slice_budgets.tcl
assign_slice_budgets constraints/dsk_slice.sdc $slice
source flow/common/slice_loads.tcl
limit_slice_loads constraints/dsk_slice.sdc 0.9

# release 1.3's cells stay as they are
set block [ord::get_db_block]
set new_cells [dict create]
foreach entry [concat $eco_cells $eco_registers] {
  dict set new_cells [lindex $entry 0] 1
}
set places [dict create]
set held 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set places $name [list [$inst getLocation] [[$inst getMaster] getName]]
  if {![dict exists $new_cells $name]} {
    $inst setDoNotTouch 1
    incr held
  }
}
# nets between start cells alone stay as they are, so that the repair's margin is spent on
# the new paths and the router keeps the start's wires
set held_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set old 1
  foreach iterm [$net getITerms] {
    if {[dict exists $new_cells [[$iterm getInst] getName]]} { set old 0 }
  }
  if {$old} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
utl::info FLW 974 "$held cells and $held_nets nets of the start held, [dict size $new_cells] new cells"
report_worst_slack -max
report_worst_slack -min
report_tns -min

remove_fillers
repair_design
global_route -start_incremental
# A start net that now also drives new gates, from a driver with less than 130 ps of setup
# slack, hands the new loads to a buffer of their own, so that the start's paths through it
# keep their load; the new paths are repaired below with the buffer in them. The buffer
# goes beside the driver, so that the start's net gains no wire.
proc sta_pin {iterm} {
  set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]
  return [get_pins $name/[[$iterm getMTerm] getName]]
}
set isolated 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  set driver ""
  set new_loads {}
  set old_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[dict exists $new_cells [[$iterm getInst] getName]]} {
      lappend new_loads $iterm
    } else {
      incr old_loads
    }
  }
  if {$driver eq "" || [dict exists $new_cells [[$driver getInst] getName]] || !$old_loads || ![llength $new_loads]} continue
  set slack [get_property [sta_pin $driver] slack_max]
  if {$slack eq "INF" || $slack > 130} continue
  set box [$driver getBBox]
  set micron [[ord::get_db_tech] getLefUnits]
  set place [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]]
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [lmap iterm $new_loads { sta_pin $iterm }] \
    -location $place -buffer_name eco1_isolate -net_name eco1_isolate]
  set buffer_inst [$block findInst [get_full_name $buffer]]
  dict set new_cells [$buffer_inst getName] 1
  foreach iterm [$buffer_inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { [$iterm getNet] setDoNotTouch 0 }
  }
  incr isolated
}
utl::info FLW 976 "$isolated start nets hand their new loads to a buffer"

# The new paths are repaired to the slack that release 1.3 kept at its worst path, so that
# the ECO does not set the top's worst slack. A setup margin would stop at the start's own
# ends below it (the egress ports), which the repair may not touch, so the new ends alone
# take 100 ps more uncertainty while it runs. The place and route tool's own settings
# (ECO_OPT_CONFIG, ECO_SETUP_OPTIONS) let it size new cells for time over area and keep every
# start cell where it is.
write_sdc $out/dsk_top.sdc
set new_ends {}
foreach entry [concat $eco_registers $eco_rewired] {
  lappend new_ends [get_pins [string map {[ \\[ ] \\]} [lindex $entry 0]]/CLK]
}
set_clock_uncertainty -setup 128 $new_ends
set_opt_config {*}$::env(ECO_OPT_CONFIG)
repair_timing -setup {*}$::env(ECO_SETUP_OPTIONS)
unset_clock_uncertainty -setup $new_ends
report_worst_slack -max

source flow/common/port_nets.tcl
keep_ports 1
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
# Hold cells for the new paths, and for the start's scan links whose clocks the new sinks
# on their leaves moved: the nets into SI pins are freed for it. Release 1.3 kept every end
# of the functional mode 10 ps over hold at FF, which is the margin here.
set freed 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    incr freed
  }
}
utl::info FLW 977 "$freed scan links free for hold cells"
repair_timing -hold -hold_margin 10
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
keep_ports 0

# legal places for the new and added cells, the held ones locked since the start
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement

# nets of added, moved or resized cells are routed again; a held cell that moved is an error
set touched {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set place [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $places $name] && [dict get $places $name] eq $place} continue
  if {[dict exists $places $name] && ![dict exists $new_cells $name]} {
    lappend changed "$name [dict get $places $name] -> $place"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net in $touched} continue
    lappend touched $net
  }
}
if {[llength $changed]} {
  foreach line $changed { puts "held cell changed: $line" }
  error "eco: [llength $changed] cells of the start changed"
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 961 "[llength $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $out/drc.rpt -verbose 1

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement
write_db $out/dsk_top.odb
