# Hold cells of a saved database by the class of the pins that they delay.
# A hold cell is an instance that the hold repair named hold<N>. Its chain is followed
# forward through other hold cells, buffers and inverters to the first pins of other cells, and each
# cell is counted under the class of those pins:
#   register-file inputs and RAM inputs (by pin group), scan inputs (SI), flip-flop data
#   (D), clock-gate enables, output ports, slice pins (by port name, at the top), logic.
# A chain that forks to pins of several classes is counted as "mixed".
# Inputs: HOLD_DATABASE (the .odb), HOLD_LABEL (a name for the figures).
# Prints one line "hold cells: LABEL total N" and one "hold cells: LABEL CLASS N" a class.
read_db $::env(HOLD_DATABASE)
set label $::env(HOLD_LABEL)
set block [ord::get_db_block]

proc is_hold {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

# buffers and inverters that repair put between a chain and its pins are followed too
proc is_buffer {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [regexp {^(BUF|INV|HB)} [$master getName]]}
}

# the class of one sink pin that is not a hold cell's
proc pin_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  regsub {\[[0-9]+\]$} $pin {} pin
  if {[$master isBlock]} {
    set name [$master getName]
    if {[string match fake* $name]} {
      return "memory $pin"
    }
    # a hardened block: its port, scan ports kept apart
    if {[string match scan_* $pin]} {
      return "scan inputs"
    }
    return "block $pin"
  }
  set cell [$master getName]
  if {[regexp {^SDF} $cell]} {
    if {$pin eq "SI"} { return "scan inputs" }
    if {$pin eq "SE"} { return "scan enable" }
    return "flip-flop D"
  }
  if {[regexp {^(DFF|DHL|DLL)} $cell]} {
    return "flip-flop D"
  }
  if {[regexp {^ICG} $cell]} {
    return "clock-gate enables"
  }
  return "logic"
}

# where a chain's data comes from: a port (through its input buffer), a register, a memory
# or logic; the first cell of the chain is the one whose input no hold cell drives
proc chain_source {inst} {
  while 1 {
    set driver ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        return "port [regsub {\[[0-9]+\]$} [$bterm getName] {}]"
      }
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
    }
    if {$driver eq ""} { return "nothing" }
    if {[is_hold $driver] || [regexp {^input[0-9]+$} [$driver getName]]} {
      set inst $driver
      continue
    }
    set master [$driver getMaster]
    if {[$master isBlock]} { return "block or memory" }
    if {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} { return register }
    return logic
  }
}

set counts [dict create]
set sources [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  set classes {}
  set seen [dict create]
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set next [$sink getInst]
        if {[is_hold $next] || [is_buffer $next]} {
          if {![dict exists $seen [$next getName]]} {
            dict set seen [$next getName] 1
            lappend queue $next
          }
        } else {
          lappend classes [pin_class $sink]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend classes "output ports"
        }
      }
    }
  }
  set classes [lsort -unique $classes]
  if {[llength $classes] == 0} {
    utl::error FLW 971 "hold cell [$inst getName] drives no pin"
  } elseif {[llength $classes] == 1} {
    set class [lindex $classes 0]
  } else {
    set class mixed
  }
  dict incr counts $class
  dict incr sources "$class <- [chain_source $inst]"
}

puts "hold cells: $label total $total"
foreach class [lsort [dict keys $counts]] {
  puts "hold cells: $label $class [dict get $counts $class]"
}
if {[info exists ::env(HOLD_SOURCES)]} {
  foreach key [lsort [dict keys $sources]] {
    puts "hold sources: $label $key [dict get $sources $key]"
  }
}
