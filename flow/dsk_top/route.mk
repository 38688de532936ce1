# global route
# Slew, load and setup are repaired at the global route's parasitics, hold on the routed top at
# its extracted ones (eco.tcl), so the hook takes hold out of this repair.
export PRE_GLOBAL_ROUTE_TCL = $(DSK_ROOT)/flow/dsk_top/pre_grt.tcl

# routing
# Fill cells of every flavour go in before detailed routing, so that the router sees them,
# because cells added after it can break spacing to the wires. The stage after routing then
# finds the rows full.
export PRE_DETAIL_ROUTE_TCL = $(DSK_ROOT)/flow/dsk_top/fill.tcl
export TOP_FILL_CELLS = $(FILL_CELLS)
