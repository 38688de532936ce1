# The load that the routed top hangs on every output pin of every slice copy, against the
# outside load that the slice's constraints time that pin with (doc/plan.rst, Timing budgets).
# A pin's load is the extracted wire of its top net plus the pin capacitance of each sink on it,
# the largest over the three corners, without the slice's own pin.
set kit $::env(KIT_DIR)
set slice_views $::env(SLICE_COPY)
set spef_folder $::env(LOAD_SPEF_DIR)
set sdc $::env(LOAD_SDC_DIR)/dsk_slice.sdc

source flow/common/slice_loads.tcl
source constraints/dsk_grades.tcl

set loads [port_loads $sdc [list slice_mode func slice_period [dsk_core_period] slice_external_driver 0]]

define_corners slow fast typical
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach {corner tag view} {slow SS dsk_slice.lib fast FF dsk_slice_fast.lib typical TT dsk_slice_typical.lib} {
  foreach flavour {LVT RVT SLVT} {
    dict for {group release} $releases {
      read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_$release
    }
  }
  read_liberty -corner $corner $kit/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $slice_views/$view
}
read_db $::env(TOP_BUILD)/final/dsk_top.odb
foreach corner {slow fast typical} {
  read_spef -corner $corner $spef_folder/dsk_top_$corner.spef
}

# report_net prints in the user's capacitance unit, which must be the fF of the kit's Liberty
if {[sta::capacitance_sta_ui 1e-15] != 1.0} {
  error "load: the capacitance unit is not fF"
}

# One net at one corner: its wire and the largest pin capacitance of each sink, from report_net,
# which lists every load pin of the net with its capacitance at that corner.
proc net_load {net corner} {
  with_output_to_variable text { report_net -corner $corner -digits 4 [get_full_name $net] }
  if {![regexp {Wire capacitance: ([0-9.]+)} $text -> wire] ||
      ![regexp {Number of drivers: (\d+)} $text -> drivers] ||
      ![regexp {Number of loads: (\d+)} $text -> count]} {
    error "load: report_net of [get_full_name $net] at $corner unparsed:\n$text"
  }
  set sinks {}
  set listing [lindex [split [string map [list "Load pins" "\x01"] $text] "\x01"] 1]
  foreach line [split $listing "\n"] {
    if {[regexp {^\s+(\S+)\s+\S+\s+\(\S+\)\s+([0-9.]+)(?:-([0-9.]+))?\s+\(} $line -> sink low high]} {
      lappend sinks $sink [expr {$high eq "" ? $low : $high}]
    }
  }
  list $wire $drivers $count $sinks
}

# every output pin of every copy, by group
set group_patterns {cfg_read_data cfg_read_data* probe_* probe_* event_* event_* egress_* egress_* scan_out scan_out*}
set groups {cfg_read_data probe_* event_* egress_* scan_out others}
set slices [get_cells -filter "ref_name == dsk_slice" *]
if {![llength $slices]} { error "load: no slice copy in the top" }
set table [open $::env(LOAD_TABLE) w]
puts $table "copy\tpin\tnet\tcorner\twire fF\tsinks fF\tsink count\tload fF\tlimit fF\tmargin fF"
set measured 0
set open 0
set group_worst {}
set group_count {}
set group_least {}
set failures {}
set unmeasured {}
set block [ord::get_db_block]
foreach slice [lsort [lmap cell $slices { get_full_name $cell }]] {
  foreach pin [get_pins -of_objects [get_cells $slice] -filter "direction == output"] {
    set name [get_property $pin name]
    set where $slice/$name
    set group others
    foreach {label pattern} $group_patterns {
      if {[string match $pattern $name]} {
        set group $label
        break
      }
    }

    set limit [load_limit $loads $name]
    if {$limit eq ""} {
      lappend unmeasured "$where: no set_load in $sdc names it"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      lappend unmeasured "$where: no net in the top"
      continue
    }
    set net_name [get_full_name $net]
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $ports]} {
      lappend unmeasured "$where: net $net_name drives the top's port [get_full_name [lindex $ports 0]], whose load is outside the layout"
      continue
    }

    # worst corner of the pin
    set worst ""
    set reason ""
    set lightest ""
    foreach corner {slow fast typical} {
      lassign [net_load $net $corner] wire drivers count sinks
      if {$drivers != 1} {
        set reason "net $net_name has $drivers drivers"
        break
      }
      if {[llength $sinks] != 2 * $count} {
        set reason "[expr {[llength $sinks] / 2}] of the $count sinks of $net_name have a capacitance at $corner"
        break
      }

      # A net with no sinks and no routed wire has nothing to extract, so the SPEF leaves it out
      # and its load is 0 fF. The timer's annotation flag holds when any corner's file has the
      # net, so a net with sinks must also show wire at each corner, which a net left out of
      # that corner's file lacks.
      set annotated [sta::parasitics_annotated $pin [get_scenes $corner]]
      if {$count == 0 && !$annotated} {
        set db_net [$block findNet $net_name]
        if {$db_net eq "NULL" || [$db_net getWire] ne "NULL" || [llength [$db_net getITerms]] != 1 ||
            [llength [$db_net getBTerms]]} {
          set reason "net $net_name is not in $spef_folder/dsk_top_$corner.spef"
          break
        }
      } elseif {$count > 0 && (!$annotated || $wire <= 0.0)} {
        set reason "net $net_name is not in $spef_folder/dsk_top_$corner.spef"
        break
      }
      set sink_load [tcl::mathop::+ 0.0 {*}[dict values $sinks]]
      set load [expr {$wire + $sink_load}]
      if {$worst eq "" || $load > [lindex $worst 0]} {
        set worst [list $load $corner $wire $sink_load $count]
      }
      if {$lightest eq "" || $load < $lightest} {
        set lightest $load
      }
    }
    if {$reason ne ""} {
      lappend unmeasured "$where: $reason"
      continue
    }

    lassign $worst load corner wire sink_load count
    set margin [expr {$limit - $load}]
    incr measured
    if {$count == 0} {
      incr open
      puts [format "load: %s has no sinks and no wire in the top (net %s), 0 fF" $where $net_name]
    }
    puts $table [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%d\t%.3f\t%.1f\t%.3f" $slice $name $net_name $corner \
      $wire $sink_load $count $load $limit $margin]
    if {![dict exists $group_worst $group] || $margin < [lindex [dict get $group_worst $group] 0]} {
      dict set group_worst $group [list $margin $where $load $limit $corner]
    }
    dict incr group_count $group

    # the lightest load as well, since the slice's own run times its output hold at the full load
    if {$count > 0 && (![dict exists $group_least $group] || $lightest < [lindex [dict get $group_least $group] 0])} {
      dict set group_least $group [list $lightest $where]
    }
    if {$margin < 0} {
      lappend failures [format "load: FAIL %s %.3f fF over %.1f fF" $where $load $limit]
    }
  }
}
close $table

foreach group $groups {
  if {![dict exists $group_worst $group]} {
    puts "load: $group: no pins"
    continue
  }
  lassign [dict get $group_worst $group] margin where load limit corner
  set least ""
  if {[dict exists $group_least $group]} {
    set least [format ", least %s %.3f fF" {*}[lreverse [dict get $group_least $group]]]
  }
  puts [format "load: %s: worst %s %.3f fF at %s, limit %.1f fF, margin %.3f fF%s, %d pins" $group $where $load \
    [dict get {slow SS fast FF typical TT} $corner] $limit $margin $least [dict get $group_count $group]]
}
puts [format "load: %d pins measured on %d slice copies (%d with no sinks), %d over their limit, %d not measured" \
  $measured [llength $slices] $open [llength $failures] [llength $unmeasured]]
foreach line $failures {
  puts $line
}
foreach line $unmeasured {
  puts "load: FAIL $line"
}
if {[llength $failures] || [llength $unmeasured]} {
  exit 1
}
