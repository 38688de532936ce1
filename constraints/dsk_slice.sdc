# The mode files set slice_mode and slice_period before sourcing this file. Without them it is the
# layout flow's file, which leaves scan_en and test_mode free so that shift paths are
# timed and get hold repair beside the functional ones.
if {![info exists slice_mode]} {
  set slice_mode flow
}
if {![info exists slice_period]} {
  set slice_period 941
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
set_load 5 [all_outputs]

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

# fabric links
# 376 ps outside the top, and 24 ps for the top's port buffer and its wire to the slice's south edge
# in shift every port takes half the 10 ns period, like the other ports
if {$slice_mode eq "shift"} {
  set link_budget $half_period
  set egress_budget $half_period
} else {
  set link_budget 400
  set egress_budget 520
}
set_input_delay {*}$outside -max $link_budget [get_ports {link_valid[*] link_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {link_valid[*] link_data[*]}]

# egress
# 470 ps outside the top, and 50 ps for the wire across the top's strip and its port buffer
set_output_delay {*}$outside -max $egress_budget [get_ports {egress_valid[*] egress_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {egress_valid[*] egress_data[*]}]

# chip time, fabric latency and register access from the top's registers, half the period each side
set_input_delay {*}$outside -max $half_period [get_ports {chip_time[*] fabric_latency[*] cfg_valid cfg_write cfg_address[*] cfg_write_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {chip_time[*] fabric_latency[*] cfg_valid cfg_write cfg_address[*] cfg_write_data[*]}]

# read data, probe reports and events to the top's registers, half the period each side
set_output_delay {*}$outside -max $half_period [get_ports {cfg_read_data[*] probe_* event_*}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_read_data[*] probe_* event_*}]

# scan, from and to the top's east edge, half the period each side
set_input_delay {*}$outside -max $half_period [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max $half_period [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# reset
if {$slice_mode eq "func"} {
  # core_rst_n is asynchronous to core_clk. Its assertion must reach the reset synchronizer
  # within one period, and its release is resynchronized there, so it has no hold check.
  set_max_delay -ignore_clock_latency $slice_period -from [get_ports core_rst_n]
  set_false_path -hold -from [get_ports core_rst_n]
} else {
  # In scan modes test_mode passes core_rst_n straight to the registers, and the tester
  # drives it as it drives the scan inputs. The layout flow times it so too, which gives the
  # synchronizer's clear pins their removal margin in shift.
  set_input_delay {*}$outside -max $half_period [get_ports core_rst_n]
  set_input_delay {*}$outside -min 0 [get_ports core_rst_n]
}
