# clock tree
# The register files' clock pins are taken off the clock net while the tree is built, so that
# the builder gives them no macro tree of their own, and hung on the register tree after it.
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# The port budgets count from the tree's mean arrival, so timing is repaired only after the
# constraints have been read again behind the tree (post_cts.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export SLICE_SDC = $(PROJECT_DIR)/constraints/dsk_slice.sdc

# Hold is repaired with 10 ps in hand, of which the routed parasitics take up to 15 ps back
# at a few ends (eco.tcl).
export HOLD_SLACK_MARGIN = 10
