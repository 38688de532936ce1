# holds a placed level to its constraints, macros and supplies before it is routed
set kit $::env(KIT_DIR)
set failures 0

read_db $::env(GATE_DATABASE)

# slow corner views of every flavour in the layout, then the macros
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach {flavour suffix} {LVT L SLVT SL RVT R} {
  if {[[ord::get_db] findMaster INVx1_ASAP7_75t_$suffix] eq "NULL"} {
    continue
  }
  dict for {group release} $releases {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_$release
  }
}
foreach view $::env(GATE_MACRO_LIBERTY) {
  read_liberty $view
}

# constraints: a name that matches nothing is a warning of the timer, which the make rule counts
read_sdc $::env(GATE_SDC)
source $kit/setRC.tcl
estimate_parasitics -placement

# unconstrained endpoints, unclocked registers, loops
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
  puts "GATE FAIL constraints: check_setup reports the endpoints above"
  incr failures
}

# macros inside the core, on the manufacturing grid, apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    puts "GATE FAIL macro $name is not placed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "GATE FAIL macro $name lies outside the core"
    incr failures
  }
  set origin [$inst getOrigin]
  if {[lindex $origin 0] % $grid || [lindex $origin 1] % $grid} {
    puts "GATE FAIL macro $name is off the manufacturing grid"
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "GATE FAIL macro $name overlaps [$other getName]"
      incr failures
    }
  }
  lappend macros $inst
}

# legal placement of every cell
if {[catch {check_placement -verbose} message]} {
  puts "GATE FAIL placement: $message"
  incr failures
}

# every supply pin on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      if {$open_supplies < 10} {
        puts "GATE FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  puts "GATE FAIL $open_supplies supply pins are not connected"
  incr failures
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "GATE FAIL grid $net: $message"
    incr failures
  }
}

puts "gate: $failures failures, [llength $macros] macros"
if {$failures} {
  exit 1
}
