# Paths that the outline lengthens, against the slices' port budgets, in the functional mode,
# for each of the four slices: the link port buffers from the south ports, chip time, fabric
# latency and register access from the top's registers, probe reports, events and read data
# to them, and egress across the strip to the north ports.
# Inputs as for report_timing.tcl: KIT_DIR, SLICE_COPY, TOP_BUILD, REPORT_STAGE; prints one
# line "budget: STAGE GROUP: ..." a group, and fails where a group has no path.
set kit $::env(KIT_DIR)
set slice $::env(SLICE_COPY)
set stage $::env(REPORT_STAGE)
set folder $::env(TOP_BUILD)/$stage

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
read_sdc constraints/dsk_top_func.sdc
set_propagated_clock [all_clocks]
parasitics $stage $folder $kit

# Each group is timed for each slice at SS, and the top's share of the path is compared with
# what the slice's port budget leaves it (doc/plan.rst, Timing budgets). The budgets count from
# the registers' mean clock arrival, the reference register that the constraints name, whose
# latency REF is read from the paths of the link ports, which start at it.
#   link:       slice pin arrival - (REF + 376 ps outside the die), against 24 ps
#   egress:     port arrival - slice pin arrival, against 50 ps
#   to a slice: slice pin arrival - REF, against half the period (470.5 ps)
#   from it:    REF + period - slice pin arrival - slack, against half the period, with REF
#               the reference register's latency at capture
# Flat slack at SS and hold at FF are printed beside, worst of all four slices.
proc paths_text {arguments corner kind} {
  with_output_to_variable text {
    report_checks -path_delay $kind -corner $corner -group_path_count 1000 -endpoint_path_count 1 {*}$arguments
  }
  return $text
}
# each path of a report as a list: pin arrival at the slice, data arrival, slack, the launch
# and capture clocks' network delays, and the end
proc parse_paths {text slice} {
  set paths {}
  foreach block [lrange [split [string map [list "Startpoint:" "\x01"] $text] "\x01"] 1 end] {
    set pin ""
    set arrival ""
    set slack ""
    set network ""
    set capture ""
    set end ""
    set pin_name ""
    foreach line [split $block "\n"] {
      if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+clock network delay} $line -> delay time]} {
        if {$network eq ""} { set network $delay } elseif {$capture eq ""} { set capture $delay }
      }
      if {$pin eq "" && [regexp "^\\s*\\S+\\s+(\\S+)\\s+\[v^\] ${slice}/(\\S+) \\(dsk_slice\\)" $line -> time name]} {
        if {$name ne "core_clk"} {
          set pin $time
          set pin_name $slice/$name
        }
      }
      if {$arrival eq "" && [regexp {^\s*([-0-9.]+)\s+data arrival time} $line -> time]} {
        set arrival $time
      }
      if {[regexp {^\s*([-0-9.]+)\s+slack} $line -> value]} {
        set slack $value
      }
      if {$end eq "" && [regexp {^Endpoint: (\S+)} $line -> name]} {
        set end $name
      }
    }
    if {$pin ne "" && $arrival ne "" && $slack ne ""} {
      if {[string match "${slice}*" $end]} { set end $pin_name }
      lappend paths [list $pin $arrival $slack $network $capture $end]
    }
  }
  if {![llength $paths]} {
    error "budget: no path through $slice parsed"
  }
  return $paths
}
proc worst_slack {kind corner arguments} {
  set best ""
  foreach path [find_timing_paths -path_delay $kind -corner $corner {*}$arguments] {
    set slack [get_property $path slack]
    if {$best eq "" || $slack < [lindex $best 0]} {
      set best [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$best eq ""} {
    error "budget: no path for $arguments"
  }
  return $best
}

set period 941.0
set half [expr {$period / 2}]
# REF at launch from the link paths of slice 0, which start at the reference register, and
# at capture from the egress paths, which end at it
set reference [lindex [parse_paths [paths_text [list -from [get_ports link_*] -to [get_pins u_slice0/link_*]] slow max] u_slice0] 0 3]
set capture_reference [lindex [parse_paths [paths_text [list -through [get_pins u_slice0/egress_*] -to [get_ports egress_*]] slow max] u_slice0] 0 4]
if {$reference eq "" || $capture_reference eq ""} {
  error "budget: the reference register's latency was not found"
}
puts [format "budget: %s reference register latency at SS %.1f ps at launch, %.1f ps at capture" $stage $reference $capture_reference]

set groups {
  link {link_*} input 24.0
  "to slice" {chip_time* fabric_latency* cfg_valid cfg_write cfg_address* cfg_write_data*} input 470.5
  "from slice" {probe_* event_* cfg_read_data*} output 470.5
  egress {egress_*} egress 50.0
}
foreach {name patterns direction allowed} $groups {
  set worst_share ""
  set worst_setup ""
  set worst_hold ""
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    set pins [get_pins [lmap pattern $patterns { string cat $slice/$pattern }]]
    switch $direction {
      input {
        set arguments [list -to $pins]
        if {$name eq "link"} { set arguments [list -from [get_ports link_*] -to $pins] }
      }
      output { set arguments [list -through $pins] }
      egress { set arguments [list -through $pins -to [get_ports egress_*]] }
    }
    foreach path [parse_paths [paths_text $arguments slow max] $slice] {
      lassign $path pin arrival slack network capture end
      switch $direction {
        input {
          set share [expr {$pin - $reference}]
          if {$name eq "link"} { set share [expr {$share - 376.0}] }
        }
        output { set share [expr {$capture_reference + $period - $pin - $slack}] }
        egress { set share [expr {$arrival - $pin}] }
      }
      if {$worst_share eq "" || $share > [lindex $worst_share 0]} {
        set worst_share [list $share $slice $end]
      }
    }
    set setup [worst_slack max slow $arguments]
    if {$worst_setup eq "" || [lindex $setup 0] < [lindex $worst_setup 0]} { set worst_setup $setup }
    set hold [worst_slack min fast $arguments]
    if {$worst_hold eq "" || [lindex $hold 0] < [lindex $worst_hold 0]} { set worst_hold $hold }
  }
  lassign $worst_share share slice end
  puts [format "budget: %s %s: top's share %.1f ps of %.1f (%s, %s); flat setup %.1f ps at %s, hold %.1f ps at %s" \
    $stage $name $share $allowed $slice $end {*}$worst_setup {*}$worst_hold]
}
