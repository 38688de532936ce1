# What both speed grades' configurations of the top after ECO 2 share beside
# signoff/dsk_top_shared.toml: the ECO's final files, the netlist of the twice-patched RTL, the
# spare top that the ECO started from and what it must keep, and the pin order.

# The twice-patched RTL (make eco2-src) synthesized as the top is (make synth-top-eco2); the
# ECO's final files from its stage on release 1.5's final top (make final-top-eco2).
[files]
synth = "build/dsk_top_eco2/synth/dsk_top.v"
def = "build/dsk_top_eco2/final/dsk_top.def"
gds = "build/dsk_top_eco2/final/dsk_top.gds"

# the pin order written from the ECO's layout equals the committed one
[[rebuilt]]
committed = "views/dsk_top_pins.tsv"
built = "build/dsk_top_eco2/views/dsk_top_pins.tsv"

# a change in metal and vias alone: every cell of the spare top, fill included, keeps its master
# and its place, and only the spares that the change uses join the clock tree
[frozen]
start = "build/dsk_top_spares/final/dsk_top.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "hold_slack_ns"
min = 0.005
