export DESIGN_NAME = mini_top
export PLATFORM = asap7
export MAX_ROUTING_LAYER = M7
