# routing
# Fill cells of every flavour go in before detailed routing, so that the router sees them,
# because cells added after it can break spacing to the wires. The stage after routing then
# finds the rows full.
export PRE_DETAIL_ROUTE_TCL = $(DSK_ROOT)/flow/dsk_top/fill.tcl
export TOP_FILL_CELLS = $(FILL_CELLS)
