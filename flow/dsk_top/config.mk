export DESIGN_NAME = dsk_top
export DESIGN_NICKNAME = dsk_top
export PLATFORM = asap7
export PLATFORM_DIR = $(DSK_ROOT)/build/kit/asap7

# synthesis
export SYNTH_NETLIST_FILES = $(DSK_ROOT)/build/dsk_top/synth/dsk_top.v
export SDC_FILE = $(DSK_ROOT)/constraints/dsk_top.sdc
export TOP_SDC = $(SDC_FILE)
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# slice views: the hardened slice's own once it has them, else the stand-in
SLICE_LEF ?= $(DSK_ROOT)/build/dsk_top/slice_abstract/dsk_slice.lef
SLICE_LIB ?= $(DSK_ROOT)/build/dsk_top/slice_abstract/dsk_slice.lib
SLICE_FAST_LIB ?= $(SLICE_LIB)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(SLICE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(SLICE_LIB)
export GDS_ALLOW_EMPTY = fake.*

# corners
# From the clock tree on, setup is repaired at SS and hold at FF as well. The RAMs have a
# typical view only, which both corners read, and each corner takes the slice's own view.
# Placement repairs at SS alone, because its setup repair at both corners was taken back
# whole, at -132 ps, where SS alone reached +53 ps.
ifeq ($(filter floorplan place,$(TOP_STAGE)),)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(SLICE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(SLICE_FAST_LIB)
endif

# Die: the four slices in a row with channels of about 10 um and 5 um at each end, on whole
# sites. The height is what the content needs, on whole rows: the band of link port buffers
# under the slices (6.21 um), the slices, the 2 um keep-out above them, 7.56 um of rows under
# the strip's RAMs for its east-west wires (without them the strip overflowed by 4,452 tracks
# at global route, most on M6 over the RAMs), the RAMs' 2 um halo, the RAMs, the core's
# margins (1.08 um twice), and 0.6 um for the strip's start on a row and the RAMs' pins on M4
# tracks. Where that is wider than 2.6 to 1 the strip grows to 2.6 to 1, and an outline under
# 2.4 to 1 stops the flow (doc/plan.rst, Sizing and freeze).
SLICE_WIDTH := $(shell awk '$$1 == "SIZE" { print $$2; exit }' $(SLICE_LEF))
SLICE_HEIGHT := $(shell awk '$$1 == "SIZE" { print $$4; exit }' $(SLICE_LEF))
RAM_HEIGHT := $(shell awk '$$1 == "SIZE" { print $$4; exit }' $(PLATFORM_DIR)/lef/fakeram_256x64.lef)
DIE_SIZE := $(shell awk -v slice=$(SLICE_WIDTH) -v slice_height=$(SLICE_HEIGHT) -v ram=$(RAM_HEIGHT) 'BEGIN { \
  width = 0.054 * int((4 * slice + 3 * 10 + 2 * 5) / 0.054 + 0.999); \
  content = 1.08 + 6.21 + slice_height + 2 + 7.56 + 2 + ram + 1.08 + 0.6; \
  height = content > width / 2.6 ? content : width / 2.6; \
  height = 0.27 * int(height / 0.27 + 0.999); \
  if (width / height < 2.4) { print "outline under 2.4 to 1"; exit 1 } \
  printf "%.3f %.3f", width, height }')
ifneq ($(findstring outline,$(DIE_SIZE)),)
$(error the top's outline is under 2.4 to 1: slice $(SLICE_WIDTH) x $(SLICE_HEIGHT) um)
endif
export DIE_AREA := 0 0 $(DIE_SIZE)
export CORE_AREA := 1.08 1.08 $(shell awk -v die="$(DIE_SIZE)" 'BEGIN { split(die, size, " "); \
  printf "%.3f %.3f", size[1] - 1.08, size[2] - 1.08 }')
export TAPCELL_TCL = $(DSK_ROOT)/flow/common/tapcell.tcl

# routing on M2 to M7, M8 and M9 left to the power grid
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export POST_FLOORPLAN_TCL = $(DSK_ROOT)/flow/dsk_top/floorplan.tcl
export SCAN_SYNCHRONIZERS = *_sync.*
export SCAN_EXCLUDE = $(SCAN_SYNCHRONIZERS) u_ring_node.* ring_reset*
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2

# power grid
export PDN_TCL = $(DSK_ROOT)/flow/dsk_top/pdn.tcl
export POST_PDN_TCL = $(DSK_ROOT)/flow/dsk_top/bumps.tcl
export BUMP_FILE = $(DSK_ROOT)/build/dsk_top/bumps

# placement
export PLACE_DENSITY = 0.60
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(DSK_ROOT)/flow/dsk_top/scan_stitch.tcl
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(DSK_ROOT)/flow/common/dont_use.tcl
export SKIP_REPORT_METRICS = 1

# the slices' budgets, which the repairs after the tree keep to
export SLICE_BUDGET_SDC = $(DSK_ROOT)/constraints/dsk_slice.sdc
export SLICE_VIEW_DIR = $(dir $(SLICE_LIB))

# later stages, each in a file of its own
include $(DSK_ROOT)/flow/dsk_top/cts.mk
include $(DSK_ROOT)/flow/dsk_top/route.mk
include $(DSK_ROOT)/flow/dsk_top/final.mk
