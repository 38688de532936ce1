# inputs, one mode a session
set mode $::env(FLAT_MODE)
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/dsk_top_$mode.sdc"}]
set kit $::env(KIT_DIR)
set top $::env(TOP_FINAL)
set slice $::env(SLICE_FINAL)
set out $::env(FLAT_OUT)
file mkdir $out

# both levels at every corner
set corners {slow SS fast FF typical TT}
source [file join [file dirname [info script]] flat_design.tcl]
if {[catch {read_flat_design $kit $top $slice $corners $sdc} copies]} {
  error "flat timing: $copies"
}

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
