# clock tree
# The RAMs' clock pins are taken off core_clk while the tree is built, so that the builder
# gives them no macro tree of their own, and hung on the register tree after it. The slices
# stay on the tree, which balances them by the clock latency that their Liberty views give.
export PRE_CTS_TCL = $(DSK_ROOT)/flow/dsk_top/pre_cts.tcl
export POST_CTS_TCL = $(DSK_ROOT)/flow/dsk_top/post_cts.tcl

# The port budgets count from the tree's mean arrival, so timing is repaired only after the
# constraints have been read again behind the tree (post_cts.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
