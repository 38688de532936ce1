# Synthesis and layout of the top: gatesyn with the slices as hardened cells, then
# OpenROAD-flow-scripts with laypnr, one make call per stage. A stage runs again only when
# the content of its inputs changed (content_stamp in synth.mk).
ifndef FLOW_TOP_MK
FLOW_TOP_MK := 1
flow_top_mk_goal := $(.DEFAULT_GOAL)

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(TOP_ROOT)/tools/synth.mk
TOP_KIT := $(TOP_ROOT)/build/kit/asap7

LAYPNR ?= /usr/local/bin/laypnr
TOP_THREADS ?= 4
TOP_CPUS ?= 8-11
PINNED = taskset -c $(TOP_CPUS)
LAYPNR_VERSION = $(shell $(LAYPNR) --version 2>&1 | head -1)

TOP_BUILD := $(TOP_ROOT)/build/dsk_top
TOP_FILELIST := $(TOP_ROOT)/rtl/top.f
TOP_SYNTH_SDC := $(TOP_ROOT)/constraints/dsk_top_func.sdc
TOP_FLAVOURS ?= L R SL
TOP_SYNTH_SETTINGS = $(GATESYN_VERSION) flavours=$(TOP_FLAVOURS)

# The slices are cells of the top. Their views are the hardened slice's once it has written
# them, else a stand-in from the slice's ports and planned outline.
SLICE_VIEW_LEF := $(TOP_ROOT)/build/dsk_slice/views/dsk_slice.lef
SLICE_VIEW_LIB := $(TOP_ROOT)/build/dsk_slice/views/dsk_slice_slow.lib
ifeq ($(words $(wildcard $(SLICE_VIEW_LEF) $(SLICE_VIEW_LIB))),2)
TOP_SLICE_LEF := $(SLICE_VIEW_LEF)
TOP_SLICE_LIB := $(SLICE_VIEW_LIB)
else
TOP_SLICE_LEF := $(TOP_BUILD)/slice_abstract/dsk_slice.lef
TOP_SLICE_LIB := $(TOP_BUILD)/slice_abstract/dsk_slice.lib
endif

# The slice's views are copied when the top is synthesized, so that one run of the top sees one
# set of views while the slice is rebuilt beside it.
TOP_SLICE_COPY := $(TOP_BUILD)/slice

# top sources: the top's list with the slice's own modules left out
TOP_LIST_FILES = $(shell awk '/^-f /{ while ((getline line < $$2) > 0) print line; next } { print }' $(TOP_FILELIST) 2>/dev/null \
  | sed -e 's|//.*||' -e 's|#.*||')
TOP_SOURCES = $(filter-out %/dsk_slice.sv %/dsk_link.sv %/dsk_delay_line.sv %/dsk_regfile_64x64.sv \
  $(TOP_ROOT)/rtl/dsk_slice_%.sv,$(foreach file,$(TOP_LIST_FILES),$(TOP_ROOT)/$(file)))

.PHONY: synth-top floorplan-top place-top early-top

$(TOP_BUILD)/slice_abstract/dsk_slice.lef: $(TOP_ROOT)/rtl/dsk_slice.sv $(TOP_ROOT)/flow/dsk_top/slice_abstract.tcl
	tclsh $(TOP_ROOT)/flow/dsk_top/slice_abstract.tcl $< $(TOP_BUILD)/slice_abstract

# synthesis reads the kit through a folder of links that adds the slice's views
synth-top: $(TOP_BUILD)/synth/dsk_top.v

$(TOP_BUILD)/synth.stamp: $(TOP_SLICE_LEF) kit FORCE
	@$(call content_stamp,$@,$(TOP_FILELIST) $(TOP_SOURCES) $(TOP_SYNTH_SDC) $(TOP_ROOT)/constraints/dsk_top.sdc \
	  /opt/signoff/sdc.tcl $(TOP_ROOT)/tools/synth.tcl $(TOP_KIT).source $(TOP_SLICE_LEF) $(TOP_SLICE_LIB),$(TOP_SYNTH_SETTINGS))

$(TOP_SLICE_COPY)/dsk_slice.lef: $(TOP_BUILD)/synth.stamp
	rm -rf $(TOP_SLICE_COPY)
	mkdir -p $(TOP_SLICE_COPY)
	cp $(TOP_SLICE_LIB) $(TOP_SLICE_COPY)/dsk_slice.lib
	cp $(TOP_SLICE_LEF) $(TOP_SLICE_COPY)/dsk_slice.lef

$(TOP_BUILD)/synth/dsk_top.v: $(TOP_SLICE_COPY)/dsk_slice.lef
	rm -rf $(TOP_BUILD)/synth $(TOP_BUILD)/kit
	mkdir -p $(TOP_BUILD)/synth $(TOP_BUILD)/kit/lib/NLDM $(TOP_BUILD)/kit/lef
	ln -s $(TOP_KIT)/lib/NLDM/* $(TOP_BUILD)/kit/lib/NLDM/
	ln -s $(TOP_KIT)/lef/* $(TOP_BUILD)/kit/lef/
	ln -s $(TOP_KIT)/setRC.tcl $(TOP_BUILD)/kit/setRC.tcl
	ln -s $(TOP_SLICE_COPY)/dsk_slice.lib $(TOP_BUILD)/kit/lib/NLDM/dsk_slice.lib
	ln -s $(TOP_SLICE_COPY)/dsk_slice.lef $(TOP_BUILD)/kit/lef/dsk_slice.lef
	printf '%s\n' $(patsubst $(TOP_ROOT)/%,%,$(TOP_SOURCES)) > $(TOP_BUILD)/synth/top.f
	cd $(TOP_ROOT) && \
	  SYNTH_TOP=dsk_top SYNTH_FILELIST=$(TOP_BUILD)/synth/top.f SYNTH_SDC=$(TOP_SYNTH_SDC) \
	  SYNTH_OUT=$(TOP_BUILD)/synth SYNTH_THREADS=$(TOP_THREADS) KIT_DIR=$(TOP_BUILD)/kit \
	  SYNTH_FLAVOURS='$(TOP_FLAVOURS)' SYNTH_DEFINES= SYNTH_MACROS='fakeram_256x64 dsk_slice' \
	  SYNTH_RESETS='core_rst_n ring_rst_n' \
	  $(PINNED) $(GATESYN) tools/synth.tcl > $(TOP_BUILD)/synth/synth.log 2>&1 || \
	  { tail -20 $(TOP_BUILD)/synth/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(TOP_BUILD)/synth/synth.log

# layout
TOP_CONFIG := $(TOP_ROOT)/flow/dsk_top/config.mk
TOP_WORK := $(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_WORK)/results/asap7/dsk_top/base
TOP_FLOW_SCRIPTS := $(wildcard $(TOP_ROOT)/flow/common/*.tcl $(TOP_ROOT)/flow/dsk_top/*)
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFL* DFFHQx4* ICG*DC*
ORFS_TOP = $(PINNED) $(MAKE) --no-print-directory -C $(TOP_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) DSK_ROOT=$(TOP_ROOT) WORK_HOME=$(TOP_WORK) PLATFORM_DIR=$(TOP_KIT) \
  SLICE_LEF=$(TOP_SLICE_COPY)/dsk_slice.lef SLICE_LIB=$(TOP_SLICE_COPY)/dsk_slice.lib \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)'
TOP_LAYPNR = cd $(TOP_ROOT) && KIT_DIR=$(TOP_KIT) TOP_BUILD=$(TOP_BUILD) \
  SLICE_LIB=$(TOP_SLICE_COPY)/dsk_slice.lib $(PINNED) $(LAYPNR) -threads $(TOP_THREADS) -no_splash -exit

# floorplan, slices and memories, taps, power grid and bumps, scan flip-flops
floorplan-top: $(TOP_BUILD)/floorplan/dsk_top.odb

$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/synth/dsk_top.v FORCE
	@$(call content_stamp,$@,$< $(TOP_ROOT)/constraints/dsk_top.sdc $(TOP_FLOW_SCRIPTS) $(TOP_KIT).source \
	  $(TOP_SLICE_COPY)/dsk_slice.lef $(TOP_SLICE_COPY)/dsk_slice.lib $(TOP_ROOT)/tools/flow_top.mk,$(LAYPNR_VERSION))

$(TOP_BUILD)/floorplan/dsk_top.odb: $(TOP_BUILD)/floorplan.stamp
	rm -rf $(TOP_WORK) $(TOP_BUILD)/floorplan
	mkdir -p $(TOP_RESULTS) $(TOP_BUILD)/floorplan
	cp $(TOP_BUILD)/synth/dsk_top.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_ROOT)/constraints/dsk_top.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(ORFS_TOP) do-1_synth do-floorplan
	cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_BUILD)/floorplan/
	mv $(TOP_BUILD)/floorplan/2_floorplan.odb $(TOP_BUILD)/floorplan/dsk_top.odb
	cp $(TOP_BUILD)/bumps.json $(TOP_BUILD)/bumps.toml $(TOP_BUILD)/floorplan/

# global placement with the scan chains, repair, legal placement and setup repair, then the
# placed timing at the slow corner and the DEF for the early sign-off
place-top: $(TOP_BUILD)/place/dsk_top.odb

$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/floorplan/dsk_top.odb FORCE
	@$(call content_stamp,$@,$< $(TOP_FLOW_SCRIPTS) $(TOP_ROOT)/constraints/dsk_top_func.sdc,$(LAYPNR_VERSION))

$(TOP_BUILD)/place/dsk_top.odb: $(TOP_BUILD)/place.stamp
	rm -rf $(TOP_BUILD)/place $(TOP_RESULTS)/3_*
	mkdir -p $(TOP_BUILD)/place
	cp $(TOP_BUILD)/floorplan/dsk_top.odb $(TOP_RESULTS)/2_floorplan.odb
	cp $(TOP_BUILD)/floorplan/2_floorplan.sdc $(TOP_RESULTS)/2_floorplan.sdc
	$(ORFS_TOP) do-place do-3_6_place_repair_timing
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_BUILD)/place/dsk_top.odb
	$(TOP_LAYPNR) $(TOP_ROOT)/flow/dsk_top/report_place.tcl > $(TOP_BUILD)/place/report.log 2>&1 || \
	  { tail -20 $(TOP_BUILD)/place/report.log; exit 1; }
	grep "^placed:" $(TOP_BUILD)/place/report.log

.DEFAULT_GOAL := $(flow_top_mk_goal)
endif
