# What both speed grades' configurations of the top with spare cells share beside
# signoff/dsk_top_shared.toml: the spare stage's final files on the top after ECO 1, the
# netlist of ECO 1's patched RTL, the layout that the stage started from and what it must
# keep, and the pin order.
[files]
synth = "build/dsk_top_eco1/synth/dsk_top.v"
def = "build/dsk_top_spares/final/dsk_top.def"
gds = "build/dsk_top_spares/final/dsk_top.gds"

# the pin order written from the spare top equals the committed one
[[rebuilt]]
committed = "views/dsk_top_pins.tsv"
built = "build/dsk_top_spares/views/dsk_top_pins.tsv"

# The stage starts from the final top after ECO 1 as make rebuilds it.
[frozen]
start = "build/dsk_top_eco1/final/dsk_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "the spare groups and their tie cells are new cells placed into the sites that fill gave up; each input is tied and no output drives a net, so they take no part in the logic or the clock tree"
