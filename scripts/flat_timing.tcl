# inputs, one mode a session
set mode $::env(FLAT_MODE)
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/dsk_top_$mode.sdc"}]
set kit $::env(KIT_DIR)
set top $::env(TOP_FINAL)
set slice $::env(SLICE_FINAL)
set out $::env(FLAT_OUT)
file mkdir $out

# libraries: every flavour, the kit's release of each group, and both memories
set corners {slow SS fast FF typical TT}
define_corners {*}[dict keys $corners]
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
dict for {corner tag} $corners {
  foreach flavour {LVT RVT SLVT} {
    dict for {group release} $releases {
      read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_$release
    }
  }
  read_liberty -corner $corner $kit/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $kit/lib/NLDM/fakeregfile_64x64.lib
}

# netlists: the slice's module stands in for its timing view
read_verilog $slice/dsk_slice.v
read_verilog $top/dsk_top.v
link_design dsk_top
set copies [lsort [lmap cell [get_cells u_slice*] { get_full_name $cell }]]
if {[llength $copies] != 4} { error "flat timing: [llength $copies] slice copies, 4 expected" }

# Parasitics come before the constraints, which place the port budgets at the registers'
# mean clock arrival, and again after them, because a load set later is timed wrongly until
# they are read again.
proc parasitics {corners top slice copies} {
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $top/dsk_top_$corner.spef
    foreach copy $copies {
      read_spef -corner $corner -path $copy $slice/dsk_slice_$corner.spef
    }
  }
}
parasitics $corners $top $slice $copies
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
parasitics $corners $top $slice $copies

# slack of each corner
set lines {}
set failed 0
dict for {corner tag} $corners {
  set setup [sta::worst_slack -max -corner $corner]
  set hold [sta::worst_slack -min -corner $corner]
  set total 0.0
  foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  if {$setup < 0 || $hold < 0} { set failed 1 }
  lappend lines [format "flat %s %s (%s): setup WNS %.1f ps, TNS %.1f ps, hold %.1f ps" $mode $corner $tag $setup $total $hold]
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap input_pins} \
    > $out/${mode}_${corner}_setup.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -fields {slew cap input_pins} \
    > $out/${mode}_${corner}_hold.rpt
}

# any negative setup or hold slack at any corner fails the run
set handle [open $out/$mode.txt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
if {$failed} {
  puts "flat timing $mode: FAIL, a slack is negative"
  exit 1
}
puts "flat timing $mode: PASS"
