# fill cells, then their supply pins
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement
