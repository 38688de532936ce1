# The post-placement timing repair step reads no list of cells not to use, unlike the steps
# around it, and sized most of the top's port buffers and about 1,200 other cells down to
# HB1xp67 and other xp cells in release 1.1.
set_dont_use $::env(DONT_USE_CELLS)
