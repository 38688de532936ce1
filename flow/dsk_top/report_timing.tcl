# Timing of a saved stage in one mode: setup at SS, hold at all three corners, hold at the
# RAMs' and slices' inputs, latency and skew of each tree at each corner, clock-pin slew at TT
set kit $::env(KIT_DIR)
set slice $::env(SLICE_COPY)
set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
set folder $::env(TOP_BUILD)/$stage

# the kit's releases of each library group, as the platform names them
define_corners slow fast typical
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach {corner tag view} {slow SS dsk_slice.lib fast FF dsk_slice_fast.lib typical TT dsk_slice_typical.lib} {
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

# Parasitics come before the constraints, which place the port budgets at the registers'
# mean clock arrival, and again after them, because a load set later is timed wrongly until
# they are read again.
proc parasitics {stage folder kit} {
  switch $stage {
    cts { estimate_parasitics -placement }
    grt { estimate_parasitics -global_routing }
    route - eco { extract_parasitics -ext_model_file $kit/rcx_patterns.rules -for_timing }
    default {
      foreach corner {slow fast typical} {
        read_spef -corner $corner $folder/dsk_top_$corner.spef
      }
    }
  }
}
parasitics $stage $folder $kit
set ::clock_tree_built 1
read_sdc constraints/dsk_top_$mode.sdc
set_propagated_clock [all_clocks]
parasitics $stage $folder $kit

# paths
report_checks -path_delay max -corner slow -group_path_count 30 -format end > $folder/${mode}_setup_ends.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap input_pins fanout} \
  > $folder/${mode}_setup_paths.rpt
report_checks -path_delay min -group_path_count 30 -format end > $folder/${mode}_hold_ends.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins fanout} > $folder/${mode}_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/${mode}_electrical.rpt
check_setup -verbose > $folder/${mode}_check_setup.rpt
set setup [sta::worst_slack -max -corner slow]
set total [sta::total_negative_slack -max]
set hold {}
foreach corner {slow fast typical} {
  lappend hold $corner [format %.1f [sta::worst_slack -min -corner $corner]]
}

# worst hold at the inputs of the RAMs and of the slices
proc input_hold {master corner} {
  set worst INF
  set cells [get_cells -filter "ref_name == $master"]
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    foreach path [find_timing_paths -path_delay min -to $pin -corner $corner] {
      set slack [get_property $path slack]
      if {$worst eq "INF" || $slack < $worst} { set worst $slack }
    }
  }
  if {$worst eq "INF"} { return $worst }
  format %.1f $worst
}
set memory_hold {}
set slice_hold {}
foreach corner {slow fast typical} {
  lappend memory_hold $corner [input_hold fakeram_256x64 $corner]
  lappend slice_hold $corner [input_hold dsk_slice $corner]
}

# Clock arrival, midway between early and late, at each kind of sink and corner: flip-flops
# (clock gates apart), the RAMs, and the slices' clock pins, to which the range of latency
# inside that the slice's view gives is added.
proc arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}
proc spread {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  format "%.1f/%.1f/%.1f" [lindex $values 0] $mean [lindex $values end]
}
proc inside_latency {file} {
  set handle [open $file]
  set low ""
  set high ""
  set kind ""
  while {[gets $handle line] >= 0} {
    if {[regexp {timing_type : (\w+);} $line -> type]} {
      set kind [expr {$type in {min_clock_tree_path max_clock_tree_path} ? $type : ""}]
    } elseif {$kind ne "" && [regexp {values\("([^"]+)"\)} $line -> values]} {
      foreach value [split $values ,] {
        if {$kind eq "min_clock_tree_path" && ($low eq "" || $value < $low)} { set low $value }
        if {$kind eq "max_clock_tree_path" && ($high eq "" || $value > $high)} { set high $value }
      }
    }
  }
  close $handle
  list $low $high
}
set clock_file [open $folder/${mode}_clock.rpt w]
set clock_line {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach {corner view} {slow dsk_slice.lib fast dsk_slice_fast.lib typical dsk_slice_typical.lib} {
    set registers {}
    set memories {}
    set slices {}
    foreach pin [all_registers -clock $name -clock_pins] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set time [arrival $pin $corner]
      if {$time eq ""} continue
      if {[string match ICG* $master]} continue
      if {$master eq "fakeram_256x64"} {
        lappend memories $time
      } elseif {$master eq "dsk_slice"} {
        lappend slices [format %.1f $time]
      } else {
        lappend registers $time
      }
    }
    set line "$name $corner: flip-flops [llength $registers] at [spread $registers] ps (least/mean/most)"
    if {[llength $memories]} { append line ", RAMs at [spread $memories]" }
    if {[llength $slices]} {
      lassign [inside_latency $slice/$view] low high
      append line ", slice pins at [join $slices { }] with $low to $high inside"
    }
    lappend clock_line $line
    puts $clock_file $line
    with_output_to_variable text { report_clock_skew -setup -clock $name -corner $corner }
    puts $clock_file $text
  }
}

# Slew at TT at the sinks' clock pins (flip-flops, clock gates, RAMs, slices), which sign-off
# holds to its limit, and at the tree's own pins.
proc worst_slew {pins} {
  set worst 0.0
  set where ""
  foreach pin $pins {
    with_output_to_variable text { report_slews -scenes typical $pin }
    foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
      if {$value > $worst} {
        set worst $value
        set where [get_full_name $pin]
      }
    }
  }
  list $worst $where
}
set sinks [all_registers -clock_pins]
lassign [worst_slew $sinks] worst_slew worst_slew_pin
set tree {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin] && $pin ni $sinks} { lappend tree $pin }
}
lassign [worst_slew $tree] tree_slew tree_slew_pin
puts $clock_file "worst clock pin slew at typical: $worst_slew ps at $worst_slew_pin"
puts $clock_file "worst slew inside the trees at typical: $tree_slew ps at $tree_slew_pin"
close $clock_file

# cells and area, fill and taps apart
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set used 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  set used [expr {$used + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} continue
  incr cells
}

puts [join $clock_line "\n"]
puts [format "%s %s: worst setup slack %.1f ps (SS), tns %.1f ps, hold %s, RAM input hold %s, slice input hold %s, worst clock pin slew %.1f ps (TT), in the trees %.1f ps, cells %d, area %.0f um2 with macros" \
  $stage $mode $setup $total $hold $memory_hold $slice_hold $worst_slew $tree_slew $cells $used]
