FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)

export DESIGN_NAME = dsk_slice
export DESIGN_NICKNAME = dsk_slice
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/dsk_slice.sdc

# libraries: LVT gives flip-flops, taps, fill and clock buffers, SLVT is for repair
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# corners
# Setup is repaired at SS and hold at FF as well. The register files have a typical view
# only, which both corners read.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# floorplan
# Core of SLICE_CORE_WIDTH by SLICE_CORE_HEIGHT um, 56% used by cells, taps and register files
# once scan, port buffers, the clock tree and the hold cells are in, and a margin of 1.08 um
# (doc/plan.rst, Sizing and freeze). The width is a whole number of sites (0.054 um) and the
# height of the M6 straps' pitch (2.7 um, ten rows).
# 1,761 sites by 420 rows: 95.094 x 113.4 um. One strap pitch taller (116.1 um), 56% would
# need a core of 92.9 um, which still holds the north edge's pins, but the top would then be
# 2.32 to 1, under the 2.4 that it must keep.
SLICE_CORE_WIDTH ?= 95.094
SLICE_CORE_HEIGHT ?= 113.4
export DIE_AREA = 0 0 $(shell awk 'BEGIN { printf "%.3f %.3f", $(SLICE_CORE_WIDTH) + 2.16, $(SLICE_CORE_HEIGHT) + 2.16 }')
export CORE_AREA = 1.08 1.08 $(shell awk 'BEGIN { printf "%.3f %.3f", $(SLICE_CORE_WIDTH) + 1.08, $(SLICE_CORE_HEIGHT) + 1.08 }')
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export SCAN_EXCLUDE = *u_sync.*
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/columns.tcl
export SLICE_MACRO_PATTERN = g_link\\?\[([0-9]+)\\?\]\.u_link\.u_delay_line\.g_bank\\?\[([01])\\?\]\.u_(low|high)\.u_macro$$

# Rows stop 1.08 um short of the register files, which keeps their pin edges free for the
# wires into the channels. A partial blockage over the channels kept the placer out of them
# altogether, so the channels have none.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(PROJECT_DIR)/flow/common/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# placement
# The ports are buffered by the global placement's hook, once the scan chains have given
# scan_in and scan_out their loads and drivers.
export PLACE_DENSITY = 0.62
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export SCAN_CHAINS = 8
export SKIP_REPORT_METRICS = 1

# later stages, each in a file of its own
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk

