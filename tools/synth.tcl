# gatesyn script for one hardened level, driven by tools/synth.mk through the environment
set top $::env(SYNTH_TOP)
set kit $::env(KIT_DIR)
set out $::env(SYNTH_OUT)
set corner SS

set_thread_count $::env(SYNTH_THREADS)

# libraries: LVT first for the units and the main flavour, memories last
foreach flavour $::env(SYNTH_FLAVOURS) {
  set vt [dict get {L LVT R RVT SL SLVT} $flavour]
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty {*}[glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
  }
}
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $kit/lib/NLDM/$macro.lib
}

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour $::env(SYNTH_FLAVOURS) {
  read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(SYNTH_MACROS) {
  read_lef $kit/lef/$macro.lef
}
flow_source $kit/setRC.tcl

# the kit's congested cells, and flip-flops without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFL* SDF*}

# each constant output its own tie cell, which the scan stitching replaces
set_tie_cells -per_port

# registers pair by name and polarity with the RTL's
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources from the level's file list, one path a line from the repository's root
set files {}
set list [open $::env(SYNTH_FILELIST)]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "//*" $line] || [string match "#*" $line]} continue
  lappend files $line
}
close $list
set defines {}
foreach define $::env(SYNTH_DEFINES) {
  lappend defines -define $define
}
set_reset_inputs $::env(SYNTH_RESETS)
read_rtl -top $top {*}$defines {*}$files
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# instantiated clock gates stay, also those that are always enabled
set gates [get_cells -hierarchical *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/$top.v
