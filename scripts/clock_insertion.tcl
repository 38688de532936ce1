# inputs, one corner a session
set corner $::env(CLOCK_CORNER)
set sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/dsk_top_func.sdc"}]
set kit $::env(KIT_DIR)
set top $::env(TOP_FINAL)
set slice $::env(SLICE_FINAL)
set out $::env(CLOCK_OUT)

proc fail {message} {
  puts "clock insertion: $message"
  puts "clock insertion: FAIL"
  exit 1
}

set tags {slow SS fast FF typical TT}
if {![dict exists $tags $corner]} { fail "no corner $corner, one of [dict keys $tags] expected" }
set tag [dict get $tags $corner]
set inputs [list $sdc $top/dsk_top.v $top/dsk_top_$corner.spef $slice/dsk_slice.v $slice/dsk_slice_$corner.spef]
foreach file $inputs {
  if {![file isfile $file]} { fail "no $file" }
}
file mkdir $out

# both levels at this corner only, since the latencies of several loaded corners mix
source [file join [file dirname [info script]] flat_design.tcl]
if {[catch {read_flat_design $kit $top $slice [list $corner $tag] $sdc} copies]} {
  fail $copies
}

# groups of clock pins per clock
set defined [lmap clock [all_clocks] { get_name $clock }]
set expected {
  core_clk {{top flip-flops} {top RAMs} {slice flip-flops} {slice register files}}
  ring_clk {{top flip-flops}}
}
dict for {name groups} $expected {
  if {$name ni $defined} { fail "$name is not defined in $sdc" }
  if {![get_property [get_clocks $name] is_propagated]} { fail "$name is not propagated" }
}

# Each pin's arrival is taken midway between its early and late arrival, which undoes the
# symmetric 5% derate and gives the latency without OCV.
proc arrival {pin name} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
  expr {($early + $late) / 2.0}
}

proc group_of {pin copies} {
  set cell [$pin instance]
  set master [get_property $cell ref_name]
  set path [get_full_name $cell]
  set copy [lindex [split $path /] 0]
  set level [expr {$copy in $copies ? "slice" : "top"}]
  switch $master {
    fakeram_256x64 { return [list "$level RAMs" ""] }
    fakeregfile_64x64 { return [list "$level register files" $copy] }
    default { return [list "$level flip-flops" [expr {$level eq "slice" ? $copy : ""}]] }
  }
}

# Clock pins are the flip-flops' and every clock pin of the memories, because the write clock
# of a register file has no arc to an output and is no register clock pin. Clock gates are
# left out.
set pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[string match fake* [get_property $cell ref_name]]} continue
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {1 in [lmap output $outputs { sta::is_clock $output }]} continue
  lappend pins $pin
}
foreach master {fakeram_256x64 fakeregfile_64x64} {
  foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
    lappend pins {*}[get_pins -of_objects $cell -filter is_clock]
  }
}

# arrival of each pin, under the clock that reaches it
set times {}
set by_copy {}
set unreached {}
foreach pin $pins {
  set found 0
  foreach name [dict keys $expected] {
    set time [arrival $pin $name]
    if {$time eq ""} continue
    incr found
    lassign [group_of $pin $copies] group copy
    dict lappend times [list $name $group] $time
    if {$copy ne ""} { dict lappend by_copy [list $name "$copy [lrange $group 1 end]"] $time }
  }
  if {!$found} { lappend unreached [get_full_name $pin] }
}
if {[llength $unreached]} { fail "[llength $unreached] clock pins without a propagated arrival, first [lindex $unreached 0]" }

proc figures {values} {
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  list $count $low $mean $high [expr {$high - $low}]
}

# table and summary of this corner
set row "%-9s %-28s %6s %8s %8s %8s %8s"
set lines [list "clock insertion at $corner ($tag), $sdc, propagated clocks, arrival from the top's ports in ps" ""]
foreach file [lrange $inputs 1 end] {
  lappend lines "input $file, written [clock format [file mtime $file] -format {%Y-%m-%d %H:%M:%S} -gmt 1] UTC"
}
lappend lines "" [format $row clock group pins min mean max spread]
set summary {}
dict for {name groups} $expected {
  set all {}
  set means {}
  foreach group $groups {
    if {![dict exists $times [list $name $group]]} { fail "$name reaches no pin of the $group" }
    set values [dict get $times [list $name $group]]
    lassign [figures $values] count low mean high spread
    if {$low <= 0} { fail "$name arrives at $low ps at a pin of the $group, so it is not propagated there" }
    lappend lines [format "%-9s %-28s %6d %8.1f %8.1f %8.1f %8.1f" $name $group $count $low $mean $high $spread]
    lappend all {*}$values
    lappend means $mean
  }
  foreach key [dict keys $times] {
    lassign $key clock group
    if {$clock eq $name && $group ni $groups} { fail "$name reaches the $group, which this run does not expect" }
  }
  lassign [figures $all] count low mean high skew
  set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
  lappend summary [format "clock %s %s (%s): %d pins, arrival %.1f to %.1f ps, skew %.1f ps, spread of group means %.1f ps" \
    $name $corner $tag $count $low $high $skew $spread]
}
lappend lines "" "by slice copy"
foreach key [lsort [dict keys $by_copy]] {
  lassign [figures [dict get $by_copy $key]] count low mean high spread
  lappend lines [format "%-9s %-28s %6d %8.1f %8.1f %8.1f %8.1f" {*}$key $count $low $mean $high $spread]
}
lappend lines "" {*}$summary

set handle [open $out/$corner.txt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $summary "\n"]
puts "clock insertion $corner: PASS"
