# The clock pins of the spares that ECO 2 hangs on the clock, and of every other sink of the nets
# that clock them, at TT: slew against sign-off's limit for ASAP7 and arrival against the leaf's
# other sinks
set kit $::env(KIT_DIR)
set top $::env(CLOCK_TOP)
set slice $::env(CLOCK_SLICE)
set limit $::env(CLOCK_SLEW_LIMIT_PS)

define_corners typical
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach flavour {LVT RVT SLVT} {
  dict for {group release} $releases {
    read_liberty -corner typical $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_$release
  }
}
read_liberty -corner typical $kit/lib/NLDM/fakeram_256x64.lib
read_liberty -corner typical $slice/dsk_slice_typical.lib
read_verilog $top/dsk_top.v
link_design dsk_top
read_spef -corner typical $top/dsk_top_typical.spef
set ::clock_tree_built 1
read_sdc constraints/dsk_top_func.sdc
set_propagated_clock [all_clocks]
read_spef -corner typical $top/dsk_top_typical.spef

proc arrival {pin} {
  with_output_to_variable text { report_arrival -scene typical -digits 3 $pin }
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return [expr {($early + $late) / 2}] }
  return ""
}

set failed 0
set spares {}
set handle [open $::env(CLOCK_REGISTERS)]
while {[gets $handle line] >= 0} {
  if {[llength $line] == 2} { lappend spares [lindex $line 0] }
}
close $handle
if {![llength $spares]} { error "eco2 clock: no spare in $::env(CLOCK_REGISTERS)" }
foreach spare $spares {
  set clock_pin [get_pins -quiet $spare/CLK]
  if {$clock_pin eq ""} { error "eco2 clock: no clock pin $spare/CLK" }
  set net [get_nets -of_objects $clock_pin]
  set sinks [get_pins -of_objects $net -filter "direction == input"]
  set worst 0
  set times {}
  foreach pin $sinks {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
    set time [arrival $pin]
    if {$time ne ""} { lappend times $time }
  }
  set own [arrival $clock_pin]
  set own_slew [get_property $clock_pin slew_max]
  set times [lsort -real $times]
  set line [format "eco2 clock %s on %s (%d sinks): slew %.1f ps, worst on the net %.1f ps of %s; arrival %.1f ps, the net's sinks %.1f to %.1f ps" \
    $spare [get_full_name $net] [llength $sinks] $own_slew $worst $limit $own [lindex $times 0] [lindex $times end]]
  if {$worst > $limit} {
    set failed 1
    append line " FAIL"
  }
  puts $line
}
if {$failed} {
  puts "eco2 clock: FAIL"
  exit 1
}
puts "eco2 clock: PASS"
