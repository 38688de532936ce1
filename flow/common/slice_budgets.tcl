# the budgets as the constraints set them
# Each SDC is read by a child interpreter in which every SDC command it uses records its
# arguments and does nothing else, so that the report times against the very numbers that
# the slice's own sign-off reads. A command the list below lacks stops the report.
proc port_delays {file variables} {
  set reader [interp create]
  foreach {name value} $variables {
    $reader eval [list set $name $value]
  }
  $reader eval {
    set ::delays {}
    proc record {kind args} {
      set value ""
      set bound ""
      set ports {}
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        switch -- $word {
          -max - -min { set bound [string range $word 1 end] }
          -clock - -reference_pin { incr i }
          -add_delay {}
          default {
            if {$value eq ""} { set value $word } else { lappend ports {*}$word }
          }
        }
      }
      foreach port $ports { lappend ::delays [list $kind $bound $value $port] }
    }
    proc set_input_delay {args} { record input {*}$args }
    proc set_output_delay {args} { record output {*}$args }
    proc get_ports {patterns} { return $patterns }
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    foreach command {create_clock set_clock_uncertainty set_case_analysis set_driving_cell set_load
        set_timing_derate set_max_delay set_false_path set_multicycle_path} {
      proc $command {args} {}
    }
    foreach command {get_clocks get_lib_cells get_cells get_pins all_inputs all_outputs} {
      proc $command {args} { return $args }
    }
    rename source real_source
    proc source {file} {
      if {$file eq "/opt/signoff/sdc.tcl"} return
      uplevel 1 [list real_source $file]
    }
  }
  $reader eval [list source $file]
  set delays [$reader eval {set ::delays}]
  interp delete $reader
  if {![llength $delays]} { error "budget: no port delay read from $file" }
  return $delays
}

# the one value that a bound takes for every port that a pattern names
proc delay_for {delays kind bound pin} {
  set found {}
  foreach entry $delays {
    lassign $entry entry_kind entry_bound value pattern
    if {$entry_kind ne $kind || $entry_bound ne $bound} continue
    if {[string match [string map {[ \\[ ] \\]} $pattern] $pin]} {
      lappend found $value
    }
  }
  if {[llength [lsort -unique $found]] != 1} {
    error "budget: $kind $bound delay of $pin is '$found' in the constraints"
  }
  return [lindex $found 0]
}

# The top's layout repairs its part of each path into and out of a slice against what the
# slice's budgets leave it, where the slice's timing model would give it far more or less.
# Each input pin of a copy gets a setup check at SS, 15 ps inside the maximum budget, and a
# hold check at FF at the minimum, and each output pin a delay from its clock pin that puts
# the slice's latest change at SS 15 ps late and its earliest at FF at the minimum. All
# count from the copy's reference, its clock pin midway between early and late plus the
# registers' mean clock arrival, where the timer takes the clock pin early or late, and the
# top's uncertainty is given back, since the slice's own run charges it. The timer credits
# the common clock path in hold, which the budget report does not, up to 8 ps at FF, so the
# minimums take 5 ps by default.
proc reference_inside {views corner} {
  set file $views/dsk_slice_${corner}_reference.txt
  set channel [open $file]
  if {[scan [gets $channel] "core_clk %f" inside] != 1} { error "budget: $file unparsed" }
  close $channel
  return $inside
}

proc clock_pin_window {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "budget: no arrival of core_clk at [get_full_name $pin] at $corner: $text"
  }
  list $early $late
}

proc assign_slice_budgets {sdc views {margin 15} {hold_margin 5}} {
  if {![file exists $views/dsk_slice_slow_reference.txt]} {
    utl::info FLW 963 "no reference in $views: the slice's views are a stand-in, and no budget is assigned"
    return
  }
  source [file join [file dirname $sdc] dsk_grades.tcl]
  set period [expr {double([dsk_core_period])}]
  set setup_uncertainty 28.0
  set hold_uncertainty 8.0
  # the constraints' cell derates, which the timer applies to an assigned delay too
  set late_derate 1.05
  set early_derate 0.95
  set delays [port_delays $sdc [list slice_mode func slice_period $period slice_external_driver 0]]
  set slow [reference_inside $views slow]
  set fast [reference_inside $views fast]
  set count 0
  set untimed 0
  foreach slice [get_cells -filter "ref_name == dsk_slice" *] {
    set clock [get_pins -of_objects $slice -filter "name == core_clk"]

    # the clock pin's early and late arrival from its midpoint
    lassign [clock_pin_window $clock slow] early late
    set slow_early [expr {($late - $early) / 2.0}]
    lassign [clock_pin_window $clock fast] early late
    set fast_late [expr {($late - $early) / 2.0}]

    foreach pin [get_pins -of_objects $slice] {
      set name [get_property $pin name]
      if {![regexp {^(link_|egress_|chip_time|fabric_latency|cfg_|probe_|event_)} $name]} continue
      set direction [get_property $pin direction]
      if {$direction eq "input"} {
        set maximum [delay_for $delays input max $name]
        set minimum [delay_for $delays input min $name]
        set setup [expr {$period - $setup_uncertainty - $slow - ($maximum - $margin) - $slow_early}]
        set hold [expr {$fast + $minimum + $hold_margin - $hold_uncertainty - $fast_late}]
        set commands [list [list set_assigned_check -scene slow -setup -rise -fall -from $clock -to $pin $setup] \
          [list set_assigned_check -scene fast -hold -rise -fall -from $clock -to $pin $hold]]
      } else {
        set maximum [delay_for $delays output max $name]
        set minimum [delay_for $delays output min $name]
        set latest [expr {($slow + $period - $setup_uncertainty - ($maximum - $margin) - $slow_early) / $late_derate}]
        set earliest [expr {($fast - $minimum - $hold_margin + $hold_uncertainty + $fast_late) / $early_derate}]
        set commands [list [list set_assigned_delay -scene slow -cell -max -from $clock -to $pin $latest] \
          [list set_assigned_delay -scene fast -cell -min -from $clock -to $pin $earliest]]
      }

      # unread inputs and the constant half of the read bus have no timing in the model
      set timed 1
      foreach command $commands {
        if {[catch $command message]} {
          if {![regexp {STA-2509|STA-2516|no such check|no arc joins} $message]} { error $message }
          set timed 0
        }
      }
      if {$timed} { incr count } else { incr untimed }
    }
  }
  utl::info FLW 962 "budgets of $count slice pins assigned, $margin ps inside each maximum and $hold_margin ps inside each minimum; $untimed pins untimed in the model"
}
