# What both speed grades' configurations of the top after ECO 1 share beside
# signoff/dsk_top_shared.toml: the ECO's final files, the netlist of the patched RTL, the
# layout that the ECO started from and what it must keep, and the pin order.

# The patched RTL (make eco1-src) synthesized as the top is (make synth-top-eco1); the ECO's
# final files from its stage on release 1.3's final top (make final-top-eco1).
[files]
synth = "build/dsk_top_eco1/synth/dsk_top.v"
def = "build/dsk_top_eco1/final/dsk_top.def"
gds = "build/dsk_top_eco1/final/dsk_top.gds"

# the pin order written from the ECO's layout equals release 1.3's committed one
[[rebuilt]]
committed = "views/dsk_top_pins.tsv"
built = "build/dsk_top_eco1/views/dsk_top_pins.tsv"

# The ECO starts from release 1.3's final top as make rebuilds it, and keeps its ports, pins,
# pin order, outline, placement and clock tree.
[frozen]
start = "build/dsk_top/final/dsk_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
