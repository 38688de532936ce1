# The worst setup path at SS and hold path at FF of each port group of one level, in the
# functional mode at the core period of DSK_GRADE, each split by kind of delay.
set kit $::env(KIT_DIR)
set level $::env(GROUPS_LEVEL)
set final $::env(GROUPS_FINAL)

define_corners slow fast typical
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach {corner tag view} {slow SS dsk_slice.lib fast FF dsk_slice_fast.lib typical TT dsk_slice_typical.lib} {
  foreach flavour {LVT RVT SLVT} {
    dict for {group release} $releases {
      read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_$release
    }
  }
  if {$level eq "dsk_slice"} {
    read_liberty -corner $corner $kit/lib/NLDM/fakeregfile_64x64.lib
  } else {
    read_liberty -corner $corner $kit/lib/NLDM/fakeram_256x64.lib
    read_liberty -corner $corner $::env(SLICE_COPY)/$view
  }
}
read_db $final/$level.odb

# parasitics before the constraints, whose budgets follow the clock arrival, and after them
proc parasitics {final level} {
  foreach corner {slow fast typical} {
    read_spef -corner $corner $final/${level}_$corner.spef
  }
}
parasitics $final $level
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
parasitics $final $level
puts [format "groups: %s at %s ps (grade %s)" $level [dsk_core_period] [dsk_grade]]

proc cell_kind {cell} {
  foreach {pattern kind} {HB* hold BUF* repeaters INV* repeaters SDF* clock-to-output DFF* clock-to-output
      ASYNC* clock-to-output ICG* logic dsk_slice slice fakeram* memory fakeregfile* memory} {
    if {[string match $pattern $cell]} { return $kind }
  }
  return logic
}

# one path's slack and its delays summed by kind: the launch and capture clocks, the outside
# delay, the cells, the wires, the check, the uncertainty and the common clock path's credit
proc split_path {text} {
  set sums [dict create]
  foreach kind {launch capture outside clock-to-output memory logic repeaters hold slice wire check uncertainty credit} {
    dict set sums $kind 0.0
  }
  set arriving 1
  set previous ""
  set latencies {}
  set slack ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $line -> delay]} {
      lappend latencies $delay
    }
    if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+(\S+\s+)?(input|output) external delay} $line -> delay]} {
      dict set sums outside $delay
    }
    if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock uncertainty} $line -> delay]} {
      dict set sums uncertainty $delay
    }
    if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $line -> delay]} {
      dict set sums credit $delay
    }
    if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+library (setup|hold|recovery|removal) time} $line -> delay]} {
      dict set sums check $delay
    }
    if {[regexp {data arrival time} $line]} {
      set arriving 0
    }
    if {$arriving && [regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+[v^]\s+(\S+)\s+\(([^)]+)\)} $line -> delay name cell]} {
      set instance [file dirname $name]
      if {$cell eq "out" || ($cell ne "in" && $instance ne $previous)} {
        dict set sums wire [expr {[dict get $sums wire] + $delay}]
      } elseif {$cell ne "in"} {
        set kind [cell_kind $cell]
        dict set sums $kind [expr {[dict get $sums $kind] + $delay}]
      }
      set previous $instance
    }
    if {[regexp {^\s*([-0-9.]+)\s+slack} $line -> value]} {
      set slack $value
    }
  }
  if {$slack eq ""} {
    error "groups: a path unparsed:\n$text"
  }
  if {[llength $latencies] >= 1} { dict set sums launch [lindex $latencies 0] }
  if {[llength $latencies] >= 2} { dict set sums capture [lindex $latencies 1] }
  list $slack $sums
}

proc group {name args} {
  foreach {bound corner} {max slow min fast} {
    with_output_to_variable text {
      report_checks -path_delay $bound -corner $corner -fields {input_pin} -digits 1 {*}$args
    }
    # one path a path group; the worst of them stands for the group
    set worst ""
    foreach block [lrange [split [string map [list "Startpoint:" "\x01"] $text] "\x01"] 1 end] {
      lassign [split_path $block] slack sums
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        regexp {^\s*(\S+)} $block -> start
        regexp {Endpoint: (\S+)} $block -> end
        set worst [list $slack $sums $start $end]
      }
    }
    if {$worst eq ""} {
      puts [format "groups: %-14s %s %s: no path" $name $bound $corner]
      continue
    }
    lassign $worst slack sums start end
    set parts {}
    dict for {kind delay} $sums {
      if {$delay != 0} {
        lappend parts "$kind [format %.1f $delay]"
      }
    }
    puts [format "groups: %-14s %s %s slack %6.1f ps  %s -> %s | %s" $name $bound $corner $slack $start $end [join $parts ", "]]
  }
}

# the slice copies' pins of one group at the top
proc copy_pins {patterns} {
  set pins {}
  foreach slice [get_cells -filter "ref_name == dsk_slice" *] {
    foreach pattern $patterns {
      lappend pins {*}[get_pins [get_full_name $slice]/$pattern]
    }
  }
  return $pins
}

set inputs {chip_time* fabric_latency* cfg_valid cfg_write cfg_address* cfg_write_data*}
set outputs {probe_* event_* cfg_read_data*}
if {$level eq "dsk_slice"} {
  group link -from [get_ports {link_valid* link_data*}]
  group "into slice" -from [get_ports $inputs]
  group egress -to [get_ports {egress_*}]
  group "out of slice" -to [get_ports $outputs]
  group "scan in" -from [get_ports {scan_in* scan_en test_mode}]
  group "scan out" -to [get_ports {scan_out*}]
  group reset -from [get_ports core_rst_n]
  group registers -from [all_registers] -to [all_registers]
} else {
  group link -from [get_ports {link_valid* link_data*}]
  group egress -to [get_ports {egress_*}]
  group "lookup in" -from [get_ports {lookup_req*}]
  group "lookup out" -to [get_ports {lookup_rsp*}]
  group "ring in" -from [get_ports {ring_in*}]
  group "ring out" -to [get_ports {ring_out* ring_irq}]
  group reset -from [get_ports {core_rst_n ring_rst_n}]
  group "into slice" -to [copy_pins $inputs]
  group "out of slice" -from [copy_pins $outputs]
  group core -from [get_clocks core_clk] -to [get_clocks core_clk]
  group ring -from [get_clocks ring_clk] -to [get_clocks ring_clk]
  group "ring to core" -from [get_clocks ring_clk] -to [get_clocks core_clk]
  group "core to ring" -from [get_clocks core_clk] -to [get_clocks ring_clk]
}
puts [format "groups: worst setup %.1f ps at SS, hold %.1f ps at FF" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
