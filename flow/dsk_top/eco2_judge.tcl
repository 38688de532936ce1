# ECO 2's connections judged before routing: every touched net's length and every path through a
# cell that the edits touch, with parasitics estimated from placement, at SS for setup and FF for
# hold, in one mode (times in the libraries' ps)
set kit $::env(KIT_DIR)
set slice $::env(SLICE_COPY)
set folder $::env(JUDGE_FOLDER)
set mode $::env(JUDGE_MODE)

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
read_db $folder/dsk_top.odb
source $kit/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/dsk_top_$mode.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the cells that the edits name, in the order they are first named
set cells {}
set edits [open $::env(ECO2_EDITS)]
while {[gets $edits line] >= 0} {
  if {[regexp {^eco2_connect \{(.+)\} \S+ \S+$} $line -> cell] && $cell ni $cells} {
    lappend cells $cell
  }
}
close $edits

proc worst {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { return "-" }
  format %.1f $worst
}

set block [ord::get_db_block]
set report [open $folder/judge_$mode.txt w]
puts $report "cell\tmaster\tsetup_ss_ps\thold_ff_ps"
set setup_least ""
set hold_least ""
foreach name $cells {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  set setup [list]
  set hold [list]
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} continue
    lappend setup {*}[find_timing_paths -through $pin -path_delay max -corner slow -group_path_count 1]
    lappend hold {*}[find_timing_paths -through $pin -path_delay min -corner fast -group_path_count 1]
  }
  set s [worst $setup]
  set h [worst $hold]
  puts $report "$name\t$master\t$s\t$h"
  if {$s ne "-" && ($setup_least eq "" || $s < $setup_least)} { set setup_least $s }
  if {$h ne "-" && ($hold_least eq "" || $h < $hold_least)} { set hold_least $h }
}

# each touched net: its driver's distance to the farthest pin, and its worst slew at SS
puts $report "\nnet\tpins\tspan_um\tslew_ss_ps"
set touched [open $::env(ECO2_TOUCHED)]
set longest 0
while {[gets $touched name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set driver ""
  set points {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    if {[$iterm isOutputSignal]} { set driver $point } else { lappend points $point }
  }
  if {$driver eq "" || ![llength $points]} continue
  set span 0
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - [lindex $driver 0]) + abs([lindex $point 1] - [lindex $driver 1])}]
    if {$distance > $span} { set span $distance }
  }
  set slew 0
  foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
    set value [get_property $pin slew_max]
    if {$value ne "" && $value > $slew} { set slew $value }
  }
  puts $report [format "%s\t%d\t%.1f\t%.1f" $name [llength [$net getITerms]] $span $slew]
  if {$span > $longest} { set longest $span }
}
close $touched
report_check_types -max_slew -max_capacitance -violators > $folder/judge_${mode}_electrical.rpt
close $report
utl::info FLW 985 [format "judge %s: cells touched %d, least setup at SS %s ps, least hold at FF %s ps, longest net %.1f um" \
  $mode [llength $cells] $setup_least $hold_least $longest]
