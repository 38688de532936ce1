# Timing and clock figures of a saved stage in the functional mode: setup at SS, hold at SS
# and FF, the clock tree at all three corners and its clock-pin slew at TT.
set kit $::env(KIT_DIR)
set ::env(PLATFORM_DIR) $kit
set stage $::env(REPORT_STAGE)
set folder $::env(SLICE_BUILD)/$stage

read_db $folder/dsk_slice.odb

# the kit's releases of each library group, as the platform names them, for the flavours
# that the layout holds
define_corners slow fast typical
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach {corner tag} {slow SS fast FF typical TT} {
  foreach {flavour suffix} {LVT L SLVT SL RVT R} {
    if {[[ord::get_db] findMaster INVx1_ASAP7_75t_$suffix] eq "NULL"} continue
    dict for {group release} $releases {
      read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_$release
    }
  }
  read_liberty -corner $corner $kit/lib/NLDM/fakeregfile_64x64.lib
}
source flow/dsk_slice/parasitics.tcl

# Parasitics come before the constraints, which place the port budgets at the registers'
# mean clock arrival, and again after them, because a load set later is timed wrongly until
# they are read again.
proc parasitics {stage folder} {
  switch $stage {
    cts { estimate_parasitics -placement }
    grt { estimate_parasitics -global_routing }
    default {
      foreach corner {slow fast typical} {
        read_spef -corner $corner $folder/dsk_slice_$corner.spef
      }
    }
  }
}
parasitics $stage $folder
set ::clock_tree_built 1
read_sdc constraints/dsk_slice_func.sdc
set_propagated_clock [all_clocks]
parasitics $stage $folder

# paths
report_checks -path_delay max -group_path_count 20 -format end > $folder/setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} > $folder/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -format end > $folder/hold_ends.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins fanout} > $folder/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.rpt
set setup [sta::worst_slack -max -corner slow]
set total [sta::total_negative_slack -max]
set hold_slow [sta::worst_slack -min -corner slow]
set hold_fast [sta::worst_slack -min -corner fast]

# hold at the register files' inputs
set memory_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"] -filter "direction == input"]
set memory_hold {}
foreach corner {slow fast typical} {
  with_output_to_variable text { report_checks -path_delay min -to $memory_inputs -scenes $corner }
  regexp {(-?[0-9.]+)\s+slack} $text -> worst
  lappend memory_hold $corner $worst
}

# clock tree: latency of the flip-flops and register files at each corner, midway between
# early and late, and the clock-pin slew of every pin of the tree at TT
with_output_to_variable skew { report_clock_skew -setup }
with_output_to_variable latency { report_clock_latency }
set clock_file [open $folder/clock.rpt w]
puts $clock_file $skew
puts $clock_file $latency
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $macros} {
    lappend macros [[$inst getMaster] getName]
  }
}
set cells [get_cells -hierarchical -filter "is_sequential == true"]
foreach macro $macros {
  set cells [concat $cells [get_cells -hierarchical -filter "ref_name == $macro"]]
}
set registers [get_pins -of_objects $cells -filter "is_clock == true"]
set tree {}
foreach corner {slow fast typical} {
  foreach kind {flip-flops register_files} {
    set times($kind) {}
  }
  foreach pin $registers {
    with_output_to_variable text { report_arrival -scene $corner $pin }
    if {![regexp {\(core_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} continue
    set kind [expr {[get_property [$pin instance] ref_name] in $macros ? "register_files" : "flip-flops"}]
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    lappend times($kind) [expr {($early + $late) / 2}]
  }
  foreach kind {flip-flops register_files} {
    set values $times($kind)
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    puts $clock_file [format "%-8s %-15s %5d pins, latency %6.1f to %6.1f ps, mean %6.1f ps, spread %5.1f ps" \
      $corner $kind [llength $values] $least $most $mean [expr {$most - $least}]]
    if {$corner eq "slow" && $kind eq "flip-flops"} {
      set tree [format "latency %.1f to %.1f ps, skew %.1f ps (SS)" $least $most [expr {$most - $least}]]
    }
  }
}
set slews {}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  with_output_to_variable text { report_slews -scenes typical $pin }
  set values [regexp -all -inline {[0-9]+\.[0-9]+} $text]
  lappend slews [list [tcl::mathfunc::max {*}$values] [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
lassign [lindex $slews 0] worst_slew worst_slew_pin
puts $clock_file "clock pins by slew at typical, worst first"
foreach slew [lrange $slews 0 19] {
  puts $clock_file [format "%7.1f %s" {*}$slew]
}
close $clock_file

# cells and area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set used 0.0
set cells 0
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set used [expr {$used + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} continue
  incr cells
}

puts [format "%s: worst setup slack %.1f ps, tns %.1f ps, hold %.1f ps (SS) %.1f ps (FF), register file hold %s, clock %s, worst clock pin slew %.1f ps (TT), hold buffers %d, cells %d, utilization %.1f%% of %.0f um2" \
  $stage $setup $total $hold_slow $hold_fast $memory_hold $tree $worst_slew $hold_buffers $cells [expr {100.0 * $used / $core_area}] $core_area]
