# No hold repair at global route: at a margin of -1000 ps no end is repaired. The global
# route's parasitics put the slices' clock pins 18 to 31 ps later at FF than the routed
# top's extraction (the tree's root net, 71 fF against 56 fF extracted), and the repair padded
# the slices' link inputs against that: 1,449 chains in release 1.0. Hold is repaired once on
# the routed top at its extracted parasitics (eco.tcl).
set ::env(HOLD_SLACK_MARGIN) -1000

source [file join [file dirname [info script]] .. common slice_budgets.tcl]
assign_slice_budgets $::env(SLICE_BUDGET_SDC) $::env(SLICE_VIEW_DIR)
