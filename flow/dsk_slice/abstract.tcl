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
set slice_period 941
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

# abstract and pin order, once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/dsk_slice.lef

  # pin order of the signal pins: each edge's pins along it, west to east and north to
  # south, with their layer and the centre of their shape in um
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set gaps [list north [expr {[$die yMax] / double($dbu) - $y}] south [expr {$y - [$die yMin] / double($dbu)}] \
          west [expr {$x - [$die xMin] / double($dbu)}] east [expr {[$die xMax] / double($dbu) - $x}]]
        set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
        set along [expr {$edge in {north south} ? $x : -$y}]
        lappend rows [list $edge $along [$bterm getName] [[$box getTechLayer] getName] $x $y]
      }
    }
  }
  set order [open $views/dsk_slice_pins.tsv w]
  puts $order "edge\tindex\tpin\tlayer\tx_um\ty_um"
  foreach edge {north south west east} {
    set index 0
    foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
      lassign $row edge along pin layer x y
      puts $order [format "%s\t%d\t%s\t%s\t%.3f\t%.3f" $edge $index $pin $layer $x $y]
      incr index
    }
  }
  close $order
}
