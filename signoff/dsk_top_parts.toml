# What both speed grades' configurations of release 1.3's top share beside signoff/dsk_top_shared.toml:
# the final files of the top as release 1.3 builds it and its pin order. Each grade's configuration
# adds its locked limits, its design file, its modes and the slice's run that its levels check reads.

# The design under sign-off is the 128-deep block that the layout implements, and its one bench
# is the main bench. The runs at DELAY_DEPTH 96 (+test=delay_line, +test=wrap) test another
# design, so they are the project's own regression of the depth range: make bench runs them in
# four states, also in the landing test, and make bench-verilator as sign-off builds the bench.

[files]
synth = "build/dsk_top/synth/dsk_top.v"
def = "build/dsk_top/final/dsk_top.def"
gds = "build/dsk_top/final/dsk_top.gds"

# the committed pin order, which make pin-orders copies from the views
[[rebuilt]]
committed = "views/dsk_top_pins.tsv"
built = "build/dsk_top/views/dsk_top_pins.tsv"
