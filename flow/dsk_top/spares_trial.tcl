# A trial change in metal only on a copy of the spare top: STATUS bit 7 and IRQ_ENABLE bit 7 from
# the cells of register group spare_r07, wired to the nets of the register block's bit 6 logic.
# No cell is placed, moved or removed, fill included; only wires and vias change.
set out $::env(TRIAL_OUT)
read_db $::env(TRIAL_START)
set block [ord::get_db_block]
set group spare_r07
set_routing_layers -signal $::env(TRIAL_LAYERS)
global_route -start_incremental

set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

proc cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "trial: no cell $name" }
  return $inst
}
proc net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "trial: no net $name" }
  return $net
}
proc pin_net {name pin} {
  set net [[[cell $name] findITerm $pin] getNet]
  if {$net eq "NULL"} { error "trial: $name/$pin is open" }
  return $net
}
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

# a spare input leaves its tie net for the change's net
proc wire {name pin net} {
  set iterm [[cell $name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}
proc new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} { error "trial: net $name exists already" }
  return [odb::dbNet_create [ord::get_db_block] $name]
}
proc drive {name pin net_name} {
  set net [new_net $net_name]
  [[cell $name] findITerm $pin] connect $net
  touch $net
  return $net
}

# the group's centroid, and the copy of a source net that is driven nearest to it, through the
# buffers of the source's tree
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set xs 0
set ys 0
set members 0
foreach inst [$block getInsts] {
  if {![string match ${group}_* [$inst getName]]} continue
  lassign [centre $inst] x y
  incr xs $x
  incr ys $y
  incr members
}
set ::here [list [expr {$xs / $members}] [expr {$ys / $members}]]
proc apart {inst} {
  lassign [centre $inst] x y
  lassign $::here gx gy
  return [expr {abs($x - $gx) + abs($y - $gy)}]
}
proc nearest_copy {net} {
  set best $net
  set best_distance [apart [[$net getFirstOutput] getInst]]
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach candidate $frontier {
      foreach iterm [$candidate getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        set copy [[$inst findITerm Y] getNet]
        if {$copy eq "NULL"} continue
        lappend next $copy
        set distance [apart $inst]
        if {$distance < $best_distance} {
          set best $copy
          set best_distance $distance
        }
      }
    }
    set frontier $next
  }
  utl::info FLW 993 [format "source %s taken from %s, driven %.1f um from the group" [$net getName] [$best getName] [expr {$best_distance / 1000.0}]]
  return $best
}

# A source driven farther than a hop from the group is repeated by the BUFx4 of spare groups
# along the way, each at most a hop from the last, as a metal-only change must.
set hop 100000
proc group_centre {name} {
  set xs 0
  set ys 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ${name}_* [$inst getName]]} continue
    lassign [centre $inst] x y
    incr xs $x
    incr ys $y
    incr count
  }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}
set ways {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_r[0-9]+)_buf0$} [$inst getName]] && ![string match ${group}_* [$inst getName]]} {
    set name [string range [$inst getName] 0 end-5]
    lappend ways [list $name [group_centre $name]]
  }
}
proc repeat {net} {
  lassign [centre [[$net getFirstOutput] getInst]] x y
  lassign $::here gx gy
  set count 0
  while {abs($x - $gx) + abs($y - $gy) > $::hop} {
    set best ""
    foreach way $::ways {
      lassign $way name point
      lassign $point wx wy
      set step [expr {abs($wx - $x) + abs($wy - $y)}]
      set left [expr {abs($gx - $wx) + abs($gy - $wy)}]
      if {$step > $::hop || $left >= abs($gx - $x) + abs($gy - $y) || [[[cell ${name}_buf0] findITerm A] getNet] eq "NULL"} continue
      if {[[[cell ${name}_buf0] findITerm Y] getNet] ne "NULL"} continue
      if {$best eq "" || $left < $best_left} {
        set best $name
        set best_left $left
        set best_point $point
      }
    }
    if {$best eq ""} { error "trial: no spare buffer within a hop on the way from [$net getName]" }
    wire ${best}_buf0 A $net
    set net [drive ${best}_buf0 Y trial_repeat_[$net getName]_$count]
    lassign $best_point x y
    incr count
    utl::info FLW 995 [format "repeater %s_buf0 on the way, %.1f um from the group" $best [expr {$best_left / 1000.0}]]
  }
  return $net
}

# sources in the register block, from the logic of STATUS bit 6 and IRQ_ENABLE bit 6, each
# from its copy nearest the group
set reset_n [nearest_copy [net net6396]]
set strobe_n [repeat [nearest_copy [net net10407]]]
set data_n [repeat [nearest_copy [pin_net {u_registers.access_write_data\[7\]$_DFF_P_} QN]]]
set status_select_n [nearest_copy [net _05325_]]
set enable_select_n [nearest_copy [net _04417_]]

# the decode's four registered signals: the nearest flip-flops on core_clk's own leaves
set link_start {u_latency_table.p2_valid$_SDFF_PP0_}
set nearby {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* $name] || $name eq $link_start} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || ![string match *_core_clk [$clock getName]]} continue
  lappend nearby [list [apart $inst] $inst]
}
set sources {}
foreach entry [lrange [lsort -integer -index 0 $nearby] 0 3] {
  lassign $entry distance inst
  lappend sources [[$inst findITerm QN] getNet]
  utl::info FLW 994 [format "decode input from %s, %.1f um from the group" [$inst getName] [expr {$distance / 1000.0}]]
}
set status_leaf [net clknet_leaf_34_core_clk]
set enable_leaf [net _03497_]

# S: set from the decode, cleared by the write, set winning, reset
set status_n [drive ${group}_flop0 QN trial_status_n]
set enable_n [drive ${group}_flop1 QN trial_enable_n]
foreach pin {A B C D} source $sources {
  wire ${group}_decode0 $pin $source
}
set set_net [drive ${group}_decode0 Y trial_set]
wire ${group}_or0 A $strobe_n
wire ${group}_or0 B $data_n
set clear_n [drive ${group}_or0 Y trial_clear_n]
wire ${group}_inv0 A $status_n
set status [drive ${group}_inv0 Y trial_status]
wire ${group}_ao0 A1 $status
wire ${group}_ao0 A2 $clear_n
wire ${group}_ao0 B $set_net
set next [drive ${group}_ao0 Y trial_next]
wire ${group}_and0 A $reset_n
wire ${group}_and0 B $next
set status_d [drive ${group}_and0 Y trial_status_d]
wire ${group}_hold0 A $status_d
wire ${group}_flop0 D [drive ${group}_hold0 Y trial_status_held]

# E: the write data on IRQ_ENABLE's own gated clock
wire ${group}_inv1 A $data_n
set data [drive ${group}_inv1 Y trial_data]
wire ${group}_and1 A $reset_n
wire ${group}_and1 B $data
set enable_d [drive ${group}_and1 Y trial_enable_d]
wire ${group}_hold1 A $enable_d
wire ${group}_flop1 D [drive ${group}_hold1 Y trial_enable_held]

# read data bit 7: two more factors of its product term, ahead of the output inverter
set read_inverter [[[pin_net {u_registers.top_read_data\[7\]$_DFF_P_} D] getFirstOutput] getInst]
set read_iterm [$read_inverter findITerm A]
set product [$read_iterm getNet]
wire ${group}_oa0 A1 $status_select_n
wire ${group}_oa0 A2 $status_n
wire ${group}_oa0 B $product
set read_status [drive ${group}_oa0 Y trial_read_status]
wire ${group}_oa1 A1 $enable_select_n
wire ${group}_oa1 A2 $enable_n
wire ${group}_oa1 B $read_status
set read_both [drive ${group}_oa1 Y trial_read]
touch $product
$read_iterm disconnect
$read_iterm connect $read_both

# interrupt: one more factor of the product under core_irq's NOR
set irq_iterm [[cell {u_registers.core_irq$_SDFF_PP0_}] findITerm D]
set irq_gate [[[$irq_iterm getNet] getFirstOutput] getInst]
set irq_input [$irq_gate findITerm B]
set irq_product [$irq_input getNet]
wire ${group}_oa2 A1 $status_n
wire ${group}_oa2 A2 $enable_n
wire ${group}_oa2 B $irq_product
set irq_new [drive ${group}_oa2 Y trial_irq]
touch $irq_product
$irq_input disconnect
$irq_input connect $irq_new

# clocks: S on the nearest core_clk leaf, E on IRQ_ENABLE's gated net
wire ${group}_flop0 CLK $status_leaf
wire ${group}_flop1 CLK $enable_leaf

# Scan: S and E go into the chain after u_latency_table.p2_valid, which takes their scan
# enable; the links after S and after E are padded for hold.
set scan_enable [pin_net $link_start SE]
set link [pin_net $link_start QN]
# the next member's scan input, through the buffers and delay cells of the link
proc next_scan_input {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {$pin eq "SI"} { return $iterm }
    if {$depth > 0 && [regexp {^(BUF|HB)} $master]} {
      set found [next_scan_input [[[$iterm getInst] findITerm Y] getNet] [expr {$depth - 1}]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}
set next_member [next_scan_input $link 4]
if {$next_member eq ""} { error "trial: no scan input after $link_start" }
set link [$next_member getNet]
utl::info FLW 991 "scan: S and E after $link_start, ahead of [[$next_member getInst] getName] on [$link getName]"
wire ${group}_flop0 SE $scan_enable
wire ${group}_flop1 SE $scan_enable
wire ${group}_flop0 SI $link
wire ${group}_hold2 A $status_n
wire ${group}_flop1 SI [drive ${group}_hold2 Y trial_scan_status]
wire ${group}_hold3 A $enable_n
$next_member disconnect
touch $link
$next_member connect [drive ${group}_hold3 Y trial_scan_enable]

# no cell moved, resized, added or removed
set cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} { error "trial: new cell $name" }
  lassign [dict get $start $name] location master
  if {[$inst getLocation] ne $location || [[$inst getMaster] getName] ne $master} { error "trial: cell $name moved or changed" }
  incr cells
}
if {$cells != [dict size $start]} { error "trial: [expr {[dict size $start] - $cells}] cells removed" }

# the touched nets routed again
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::info FLW 992 "[dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $out/drc.rpt -verbose 1
check_placement
write_db $out/dsk_top.odb
write_def $out/dsk_top.def
write_verilog $out/dsk_top.v
