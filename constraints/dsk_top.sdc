# The mode files set top_mode and the two periods before sourcing this file. Without them it is
# the layout flow's file, which leaves scan_en and test_mode free so that shift paths are timed
# and get hold repair beside the functional ones, at the core period of the speed grade that
# DSK_GRADE names (dsk_grades.tcl).
if {![info exists top_mode]} {
  set top_mode flow
}
if {![info exists core_period]} {
  source [file join [file dirname [info script]] dsk_grades.tcl]
  set core_period [dsk_core_period]
}
if {![info exists ring_period]} {
  set ring_period 5000
}
# The top's timing views are written without the outside driver, whose delay would otherwise
# enter every arc from an input.
if {![info exists top_external_driver]} {
  set top_external_driver 1
}

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# scan_en and test_mode are held by case analysis in each mode, which selects the functional
# data, the clock gates' enables and the reset synchronizers' outputs
switch $top_mode {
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
if {$top_external_driver} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The flow and latency tables have typical views only, so they take twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]
if {$top_mode eq "shift"} {
  set link_budget [expr {0.4 * $core_period}]
  set egress_budget [expr {0.4 * $core_period}]
  set lookup_budget [expr {0.4 * $core_period}]
  set ring_budget [expr {0.4 * $ring_period}]
  set core_share [expr {0.4 * $core_period}]
  set ring_share [expr {0.4 * $ring_period}]
} else {
  set link_budget 376
  set egress_budget 470
  set lookup_budget 425
  set ring_budget 2250
  set core_share [expr {0.5 * $core_period}]
  set ring_share [expr {0.5 * $ring_period}]
}

# fabric links
set_input_delay {*}$core -max $link_budget [get_ports {link_valid[*] link_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {link_valid[*] link_data[*]}]

# egress
set_output_delay {*}$core -max $egress_budget [get_ports {egress_valid[*] egress_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {egress_valid[*] egress_data[*]}]

# sprayer lookup
set_input_delay {*}$core -max $lookup_budget [get_ports {lookup_req_valid lookup_req_flow[*]}]
set_input_delay {*}$core -min 0 [get_ports {lookup_req_valid lookup_req_flow[*]}]
set_output_delay {*}$core -max $lookup_budget [get_ports {lookup_rsp_valid lookup_rsp_mask[*]}]
set_output_delay {*}$core -min 0 [get_ports {lookup_rsp_valid lookup_rsp_mask[*]}]

# register ring
set_input_delay {*}$ring -max $ring_budget [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max $ring_budget [get_ports {ring_out_valid ring_out_data[*] ring_irq}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*] ring_irq}]

# scan: chain 7 of the top holds the ring_clk registers, every other chain core_clk ones
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 40} {incr bit} {
  if {$bit != 7} {
    lappend core_scan_in "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
  }
}
set_input_delay {*}$core -max $core_share [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max $core_share [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max $ring_share [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max $ring_share [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]

# scan_en and test_mode reach the registers of both clocks
set_input_delay {*}$core -max $core_share [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$ring -max $ring_share -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$ring -min 0 -add_delay [get_ports {scan_en test_mode}]
if {$top_mode eq "flow"} {
  # Left free in the layout flow, each of them is timed only to the registers of the clock
  # that its delay names. The modes hold both by case analysis, which leaves no such path.
  set_false_path -from [get_clocks ring_clk] -through [get_ports {scan_en test_mode}] -to [get_clocks core_clk]
  set_false_path -from [get_clocks core_clk] -through [get_ports {scan_en test_mode}] -to [get_clocks ring_clk]

  # They change only between shift and capture, which run at the 10 ns shift clock, so the flow
  # gives them ten core periods (9.41 ns in grade 1062, 8.88 ns in grade 1125), within that
  # clock's period, and keeps their hold check at the launching edge.
  set_multicycle_path 10 -setup -from [get_ports {scan_en test_mode}] -to [get_clocks core_clk]
  set_multicycle_path 9 -hold -from [get_ports {scan_en test_mode}] -to [get_clocks core_clk]
  set_multicycle_path 2 -setup -from [get_ports {scan_en test_mode}] -to [get_clocks ring_clk]
  set_multicycle_path 1 -hold -from [get_ports {scan_en test_mode}] -to [get_clocks ring_clk]

  # test_mode gates every scan input at its port and every scan output at its chain end, so
  # they carry data only in shift, and the flow gives them the shift clock's time as well.
  set_multicycle_path 10 -setup -from [get_ports $core_scan_in]
  set_multicycle_path 9 -hold -from [get_ports $core_scan_in]
  set_multicycle_path 2 -setup -from [get_ports {scan_in[7]}]
  set_multicycle_path 1 -hold -from [get_ports {scan_in[7]}]
  set_multicycle_path 10 -setup -to [get_ports $core_scan_out]
  set_multicycle_path 9 -hold -to [get_ports $core_scan_out]
  set_multicycle_path 2 -setup -to [get_ports {scan_out[7]}]
  set_multicycle_path 1 -hold -to [get_ports {scan_out[7]}]
}

# resets
# Both resets are asserted asynchronously and released through a reset synchronizer in each
# domain and each slice. Assertion must arrive within one period of the clock it resets, and
# release is resynchronized, so they have no hold check. The bound ignores clock latency, so
# their delays count from the clock's own edge: from the registers' mean arrival they would
# bring the tree's latency in at the port, which at SS took 430 ps, nearly half of either
# grade's period.
set_input_delay -clock core_clk -max $core_share [get_ports core_rst_n]
set_input_delay -clock core_clk -min 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk -max $ring_budget [get_ports ring_rst_n]
set_input_delay -clock ring_clk -min 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
if {$top_mode eq "flow"} {
  # The same bound holds inside each slice up to the bypass of its reset synchronizer, which
  # its view leaves out. That part took 166 ps in the routed slice and the flat timing then
  # missed by 3.5 ps at slice 0, so the flow keeps 200 ps of the period for it.
  set_max_delay -ignore_clock_latency [expr {$core_period - 200}] -from [get_ports core_rst_n] \
    -to [get_pins u_slice*/core_rst_n]
}
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ring node crossing
# A request is held up until it is acknowledged, and both lines pass two-stage synchronizers.
# The request, the acknowledge, the interrupt and the core reset seen from the ring each need
# only to reach their synchronizer's first stage within one core period, whatever the tree's
# latency on either side.
set_max_delay -ignore_clock_latency $core_period \
  -from [get_cells {u_ring_node.request*}] \
  -to [get_cells {u_ring_target.u_request_sync.first_stage*}]
set_false_path -hold \
  -from [get_cells {u_ring_node.request*}] \
  -to [get_cells {u_ring_target.u_request_sync.first_stage*}]
set_max_delay -ignore_clock_latency $core_period \
  -from [get_cells {u_ring_target.acknowledge*}] \
  -to [get_cells {u_ring_node.u_acknowledge_sync.first_stage*}]
set_false_path -hold \
  -from [get_cells {u_ring_target.acknowledge*}] \
  -to [get_cells {u_ring_node.u_acknowledge_sync.first_stage*}]
set_max_delay -ignore_clock_latency $core_period \
  -from [get_cells {u_registers.core_irq*}] \
  -to [get_cells {u_ring_node.u_irq_sync.first_stage*}]
set_false_path -hold \
  -from [get_cells {u_registers.core_irq*}] \
  -to [get_cells {u_ring_node.u_irq_sync.first_stage*}]
set_max_delay -ignore_clock_latency $core_period \
  -from [get_cells {core_reset*}] \
  -to [get_clocks ring_clk]
set_false_path -hold \
  -from [get_cells {core_reset*}] \
  -to [get_clocks ring_clk]

# The address, write data and write flag of a request are loaded before the request rises and
# held until the acknowledge has fallen, and the read data is loaded before the acknowledge
# rises and held until the next request. Bounding them to one core period, like the request
# and acknowledge lines, makes them settle at least one core cycle before the synchronized
# line that samples them.
set_max_delay -ignore_clock_latency $core_period \
  -from [get_cells {u_ring_node.request_write* u_ring_node.request_address* u_ring_node.request_data*}] \
  -to [get_clocks core_clk]
set_false_path -hold \
  -from [get_cells {u_ring_node.request_write* u_ring_node.request_address* u_ring_node.request_data*}] \
  -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period \
  -from [get_cells {u_ring_target.acknowledge_data*}] \
  -to [get_clocks ring_clk]
set_false_path -hold \
  -from [get_cells {u_ring_target.acknowledge_data*}] \
  -to [get_clocks ring_clk]
