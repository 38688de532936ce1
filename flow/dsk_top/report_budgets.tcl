# The top's share of each path into and out of a slice against what the slice's port budgets
# leave it, for every slice copy, in the slice's own frame (doc/plan.rst, Timing budgets).
# Inputs as for report_timing.tcl, and BUDGET_MODE (func or shift). Prints one line
# "budget: ..." a group and check, and "budget: FAIL ..." for each share over its allowance.
set kit $::env(KIT_DIR)
set slice_views $::env(SLICE_COPY)
set stage $::env(REPORT_STAGE)
set mode $::env(BUDGET_MODE)
set folder $::env(TOP_BUILD)/$stage

source flow/common/slice_budgets.tcl

source constraints/dsk_grades.tcl
set period [dict get [list func [dsk_core_period].0 shift 10000.0] $mode]
set slice_delays [port_delays $::env(BUDGET_SDC_DIR)/dsk_slice.sdc [list slice_mode $mode slice_period $period slice_external_driver 0]]

# each slice copy's reference: its registers' mean clock arrival, which the slice's views
# leave out, from its own run, on top of the arrival at the copy's clock pin
foreach {corner tag} {slow SS fast FF} {
  set file $slice_views/dsk_slice_${corner}_reference.txt
  if {![file exists $file]} { error "budget: no $file; the slice's views come from a routed slice" }
  set channel [open $file]
  if {[scan [gets $channel] "core_clk %f" inside] != 1} { error "budget: $file unparsed" }
  close $channel
  dict set slice_inside $corner $inside
}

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
read_sdc constraints/dsk_top_$mode.sdc
set_propagated_clock [all_clocks]
parasitics $stage $folder $kit

# the clock pin's arrival, midway between early and late, as the budgets take the mean
proc clock_pin_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $pin] }
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "budget: no arrival of core_clk at $pin at $corner: $text"
  }
  expr {($early + $late) / 2.0}
}
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  foreach corner {slow fast} {
    set arrival [clock_pin_arrival $slice/core_clk $corner]
    dict set reference $slice $corner [expr {$arrival + [dict get $slice_inside $corner]}]
  }
  puts [format "budget: %s %s %s reference %.1f ps at SS, %.1f ps at FF (clock pin %.1f and %.1f)" $stage $mode $slice \
    [dict get $reference $slice slow] [dict get $reference $slice fast] \
    [expr {[dict get $reference $slice slow] - [dict get $slice_inside slow]}] \
    [expr {[dict get $reference $slice fast] - [dict get $slice_inside fast]}]]
}

# one path a slice pin: the pin's arrival, the outside delay at the start or end, the capture
# edge, the uncertainty, the slack, and the top's part of the path by kind of delay
proc cell_kind {cell} {
  foreach {pattern kind} {HB* hold BUF* buffers INV* buffers SDF* clock-to-output DFF* clock-to-output
      ICG* logic dsk_slice slice fakeram* clock-to-output} {
    if {[string match $pattern $cell]} { return $kind }
  }
  return logic
}

proc paths {arguments corner kind slice} {
  with_output_to_variable text {
    report_checks -path_delay $kind -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
      -fields {input_pin} {*}$arguments
  }
  set found {}
  foreach block [lrange [split [string map [list "Startpoint:" "\x01"] $text] "\x01"] 1 end] {
    set pin ""
    set pin_name ""
    set outside 0.0
    set uncertainty 0.0
    set edges {}
    set slack ""
    set latencies {}
    set setup 0.0
    set arriving 1
    set previous ""
    set side before
    foreach line [split $block "\n"] {
      if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock \S+ \((rise|fall) edge\)} $line -> edge]} {
        lappend edges $edge
      }
      if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $line -> delay]} {
        lappend latencies $delay
      }
      if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+(\S+\s+)?(input|output) external delay} $line -> delay - direction]} {
        set outside [expr {$direction eq "output" ? -$delay : $delay}]
      }
      if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock uncertainty} $line -> delay]} {
        set uncertainty [expr {abs($delay)}]
      }
      if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+library (setup|hold) time} $line -> delay check]} {
        set setup [expr {$check eq "setup" ? -$delay : $delay}]
      }
      if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $line -> delay]} {
        lappend latencies [expr {[lindex $latencies end] + $delay}]
      }
      if {[regexp {data arrival time} $line]} { set arriving 0 }
      if {$arriving && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+[v^]\s+(\S+)\s+\(([^)]+)\)} $line -> delay time name cell]} {
        set instance [file dirname $name]
        set here $side
        if {$pin eq "" && [string match "${slice}/*" $name] && $name ne "$slice/core_clk"} {
          set pin $time
          set pin_name [string range $name [string length $slice/] end]
          set side after
        }
        if {$cell eq "out" || ($cell ne "in" && $instance ne $previous)} {
          dict lappend wire_parts $here $delay
        } elseif {$cell ne "in"} {
          dict lappend cell_parts $here [list [cell_kind $cell] $delay]
        }
        set previous $instance
      }
      if {[regexp {^\s*([-0-9.]+)\s+slack} $line -> value]} {
        set slack $value
      }
    }
    if {$pin eq "" || $slack eq "" || [llength $edges] != 2 || [llength $latencies] < 1} {
      error "budget: a path through $slice unparsed:\n$block"
    }
    lappend found [list $pin_name $pin $outside [lindex $edges 1] $uncertainty $slack $latencies $setup \
      [array_parts [expr {[info exists wire_parts] ? $wire_parts : {}}] [expr {[info exists cell_parts] ? $cell_parts : {}}]]]
    unset -nocomplain wire_parts cell_parts
  }
  if {![llength $found]} { error "budget: no path through $slice for $arguments" }
  return $found
}

# the delays before and after the slice's pin, summed by kind
proc array_parts {wires cells} {
  set parts {}
  foreach side {before after} {
    set sums {clock-to-output 0.0 logic 0.0 buffers 0.0 hold 0.0 wire 0.0}
    if {[dict exists $wires $side]} {
      dict set sums wire [tcl::mathop::+ 0.0 {*}[dict get $wires $side]]
    }
    if {[dict exists $cells $side]} {
      foreach entry [dict get $cells $side] {
        lassign $entry kind delay
        if {$kind eq "slice"} continue
        dict set sums $kind [expr {[dict get $sums $kind] + $delay}]
      }
    }
    dict set parts $side $sums
  }
  return $parts
}

# Input pins: the share runs from the path's start, a top register or a port with its
# outside delay, to the pin, against what the slice's input delay leaves after that outside
# delay. Output pins: from the pin to the top's register, its setup included, or to a port
# with its outside delay, against the slice's output delay less the outside delay. At FF the
# same holds for the earliest change, which must come no sooner than the slice's minimum
# delays allow. The uncertainty is the slice's own, and no share holds it.
switch $mode {
  func {
    set groups {
      link input {link_valid link_data*}
      "to slice" input {chip_time* fabric_latency* cfg_valid cfg_write cfg_address* cfg_write_data*}
      "from slice" output {probe_* event_* cfg_read_data*}
      egress output {egress_*}
    }
  }
  shift {
    set groups {
      "scan in" input {scan_in* scan_en test_mode}
      "scan out" output {scan_out*}
    }
  }
}
set failures 0
foreach {name direction patterns} $groups {
  foreach {kind corner} {max slow min fast} {
    set worst ""
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
      set pins [get_pins [lmap pattern $patterns { string cat $slice/$pattern }]]
      set ref [dict get $reference $slice $corner]
      if {$direction eq "input"} { set arguments [list -to $pins] } else { set arguments [list -through $pins] }
      set slice_worst ""
      foreach path [paths $arguments $corner $kind $slice] {
        lassign $path pin arrival outside edge uncertainty slack latencies setup parts
        set budget [delay_for $slice_delays $direction $kind $pin]
        if {$direction eq "input"} {
          set share [expr {$arrival - $ref - $outside}]
          set allowed [expr {$budget - $outside}]
          set clock [expr {[lindex $latencies 0] - $ref}]
          set part [dict get $parts before]
        } elseif {$kind eq "max"} {
          set share [expr {$ref + $edge - $arrival - $slack - $uncertainty - $outside}]
          set allowed [expr {$budget - $outside}]
          set clock [expr {$ref - [lindex $latencies end]}]
          set part [dict get $parts after]
        } else {
          set share [expr {$ref - $arrival + $slack + $uncertainty - $outside}]
          set allowed [expr {$budget - $outside}]
          set clock [expr {$ref - [lindex $latencies end]}]
          set part [dict get $parts after]
        }
        set margin [expr {$kind eq "max" ? $allowed - $share : $share - $allowed}]
        if {$slice_worst eq "" || $margin < [lindex $slice_worst 0]} {
          set slice_worst [list $margin $share $allowed $slice $pin $clock $setup $part]
        }
      }
      if {$worst eq "" || [lindex $slice_worst 0] < [lindex $worst 0]} { set worst $slice_worst }

      # where the time goes, at the copy's worst pin
      lassign $slice_worst margin share allowed - pin clock setup part
      set text [format "clock %.1f" $clock]
      dict for {part_name delay} $part { append text [format ", %s %.1f" $part_name $delay] }
      if {$direction eq "output"} { append text [format ", %s %.1f" [expr {$kind eq "max" ? "setup time" : "hold time"}] $setup] }
      puts [format "budget: %s %s %s %s %s/%s: share %.1f ps of %.1f: %s" $stage $mode $name $kind $slice $pin \
        $share $allowed $text]
    }
    lassign $worst margin share allowed slice pin
    set bound [expr {$kind eq "max" ? "at most" : "at least"}]
    puts [format "budget: %s %s %s %s: top's share %.1f ps, %s %.1f (%s/%s), margin %.1f ps" \
      $stage $mode $name $kind $share $bound $allowed $slice $pin $margin]
    if {$margin < 0} {
      puts [format "budget: FAIL %s %s %s: %.1f ps over at %s/%s" $mode $name $kind [expr {-$margin}] $slice $pin]
      incr failures
    }
  }
}
if {$failures} {
  puts "budget: $failures group checks over their allowance"
  exit 1
}
