# global route
# Signals and the clock route on M2 to M6 (config.mk), M7 and above belong to the top.
# Slew, load and setup are repaired at the global route's parasitics, hold on the routed
# slice at its extracted ones (eco.tcl), so the hook takes hold out of this repair.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_grt.tcl
