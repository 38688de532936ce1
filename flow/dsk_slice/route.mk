# global route
# Signals and the clock route on M2 to M6 (config.mk), M7 and above belong to the top.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_grt.tcl
