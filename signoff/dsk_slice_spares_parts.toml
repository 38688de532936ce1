# What both speed grades' configurations of the slice with spare cells share beside
# signoff/dsk_slice_parts.toml: the spare stage's final files, the layout that it started from
# and what it must keep, and the pin order. The spares are not in the synthesized netlist.
[files]
synth = "build/dsk_slice/synth/dsk_slice.v"
def = "build/dsk_slice_spares/final/dsk_slice.def"
gds = "build/dsk_slice_spares/final/dsk_slice.gds"

# the pin order written from the spare slice equals release 1.3's committed one
[[rebuilt]]
committed = "views/dsk_slice_pins.tsv"
built = "build/dsk_slice_spares/views/dsk_slice_pins.tsv"

# The stage starts from release 1.3's final slice as make rebuilds it.
[frozen]
start = "build/dsk_slice/final/dsk_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "the spare groups and their tie cells are new cells placed into the sites that fill gave up; each input is tied and no output drives a net, so they take no part in the logic or the clock tree"
