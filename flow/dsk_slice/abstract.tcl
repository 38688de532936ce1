# Views of the slice for the top: the abstract, the pin order and the timing model of one
# corner, from the routed slice with its extracted parasitics, or from the placed one before
# it is routed. Each corner is written in a session of its own, because with several
# corners loaded every model takes the slow corner's clock-to-output. The models come from
# the functional mode without the outside driver, since the top's own cells drive the
# slice's pins.
set kit $::env(KIT_DIR)
set views $::env(SLICE_BUILD)/views
set stage $::env(VIEW_SOURCE)
set corner $::env(VIEW_CORNER)
set name [dict get {SS slow FF fast TT typical} $corner]

read_db $::env(SLICE_BUILD)/$stage/dsk_slice.odb

# the kit's releases of each library group, as the platform names them, for the flavours
# that the layout holds
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach {flavour suffix} {LVT L SLVT SL RVT R} {
  if {[[ord::get_db] findMaster INVx1_ASAP7_75t_$suffix] eq "NULL"} continue
  dict for {group release} $releases {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release
  }
}
read_liberty $kit/lib/NLDM/fakeregfile_64x64.lib

# Behind the tree the port budgets count from the registers' mean clock arrival, so the
# parasitics come before the constraints, and again after them for the loads they set.
set slice_mode func
source constraints/dsk_grades.tcl
set slice_period [dsk_core_period]
set slice_external_driver 0
if {$stage eq "final"} {
  read_spef $::env(SLICE_BUILD)/final/dsk_slice_$name.spef
  set ::clock_tree_built 1
  read_sdc constraints/dsk_slice.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(SLICE_BUILD)/final/dsk_slice_$name.spef
} else {
  read_sdc constraints/dsk_slice.sdc
  source $kit/setRC.tcl
  estimate_parasitics -placement
}

write_timing_model -library_name dsk_slice_$name $views/dsk_slice_$name.lib

# The port budgets count from the registers' mean clock arrival, which the model leaves out.
# The top's repairs and its budget report add it to each copy's clock pin.
if {$stage eq "final"} {
  set reference [open $views/dsk_slice_${name}_reference.txt w]
  puts $reference [format "core_clk %.3f" [mean_clock_arrival core_clk]]
  close $reference
}

# abstract and pin order, once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/dsk_slice.lef

  source flow/common/pin_order.tcl
  set pins [write_pin_order $views/dsk_slice_pins.tsv views-slice]
}
