# Stand-in LEF and Liberty of dsk_slice from its ports and planned outline, for the top until
# the hardened slice writes its own views. Figures that rest on them are estimates.

lassign $argv rtl_file out_dir width height
if {$width eq ""} { set width 105.0 }
if {$height eq ""} { set height 125.0 }
file mkdir $out_dir

# ports from the module header
set handle [open $rtl_file]
set text [read $handle]
close $handle
regsub -all {//[^\n]*} $text "" text
set start [string first "module dsk_slice" $text]
if {$start < 0} { error "no dsk_slice module in $rtl_file" }
set end [string first ");" $text $start]
set header [string range $text $start [expr {$end - 1}]]
set header [string range $header [string last "(" $header]+1 end]
set ports {}
foreach item [split $header ","] {
    set item [string trim $item]
    if {[regexp {^(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)$} $item -> direction high low name]} {
        if {$high eq ""} { set high -1; set low -1 }
        lappend ports [list $name $direction $high $low]
    } elseif {$item ne ""} {
        error "port not understood: $item"
    }
}

proc bits {port} {
    lassign $port name direction high low
    if {$high < 0} { return [list $name] }
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

# edges of the pins
set south {}
set north_egress {}
set north_control {}
foreach port $ports {
    set name [lindex $port 0]
    switch -glob $name {
        link_*   { lappend south $port }
        egress_* { lappend north_egress $port }
        default  { lappend north_control $port }
    }
}

# one column for each link: its valid bit, then its 100 data bits
proc link_order {ports prefix} {
    set order {}
    for {set link 0} {$link < 4} {incr link} {
        lappend order "${prefix}_valid\[$link\]"
        for {set bit 0} {$bit < 100} {incr bit} {
            lappend order "${prefix}_data\[[expr {100 * $link + $bit}]\]"
        }
    }
    return $order
}

# pins on the M5 tracks of a slice placed on a multiple of their pitch
set track 0.048
set track_offset 0.012
proc on_track {x} {
    expr {$::track_offset + round(($x - $::track_offset) / $::track) * $::track}
}
set pin_width 0.024
set pin_depth 0.384
set column [expr {$width / 4.0}]
set locations {}

# link pins on the south edge and egress pins on the north edge, in lane order
foreach {edge prefix} {south link north egress} {
    set order [link_order {} $prefix]
    for {set link 0} {$link < 4} {incr link} {
        set x [on_track [expr {$column * $link + 1.0}]]
        foreach name [lrange $order [expr {101 * $link}] [expr {101 * $link + 100}]] {
            dict set locations $name [list $edge $x]
            set x [expr {$x + 3 * $track}]
        }
    }
}

# other north pins in the gaps after each egress column
set control_bits {}
foreach port $north_control { lappend control_bits {*}[bits $port] }
set per_gap [expr {int(ceil([llength $control_bits] / 4.0))}]
for {set gap 0} {$gap < 4} {incr gap} {
    set x [on_track [expr {$column * $gap + 1.0 + 101 * 3 * $track + 4 * $track}]]
    foreach name [lrange $control_bits [expr {$per_gap * $gap}] [expr {$per_gap * $gap + $per_gap - 1}]] {
        dict set locations $name [list north $x]
        set x [expr {$x + 3 * $track}]
        if {$x > $column * ($gap + 1) - $track} { error "north gap $gap overflows" }
    }
}

# LEF
set lef [open [file join $out_dir dsk_slice.lef] w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO dsk_slice"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN dsk_slice 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;" $width $height]
puts $lef "  SYMMETRY X Y ;"
foreach port $ports {
    lassign $port name direction
    set lef_direction [string toupper $direction]
    foreach bit [bits $port] {
        lassign [dict get $locations $bit] edge x
        if {$edge eq "south"} {
            set y0 0.0
            set y1 $pin_depth
        } else {
            set y0 [expr {$height - $pin_depth}]
            set y1 $height
        }
        set use [expr {$bit eq "core_clk" ? "CLOCK" : "SIGNAL"}]
        puts $lef "  PIN $bit"
        puts $lef "    DIRECTION $lef_direction ;"
        puts $lef "    USE $use ;"
        puts $lef "    PORT"
        puts $lef "      LAYER M5 ;"
        puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" \
            [expr {$x - $pin_width / 2}] $y0 [expr {$x + $pin_width / 2}] $y1]
        puts $lef "    END"
        puts $lef "  END $bit"
    }
}

# supply straps on M6, the slice grid's top layer
set strap_width 0.544
set strap_pitch 5.4
set straps {}
set y 2.7
set net VDD
while {$y + $strap_width < $height - 2.0} {
    lappend straps [list $net $y]
    set net [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    set y [expr {$y + $strap_pitch / 2}]
}
foreach {net use} {VDD POWER VSS GROUND} {
    puts $lef "  PIN $net"
    puts $lef "    DIRECTION INOUT ;"
    puts $lef "    USE $use ;"
    puts $lef "    PORT"
    puts $lef "      LAYER M6 ;"
    foreach strap $straps {
        lassign $strap strap_net y
        if {$strap_net ne $net} continue
        puts $lef [format "        RECT 0.000 %.3f %.3f %.3f ;" $y $width [expr {$y + $strap_width}]]
    }
    puts $lef "    END"
    puts $lef "  END $net"
}

# obstructions: the slice owns M1 to M6, less the pin ends and the straps
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4} {
    puts $lef "    LAYER $layer ;"
    puts $lef [format "      RECT 0.000 0.000 %.3f %.3f ;" $width $height]
}
set clearance [expr {$pin_depth + 0.1}]
puts $lef "    LAYER M5 ;"
puts $lef [format "      RECT 0.000 %.3f %.3f %.3f ;" $clearance $width [expr {$height - $clearance}]]
puts $lef "    LAYER M6 ;"
set bottom 0.0
foreach strap $straps {
    set y [lindex $strap 1]
    set top [expr {$y - 0.1}]
    if {$top > $bottom} {
        puts $lef [format "      RECT 0.000 %.3f %.3f %.3f ;" $bottom $width $top]
    }
    set bottom [expr {$y + $strap_width + 0.1}]
}
puts $lef [format "      RECT 0.000 %.3f %.3f %.3f ;" $bottom $width $height]
puts $lef "  END"
puts $lef "END dsk_slice\n\nEND LIBRARY"
close $lef

# Liberty at the slow corner: every input is taken by a register near its
# pin and every output leaves one, with the clock taken as ideal inside
set input_setup 40
set input_hold 15
set output_delay 120
set output_slew 25
set lib [open [file join $out_dir dsk_slice.lib] w]
puts $lib "library (dsk_slice_estimate) \{"
puts $lib "  delay_model : table_lookup;"
puts $lib "  time_unit : \"1ps\";"
puts $lib "  voltage_unit : \"1V\";"
puts $lib "  current_unit : \"1mA\";"
puts $lib "  leakage_power_unit : \"1pW\";"
puts $lib "  pulling_resistance_unit : \"1kohm\";"
puts $lib "  capacitive_load_unit (1, ff);"
puts $lib "  nom_process : 1;"
puts $lib "  nom_temperature : 100;"
puts $lib "  nom_voltage : 0.63;"
puts $lib "  input_threshold_pct_rise : 50;"
puts $lib "  input_threshold_pct_fall : 50;"
puts $lib "  output_threshold_pct_rise : 50;"
puts $lib "  output_threshold_pct_fall : 50;"
puts $lib "  slew_lower_threshold_pct_rise : 10;"
puts $lib "  slew_lower_threshold_pct_fall : 10;"
puts $lib "  slew_upper_threshold_pct_rise : 90;"
puts $lib "  slew_upper_threshold_pct_fall : 90;"
puts $lib "  slew_derate_from_library : 1;"
puts $lib "  default_max_transition : 320;"
puts $lib "  operating_conditions (PVT_0P63V_100C) { process : 1; temperature : 100; voltage : 0.63; }"
puts $lib "  default_operating_conditions : PVT_0P63V_100C;"
set widths {}
foreach port $ports {
    lassign $port name direction high low
    if {$high >= 0} { dict set widths [expr {$high - $low + 1}] 1 }
}
foreach bus_width [lsort -integer [dict keys $widths]] {
    puts $lib "  type (bus_$bus_width) { base_type : array; data_type : bit; bit_width : $bus_width; bit_from : [expr {$bus_width - 1}]; bit_to : 0; downto : true; }"
}
puts $lib "  cell (dsk_slice) \{"
puts $lib [format "    area : %.3f;" [expr {$width * $height}]]
puts $lib "    is_macro_cell : true;"
puts $lib "    dont_touch : true;"
puts $lib "    dont_use : true;"
puts $lib "    interface_timing : true;"
puts $lib "    pg_pin (VDD) { pg_type : primary_power; voltage_name : VDD; }"
puts $lib "    pg_pin (VSS) { pg_type : primary_ground; voltage_name : VSS; }"
foreach port $ports {
    lassign $port name direction high low
    if {$high >= 0} {
        puts $lib "    bus ($name) \{"
        puts $lib "      bus_type : bus_[expr {$high - $low + 1}];"
    } else {
        puts $lib "    pin ($name) \{"
    }
    puts $lib "      direction : $direction;"
    puts $lib "      related_power_pin : VDD;"
    puts $lib "      related_ground_pin : VSS;"
    if {$name eq "core_clk"} {
        puts $lib "      clock : true;"
        puts $lib "      capacitance : 2.0;"
    } elseif {$direction eq "input"} {
        puts $lib "      capacitance : 0.6;"
        set checks [list setup_rising $input_setup hold_rising $input_hold]
        # the reset goes to the slice's reset synchronizer
        if {$name eq "core_rst_n"} { set checks [list recovery_rising $input_setup removal_rising $input_hold] }
        foreach {kind value} $checks {
            puts $lib "      timing () \{"
            puts $lib "        related_pin : \"core_clk\";"
            puts $lib "        timing_type : $kind;"
            puts $lib "        rise_constraint (scalar) { values (\"$value\"); }"
            puts $lib "        fall_constraint (scalar) { values (\"$value\"); }"
            puts $lib "      \}"
        }
    } else {
        puts $lib "      max_capacitance : 40;"
        puts $lib "      timing () \{"
        puts $lib "        related_pin : \"core_clk\";"
        puts $lib "        timing_type : rising_edge;"
        puts $lib "        cell_rise (scalar) { values (\"$output_delay\"); }"
        puts $lib "        cell_fall (scalar) { values (\"$output_delay\"); }"
        puts $lib "        rise_transition (scalar) { values (\"$output_slew\"); }"
        puts $lib "        fall_transition (scalar) { values (\"$output_slew\"); }"
        puts $lib "      \}"
    }
    puts $lib "    \}"
}
puts $lib "  \}"
puts $lib "\}"
close $lib
puts "dsk_slice stand-in: [llength $ports] ports, [dict size $locations] pins, [llength $straps] straps"
