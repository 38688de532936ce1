export DESIGN_NAME = mini_slice
export PLATFORM = asap7
export MAX_ROUTING_LAYER ?= M7
export SCAN_CHAINS = 2
