# the outside loads as the constraints set them
# The SDC is read by a child interpreter, as port_delays reads the port delays, in which
# set_load records its value and objects and every other command it uses does nothing. Any
# other command, an option of set_load or a kind of object that the lists below lack stops the
# report.
proc port_loads {file variables} {
  set reader [interp create]
  foreach {name value} $variables {
    $reader eval [list set $name $value]
  }
  $reader eval {
    set ::loads {}
    proc set_load {args} {
      set kind pin
      set bounds {max min}
      set words {}
      foreach word $args {
        switch -glob -- $word {
          -pin_load { set kind pin }
          -wire_load { set kind wire }
          -max - -min { set bounds [list [string range $word 1 end]] }
          -* { error "load: set_load $word is not read" }
          default { lappend words $word }
        }
      }
      if {[llength $words] != 2 || ![string is double -strict [lindex $words 0]]} {
        error "load: set_load $args unparsed"
      }
      lassign $words value objects
      foreach bound $bounds {
        lappend ::loads [list $kind $bound $value $objects]
      }
    }
    proc get_ports {args} {
      if {[llength $args] != 1 || [string match -* [lindex $args 0]]} { error "load: get_ports $args is not read" }
      lmap pattern [lindex $args 0] { list port $pattern }
    }
    proc all_outputs {} { list {outputs *} }
    proc all_inputs {} { list {inputs *} }
    proc get_pins {args} { list [list pins $args] }
    proc get_nets {args} { list [list nets $args] }
    proc get_cells {args} { list [list cells $args] }
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    foreach command {create_clock set_clock_uncertainty set_case_analysis set_driving_cell set_input_delay
        set_output_delay set_timing_derate set_max_delay set_false_path set_multicycle_path} {
      proc $command {args} {}
    }
    foreach command {get_clocks get_lib_cells} {
      proc $command {args} { return $args }
    }
    rename source real_source
    proc source {file} {
      if {$file eq "/opt/signoff/sdc.tcl"} return
      uplevel 1 [list real_source $file]
    }
  }
  $reader eval [list source $file]
  set loads [$reader eval {set ::loads}]
  interp delete $reader
  if {![llength $loads]} { error "load: no set_load read from $file" }
  return $loads
}

# the maximum load on one output pin: pin and wire load, each from the last set_load that names
# the pin, as in the timer
proc load_limit {loads pin} {
  set limit {}
  foreach entry $loads {
    lassign $entry kind bound value objects
    if {$bound ne "max"} continue
    foreach object $objects {
      lassign $object type pattern
      switch $type {
        port { set match [string match [string map {[ \\[ ] \\]} $pattern] $pin] }
        outputs { set match 1 }
        inputs { set match 0 }
        default { error "load: set_load on $type $pattern is not read" }
      }
      if {$match} { dict set limit $kind $value }
    }
  }
  if {![dict size $limit]} { return "" }
  tcl::mathop::+ 0.0 {*}[dict values $limit]
}

# The slice is closed against these loads, so the top's repairs hold each copy's outputs to a
# share of them, which buffers the nets that the router took far.
proc limit_slice_loads {sdc share} {
  source [file join [file dirname $sdc] dsk_grades.tcl]
  set loads [port_loads $sdc [list slice_mode func slice_period [dsk_core_period] slice_external_driver 0]]
  set count 0
  foreach slice [get_cells -filter "ref_name == dsk_slice" *] {
    foreach pin [get_pins -of_objects $slice -filter "direction == output"] {
      set limit [load_limit $loads [get_property $pin name]]
      if {$limit eq ""} { error "load: no set_load for [get_full_name $pin]" }
      set_max_capacitance [expr {$share * $limit}] $pin
      incr count
    }
  }
  utl::info FLW 964 "$count slice output pins held to [expr {round(100 * $share)}]% of the slice's loads"
}
