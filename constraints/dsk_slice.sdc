# The mode files set slice_mode and slice_period before sourcing this file. Without them it is the
# layout flow's file, which leaves scan_en and test_mode free so that shift paths are
# timed and get hold repair beside the functional ones, at the core period of the speed
# grade that DSK_GRADE names (dsk_grades.tcl).
if {![info exists slice_mode]} {
  set slice_mode flow
}
if {![info exists slice_period]} {
  source [file join [file dirname [info script]] dsk_grades.tcl]
  set slice_period [dsk_core_period]
}
if {![info exists slice_external_driver]} {
  set slice_external_driver 1
}

# core clock
create_clock -name core_clk -period $slice_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan_en and test_mode are held by case analysis in each mode, which selects the
# functional data, the clock gates' enables and the reset synchronizer's output
switch $slice_mode {
  func {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
  }
  shift {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
  }
}

# outside drivers and loads
# The timing views leave the driver out, because the top's own cells drive these pins.
if {$slice_external_driver} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
# the top's wires from the north pins into the strip, up to 19.7 fF (egress and scan) and
# 29.1 fF (read data, probe reports and events) on the release candidate
set_load 25 [all_outputs]
set_load 35 [get_ports {cfg_read_data[*] probe_* event_*}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have typical views only, so they take twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set half_period [expr {$slice_period / 2.0}]

# Budgets from the slice's reference, minimum and maximum, in ps. The top's part of each path
# is its routed share with 15 ps added, and each minimum is the top's earliest change less
# 10 ps. In shift the functional ports take half the period, and in func the scan ports.
if {$slice_mode eq "shift"} {
  set link_budget [list 0 $half_period]
  set egress_budget [list 0 $half_period]
  set input_budget [list 0 $half_period]
  set output_budget [list 0 $half_period]

  # Scan takes 4000 ps outside the block and leaves the top 1000 ps across its strip each
  # way, since the layout does not shorten these wires in shift.
  set scan_in_budget [list 20 $half_period]
  set scan_out_budget [list 35 $half_period]
} else {
  # fabric links: 376 ps outside the block, and 110 ps for the top's port buffer, its hold
  # cells and its reference clock, which lags the slices' by up to 47 ps at SS
  set link_budget {-25 486}

  # egress: 470 ps outside the block, and 80 ps across the top's strip to its port buffers
  set egress_budget {-5 550}

  # chip time, fabric latency and register access from the top's registers
  set input_budget {10 420}

  # Read data, probe reports and events go to the top's registers, setup included. The
  # probe report registers stand by the pins and are clocked late, so the outputs must hold
  # until 20 ps after the reference.
  set output_budget {-20 375}

  set scan_in_budget [list 0 $half_period]
  set scan_out_budget [list 0 $half_period]
}

# fabric links
set_input_delay {*}$outside -max [lindex $link_budget 1] [get_ports {link_valid[*] link_data[*]}]
set_input_delay {*}$outside -min [lindex $link_budget 0] [get_ports {link_valid[*] link_data[*]}]

# egress
set_output_delay {*}$outside -max [lindex $egress_budget 1] [get_ports {egress_valid[*] egress_data[*]}]
set_output_delay {*}$outside -min [lindex $egress_budget 0] [get_ports {egress_valid[*] egress_data[*]}]

# chip time, fabric latency and register access
set_input_delay {*}$outside -max [lindex $input_budget 1] [get_ports {chip_time[*] fabric_latency[*] cfg_valid cfg_write cfg_address[*] cfg_write_data[*]}]
set_input_delay {*}$outside -min [lindex $input_budget 0] [get_ports {chip_time[*] fabric_latency[*] cfg_valid cfg_write cfg_address[*] cfg_write_data[*]}]

# read data, probe reports and events
set_output_delay {*}$outside -max [lindex $output_budget 1] [get_ports {cfg_read_data[*] probe_* event_*}]
set_output_delay {*}$outside -min [lindex $output_budget 0] [get_ports {cfg_read_data[*] probe_* event_*}]

# scan
set_input_delay {*}$outside -max [lindex $scan_in_budget 1] [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min [lindex $scan_in_budget 0] [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max [lindex $scan_out_budget 1] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min [lindex $scan_out_budget 0] [get_ports {scan_out[*]}]

# reset
if {$slice_mode eq "func"} {
  # core_rst_n is asynchronous to core_clk. Its assertion must reach the reset synchronizer
  # within one period, of which the top keeps all but 200 ps, and its release is
  # resynchronized there, so it has no hold check.
  set_max_delay -ignore_clock_latency 200 -from [get_ports core_rst_n]
  set_false_path -hold -from [get_ports core_rst_n]
} else {
  # In scan modes test_mode passes core_rst_n straight to the registers, and the tester
  # drives it as it drives the scan inputs. The layout flow times it so too, which gives the
  # synchronizer's clear pins their removal margin in shift.
  set_input_delay {*}$outside -max $half_period [get_ports core_rst_n]
  set_input_delay {*}$outside -min 0 [get_ports core_rst_n]
}
