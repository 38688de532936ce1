# final database, GDS with the slice's own layout
# The kit gives M8 and M9 no resistance, which stops the final report's drop analysis, so
# the layers get the extraction rules' values first. That analysis feeds the grid from
# stand-in bumps and knows nothing of the slices' power, so it is left out: the sign-off
# analysis feeds it from the bump table and counts each slice's own power.
export PRE_FINAL_REPORT_TCL = $(DSK_ROOT)/flow/dsk_top/pre_final.tcl
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export ADDITIONAL_GDS = $(SLICE_GDS)
