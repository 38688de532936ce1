# Every timing endpoint of one layout in one mode, with its worst setup slack at SS and hold
# slack at FF, and whether a path through a cell that ECO 2's edits name reaches it: the top
# alone on the slice's timing views, or flat with both levels' netlists and parasitics.
set kit $::env(KIT_DIR)
set top $::env(PATHS_TOP)
set mode $::env(PATHS_MODE)
set out $::env(PATHS_OUT)
set sdc constraints/dsk_top_$mode.sdc
set corners {slow SS fast FF}

if {$::env(PATHS_LEVEL) eq "flat"} {
  source [file join [file dirname [info script]] flat_design.tcl]
  if {[catch {read_flat_design $kit $top $::env(PATHS_SLICE) $corners $sdc} copies]} {
    error "eco2 paths: $copies"
  }
} else {
  set slice $::env(PATHS_SLICE)
  define_corners {*}[dict keys $corners]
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
  read_verilog $top/dsk_top.v
  link_design dsk_top
  foreach corner {slow fast} {
    read_spef -corner $corner $top/dsk_top_$corner.spef
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $top/dsk_top_$corner.spef
  }
}

# worst slack of every endpoint
proc endpoint_slacks {delay corner} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} { dict set slacks $pin $slack }
  }
  return $slacks
}
set setup [endpoint_slacks max slow]
set hold [endpoint_slacks min fast]

# endpoints of paths through the cells that the edits name, with the worst such path's slack
set touched [dict create]
# the cells that the edits name, and the drivers of existing nets that gain a load
set cells {}
set created {}
set taps {}
set edits [open $::env(PATHS_EDITS)]
while {[gets $edits line] >= 0} {
  if {[regexp {^eco2_net (\S+)$} $line -> net]} { lappend created $net }
  if {[regexp {^eco2_connect \{(.+)\} (\S+) (\S+)$} $line -> cell pin net]} {
    if {$cell ni $cells} { lappend cells $cell }
    if {$net ni $created} { lappend taps $net }
  }
}
close $edits
foreach net [lsort -unique $taps] {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $net] -filter "direction == output"] {
    set driver [get_full_name [get_cells -of_objects $pin]]
    if {$driver ni $cells} { lappend cells $driver }
  }
}
set missing {}
foreach name $cells {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    lappend missing $name
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} continue
    foreach path [find_timing_paths -through $pin -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1] {
      set end [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $touched $end] || $slack < [dict get $touched $end]} { dict set touched $end $slack }
    }
  }
}
if {[llength $missing] && $::env(PATHS_STRICT)} { error "eco2 paths: no cell [lindex $missing 0] in the netlist" }

set handle [open $out w]
puts $handle "endpoint\tsetup_ss_ps\thold_ff_ps\ttouched_setup_ss_ps"
foreach pin [lsort [dict keys [dict merge $setup $hold]]] {
  set s [expr {[dict exists $setup $pin] ? [format %.2f [dict get $setup $pin]] : "-"}]
  set h [expr {[dict exists $hold $pin] ? [format %.2f [dict get $hold $pin]] : "-"}]
  set t [expr {[dict exists $touched $pin] ? [format %.2f [dict get $touched $pin]] : "-"}]
  puts $handle "$pin\t$s\t$h\t$t"
}
close $handle
puts "eco2 paths $::env(PATHS_LEVEL) $mode: [dict size $setup] setup and [dict size $hold] hold endpoints, [dict size $touched] reached through [expr {[llength $cells] - [llength $missing]}] named cells"
