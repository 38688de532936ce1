# release 1.3's final slice, which both speed grades judge
[files]
synth = "build/dsk_slice/synth/dsk_slice.v"
def = "build/dsk_slice/final/dsk_slice.def"
gds = "build/dsk_slice/final/dsk_slice.gds"

# the committed pin order, which make pin-orders copies from the views
[[rebuilt]]
committed = "views/dsk_slice_pins.tsv"
built = "build/dsk_slice/views/dsk_slice_pins.tsv"
