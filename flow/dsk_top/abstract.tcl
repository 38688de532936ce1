# Views of the top for the chip: the abstract, the pin order and the timing model of one corner,
# from the final top with its extracted parasitics and the routed slice's view of that corner.
# Each corner is written in a session of its own, because with several corners loaded every
# model takes the slow corner's clock-to-output; the models come from the functional mode
# without the outside driver, since the chip's own cells drive the top's pins.
set kit $::env(KIT_DIR)
set slice $::env(SLICE_COPY)
set views $::env(TOP_BUILD)/views
set corner $::env(VIEW_CORNER)
set name [dict get {SS slow FF fast TT typical} $corner]
set slice_view [dict get {SS dsk_slice.lib FF dsk_slice_fast.lib TT dsk_slice_typical.lib} $corner]

set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach flavour {LVT RVT SLVT} {
  dict for {group release} $releases {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release
  }
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
read_liberty $slice/$slice_view
read_db $::env(TOP_BUILD)/final/dsk_top.odb

# The port budgets count from the registers' mean clock arrival, so the parasitics come before
# the constraints, and again after them for the loads they set.
set top_mode func
source constraints/dsk_grades.tcl
set core_period [dsk_core_period]
set ring_period 5000
set top_external_driver 0
read_spef $::env(TOP_BUILD)/final/dsk_top_$name.spef
set ::clock_tree_built 1
read_sdc constraints/dsk_top.sdc
set_propagated_clock [all_clocks]
read_spef $::env(TOP_BUILD)/final/dsk_top_$name.spef

write_timing_model -library_name dsk_top_$name $views/dsk_top_$name.lib
puts "view $corner: $views/dsk_top_$name.lib"

# abstract and pin order, once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/dsk_top.lef

  source flow/common/pin_order.tcl
  set pins [write_pin_order $views/dsk_top_pins.tsv views-top]
  puts "pin order: $pins pin shapes"
}
