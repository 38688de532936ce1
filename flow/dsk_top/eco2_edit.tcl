# ECO 2 on the spare top in metal and vias only: the mapped connection edits, then the touched
# nets routed again. No cell is placed, moved, resized or removed, fill included.
set out $::env(ECO2_OUT)
read_db $::env(ECO2_START)
set block [ord::get_db_block]

set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

set_routing_layers -signal $::env(ECO2_LAYERS)
global_route -start_incremental

# edits
set touched [dict create]
proc eco2_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} { error "eco2: net $name exists already" }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  dict set ::touched $name $net
}
proc eco2_connect {cell pin name} {
  set inst [[ord::get_db_block] findInst $cell]
  if {$inst eq "NULL"} { error "eco2: no cell $cell" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco2: $cell has no pin $pin" }
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "eco2: no net $name" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched $name $net
}
source $::env(ECO2_EDITS)

# no cell added, removed, moved, turned or resized
set cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} { error "eco2: new cell $name" }
  lassign [dict get $start $name] location master orient
  if {[$inst getLocation] ne $location || [[$inst getMaster] getName] ne $master || [$inst getOrient] ne $orient} {
    error "eco2: cell $name moved or changed"
  }
  incr cells
}
if {$cells != [dict size $start]} { error "eco2: [expr {[dict size $start] - $cells}] cells removed" }
utl::info FLW 981 "$cells cells, none added, moved, resized or removed; [dict size $touched] nets touched"

set touched_file [open $out/touched.txt w]
puts $touched_file [join [lsort [dict keys $touched]] \n]
close $touched_file

# the touched nets routed again, or the edits alone saved for the judge and the stop
if {$::env(ECO2_ROUTE)} {
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $out/drc.rpt -verbose 1
  check_placement
}
write_db $out/dsk_top.odb
write_def $out/dsk_top.def
write_verilog $out/dsk_top.v
