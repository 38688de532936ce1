# No hold repair at global route: at a margin of -1000 ps no end is repaired. Ends that missed
# hold by a few ps at these estimates, or met it within the margin, took 200 to 800 cells of
# padding here, and most of them meet it at the extracted parasitics of the routed slice,
# where eco.tcl mends the rest.
set ::env(HOLD_SLACK_MARGIN) -1000
