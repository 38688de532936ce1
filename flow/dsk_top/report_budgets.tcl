# Paths that the outline lengthens, against their budgets, in the functional mode: setup at
# SS and hold at FF for each group, with the worst path's end.
#   chip time, fabric latency and register access from the top's registers to slice 3
#   probe reports, events and read data from slice 3 to the top's registers
#   egress across the strip, from the slices' pins to the north ports (470 ps outside)
#   link port buffers, from the south ports to the slices' pins (376 ps outside)
# Inputs as for report_timing.tcl: KIT_DIR, SLICE_COPY, TOP_BUILD, REPORT_STAGE; prints lines
# "budget: STAGE GROUP setup S ps at END, hold H ps at END".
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

# the worst path of a group, by find_timing_paths arguments
proc worst {kind corner arguments} {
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
  format "%.1f ps at %s" {*}$best
}

set to_slice3 [get_pins {u_slice3/chip_time* u_slice3/fabric_latency* u_slice3/cfg_valid u_slice3/cfg_write
  u_slice3/cfg_address* u_slice3/cfg_write_data*}]
set from_slice3 [get_pins {u_slice3/probe_* u_slice3/event_* u_slice3/cfg_read_data*}]
set slice_egress [get_pins u_slice*/egress_*]
set slice_links [get_pins u_slice*/link_*]
set groups [list \
  "to slice 3" [list -to $to_slice3] \
  "from slice 3" [list -through $from_slice3] \
  "egress" [list -through $slice_egress -to [get_ports egress_*]] \
  "link" [list -from [get_ports link_*] -to $slice_links]]
foreach {name arguments} $groups {
  puts "budget: $stage $name setup [worst max slow $arguments], hold [worst min fast $arguments]"
}
