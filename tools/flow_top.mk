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
# the version and thread count of a layout run, in every stamp: results repeat only at one count
TOP_RUN_TAG = $(LAYPNR_VERSION) threads=$(TOP_THREADS) $(GRADE_TAG)

TOP_BUILD := $(TOP_ROOT)/build/dsk_top
TOP_FILELIST := $(TOP_ROOT)/rtl/top.f
TOP_SYNTH_SDC := $(TOP_ROOT)/constraints/dsk_top_func.sdc
TOP_FLAVOURS ?= L R SL
TOP_SYNTH_SETTINGS = $(GATESYN_VERSION) flavours=$(TOP_FLAVOURS) $(GRADE_TAG)

# The slices are cells of the top. Their views are the hardened slice's once it has written
# them, else a stand-in from the slice's ports and planned outline, whose one Liberty view
# serves every corner.
SLICE_VIEWS := $(TOP_ROOT)/build/dsk_slice/views
SLICE_VIEW_LEF := $(SLICE_VIEWS)/dsk_slice.lef
SLICE_VIEW_LIB := $(SLICE_VIEWS)/dsk_slice_slow.lib
ifeq ($(words $(wildcard $(SLICE_VIEW_LEF) $(SLICE_VIEW_LIB))),2)
TOP_SLICE_LEF := $(SLICE_VIEW_LEF)
TOP_SLICE_LIB := $(SLICE_VIEW_LIB)
TOP_SLICE_FAST_LIB := $(SLICE_VIEWS)/dsk_slice_fast.lib
TOP_SLICE_TYPICAL_LIB := $(SLICE_VIEWS)/dsk_slice_typical.lib
else
TOP_SLICE_LEF := $(TOP_BUILD)/slice_abstract/dsk_slice.lef
TOP_SLICE_LIB := $(TOP_BUILD)/slice_abstract/dsk_slice.lib
TOP_SLICE_FAST_LIB := $(TOP_SLICE_LIB)
TOP_SLICE_TYPICAL_LIB := $(TOP_SLICE_LIB)
TOP_SLICE_STAND_IN := $(TOP_SLICE_LEF)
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

# The top reads the slice's views as they stand and never asks make to build them, which
# would rerun the slice's own rules.
$(TOP_BUILD)/synth.stamp: $(TOP_SLICE_STAND_IN) kit FORCE
	@$(call content_stamp,$@,$(TOP_FILELIST) $(TOP_SOURCES) $(TOP_SYNTH_SDC) $(TOP_ROOT)/constraints/dsk_top.sdc \
	  /opt/signoff/sdc.tcl $(TOP_ROOT)/tools/synth.tcl $(TOP_KIT).source $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) \
	  $(TOP_SLICE_FAST_LIB) $(TOP_SLICE_TYPICAL_LIB),$(TOP_SYNTH_SETTINGS))

$(TOP_SLICE_COPY)/dsk_slice.lef: $(TOP_BUILD)/synth.stamp
	rm -rf $(TOP_SLICE_COPY)
	mkdir -p $(TOP_SLICE_COPY)
	cp $(TOP_SLICE_LIB) $(TOP_SLICE_COPY)/dsk_slice.lib
	cp $(TOP_SLICE_FAST_LIB) $(TOP_SLICE_COPY)/dsk_slice_fast.lib
	cp $(TOP_SLICE_TYPICAL_LIB) $(TOP_SLICE_COPY)/dsk_slice_typical.lib
	cp $(TOP_SLICE_LEF) $(TOP_SLICE_COPY)/dsk_slice.lef
	$(if $(TOP_SLICE_STAND_IN),,cp $(SLICE_VIEWS)/dsk_slice_*_reference.txt $(TOP_SLICE_COPY)/)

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
TOP_FLOW := $(TOP_ROOT)/flow/dsk_top
TOP_SLICE_VIEWS = $(addprefix $(TOP_SLICE_COPY)/,dsk_slice.lef dsk_slice.lib dsk_slice_fast.lib dsk_slice_typical.lib)
TOP_FLOORPLAN_SCRIPTS := $(addprefix $(TOP_FLOW)/,config.mk floorplan.tcl pins.tcl pdn.tcl bumps.tcl) \
  $(addprefix $(TOP_ROOT)/flow/common/,tapcell.tcl scan_swap.tcl)
TOP_PLACE_SCRIPTS := $(TOP_CONFIG) $(TOP_FLOW)/scan_stitch.tcl $(TOP_ROOT)/flow/common/scan_stitch.tcl \
  $(TOP_ROOT)/flow/common/port_nets.tcl $(TOP_ROOT)/flow/common/dont_use.tcl $(TOP_FLOW)/report_place.tcl
TOP_MODE_SDC := $(addprefix $(TOP_ROOT)/constraints/,dsk_grades.tcl dsk_top.sdc dsk_top_func.sdc dsk_top_shift.sdc)
TOP_REPORT_SCRIPTS := $(TOP_FLOW)/report_timing.tcl $(TOP_MODE_SDC)
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFL* DFFHQx4* ICG*DC*
ORFS_TOP = $(PINNED) $(MAKE) --no-print-directory -C $(TOP_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) DSK_ROOT=$(TOP_ROOT) WORK_HOME=$(TOP_WORK) PLATFORM_DIR=$(TOP_KIT) \
  SLICE_LEF=$(TOP_SLICE_COPY)/dsk_slice.lef SLICE_LIB=$(TOP_SLICE_COPY)/dsk_slice.lib \
  SLICE_FAST_LIB=$(TOP_SLICE_COPY)/dsk_slice_fast.lib \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)'
TOP_LAYPNR = cd $(TOP_ROOT) && KIT_DIR=$(TOP_KIT) TOP_BUILD=$(TOP_BUILD) SLICE_COPY=$(TOP_SLICE_COPY) \
  DONT_USE_CELLS='$(TOP_DONT_USE)' TOP_HOLD_OPTIONS='$(TOP_HOLD_OPTIONS)' TOP_FILL_CELLS='$(TOP_FILL_CELLS)' \
  SLICE_LIB=$(TOP_SLICE_COPY)/dsk_slice.lib $(PINNED) $(LAYPNR) -threads $(TOP_THREADS) -no_splash -exit

# $(call top_report,stage): timing of a saved stage in both modes, one session a mode
top_report = for mode in func shift; do \
  export REPORT_STAGE=$(1) REPORT_MODE=$$mode; $(TOP_LAYPNR) $(TOP_FLOW)/report_timing.tcl \
    > $(TOP_BUILD)/$(1)/report_$$mode.log 2>&1 || { tail -20 $(TOP_BUILD)/$(1)/report_$$mode.log; exit 1; }; \
  grep "^$(1) $$mode:" $(TOP_BUILD)/$(1)/report_$$mode.log; \
done

# floorplan, slices and memories, taps, power grid and bumps, scan flip-flops
floorplan-top: $(TOP_BUILD)/floorplan/dsk_top.odb

$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/synth/dsk_top.v FORCE
	@$(call content_stamp,$@,$< $(TOP_ROOT)/constraints/dsk_top.sdc $(TOP_FLOORPLAN_SCRIPTS) $(TOP_KIT).source \
	  $(TOP_SLICE_VIEWS) $(TOP_ROOT)/tools/top_parts.tcl,$(TOP_RUN_TAG) $(TOP_DONT_USE))

$(TOP_BUILD)/floorplan/dsk_top.odb: $(TOP_BUILD)/floorplan.stamp
	rm -rf $(TOP_WORK) $(TOP_BUILD)/floorplan
	mkdir -p $(TOP_RESULTS) $(TOP_BUILD)/floorplan
	cp $(TOP_BUILD)/synth/dsk_top.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_ROOT)/constraints/dsk_top.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	cp $(TOP_ROOT)/constraints/dsk_grades.tcl $(TOP_RESULTS)/
	$(ORFS_TOP) TOP_STAGE=floorplan do-1_synth do-floorplan
	PARTS_DB=$(TOP_RESULTS)/2_floorplan.odb $(PINNED) $(LAYPNR) -no_splash -exit $(TOP_ROOT)/tools/top_parts.tcl \
	  > $(TOP_BUILD)/floorplan_parts.log 2>&1 || { tail -5 $(TOP_BUILD)/floorplan_parts.log; exit 1; }
	$(call bumps_compare,$(TOP_BUILD)/bumps.toml,$(TOP_BUMPS))
	cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_BUILD)/floorplan/
	mv $(TOP_BUILD)/floorplan/2_floorplan.odb $(TOP_BUILD)/floorplan/dsk_top.odb
	cp $(TOP_BUILD)/bumps.json $(TOP_BUILD)/bumps.toml $(TOP_BUILD)/floorplan/

# The sign-off configuration takes the bump sources from a committed copy of the table that
# the floorplan writes, which must equal the table but for its first line. A floorplan whose
# bumps moved stops here until the copy is renewed.
TOP_BUMPS := $(TOP_FLOW)/bumps.toml
bumps_compare = tail -n +2 $(2) | cmp -s - $(1) || \
  { echo "bumps: $(2) differs from $(1)"; exit 1; }

.PHONY: bumps-check bumps-check-selftest
bumps-check:
	@$(call bumps_compare,$(TOP_BUILD)/bumps.toml,$(TOP_BUMPS))
	@echo "bumps: $(TOP_BUMPS) equals $(TOP_BUILD)/bumps.toml"

# a copy with one source point moved must fail
bumps-check-selftest:
	@$(MAKE) --no-print-directory bumps-check TOP_BUMPS=$(TOP_ROOT)/tests/cases/dsk_top_bumps_moved.toml \
	  > $(TOP_BUILD)/bumps_selftest.log 2>&1 && { cat $(TOP_BUILD)/bumps_selftest.log; echo "bumps-check-selftest: not caught"; exit 1; } || \
	  { grep "^bumps:" $(TOP_BUILD)/bumps_selftest.log; echo "bumps-check-selftest: caught"; }

# global placement with the scan chains, repair, legal placement and setup repair, then the
# placed timing at the slow corner and the DEF for the early sign-off
place-top: $(TOP_BUILD)/place/dsk_top.odb

$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/floorplan/dsk_top.odb FORCE
	@$(call content_stamp,$@,$< $(TOP_PLACE_SCRIPTS) $(TOP_ROOT)/constraints/dsk_top_func.sdc,$(TOP_RUN_TAG))

$(TOP_BUILD)/place/dsk_top.odb: $(TOP_BUILD)/place.stamp
	rm -rf $(TOP_BUILD)/place $(TOP_RESULTS)/[3-6]_*
	mkdir -p $(TOP_BUILD)/place
	cp $(TOP_BUILD)/floorplan/dsk_top.odb $(TOP_RESULTS)/2_floorplan.odb
	cp $(TOP_BUILD)/floorplan/2_floorplan.sdc $(TOP_RESULTS)/2_floorplan.sdc
	$(ORFS_TOP) TOP_STAGE=place do-place do-3_6_place_repair_timing
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_BUILD)/place/dsk_top.sdc
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_BUILD)/place/dsk_top.odb
	$(TOP_LAYPNR) $(TOP_ROOT)/flow/dsk_top/report_place.tcl > $(TOP_BUILD)/place/report.log 2>&1 || \
	  { tail -20 $(TOP_BUILD)/place/report.log; exit 1; }
	grep "^placed:" $(TOP_BUILD)/place/report.log

# The tree builder's own options: a bounded skew, so that it spends none on timing, and the
# clock-pin slew it aims at, in ps.
TOP_CTS_ARGS := -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -no_inverters -max_skew 30 -max_slew 60
TOP_CTS_SCRIPTS := $(addprefix $(TOP_FLOW)/,cts.mk pre_cts.tcl post_cts.tcl) $(TOP_ROOT)/flow/common/slice_budgets.tcl \
  $(TOP_ROOT)/constraints/dsk_slice.sdc $(TOP_REPORT_SCRIPTS)
TOP_LOGS := $(TOP_WORK)/logs/asap7/dsk_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/dsk_top/base

.PHONY: cts-top grt-top route-top eco-top final-top

# clock trees of both clocks, RAMs on the register tree, constraints read again behind the
# tree, setup and hold repair at both corners
cts-top: $(TOP_BUILD)/cts/dsk_top.odb

$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/place/dsk_top.odb FORCE
	@$(call content_stamp,$@,$< $(TOP_CTS_SCRIPTS),$(TOP_RUN_TAG) $(TOP_CTS_ARGS))

$(TOP_BUILD)/cts/dsk_top.odb: $(TOP_BUILD)/cts.stamp
	rm -rf $(TOP_BUILD)/cts $(TOP_RESULTS)/[4-6]_* $(TOP_LOGS)/[4-6]_*
	mkdir -p $(TOP_BUILD)/cts
	cp $(TOP_BUILD)/place/dsk_top.odb $(TOP_RESULTS)/3_place.odb
	cp $(TOP_BUILD)/place/dsk_top.sdc $(TOP_RESULTS)/3_place.sdc
	$(ORFS_TOP) TOP_STAGE=cts do-cts CTS_ARGS='$(TOP_CTS_ARGS)'
	cp $(TOP_LOGS)/4_1_cts.log $(TOP_BUILD)/cts/cts.log
	cp $(TOP_RESULTS)/4_cts.sdc $(TOP_BUILD)/cts/dsk_top.sdc
	cp $(TOP_RESULTS)/4_cts.odb $@
	$(call top_report,cts)

# global route, setup and hold repair on its wires
TOP_GRT_SCRIPTS := $(TOP_FLOW)/route.mk $(TOP_FLOW)/pre_grt.tcl $(TOP_ROOT)/flow/common/slice_budgets.tcl \
  $(TOP_ROOT)/constraints/dsk_slice.sdc $(TOP_REPORT_SCRIPTS)
grt-top: $(TOP_BUILD)/grt/dsk_top.odb

$(TOP_BUILD)/grt.stamp: $(TOP_BUILD)/cts/dsk_top.odb FORCE
	@$(call content_stamp,$@,$< $(TOP_GRT_SCRIPTS),$(TOP_RUN_TAG))

$(TOP_BUILD)/grt/dsk_top.odb: $(TOP_BUILD)/grt.stamp
	rm -rf $(TOP_BUILD)/grt $(TOP_RESULTS)/[5-6]_* $(TOP_LOGS)/[5-6]_*
	mkdir -p $(TOP_BUILD)/grt
	cp $(TOP_BUILD)/cts/dsk_top.odb $(TOP_RESULTS)/4_cts.odb
	cp $(TOP_BUILD)/cts/dsk_top.sdc $(TOP_RESULTS)/4_cts.sdc
	$(ORFS_TOP) TOP_STAGE=grt do-grt
	cp $(TOP_LOGS)/5_1_grt.log $(TOP_REPORTS)/congestion*.rpt $(TOP_BUILD)/grt/
	cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_BUILD)/grt/dsk_top.sdc
	cp $(TOP_RESULTS)/route.guide $(TOP_BUILD)/grt/
	cp $(TOP_RESULTS)/5_1_grt.odb $@
	$(call top_report,grt)

# fill, detailed route on M2 to M7 with the pins on M1
TOP_ROUTE_SCRIPTS := $(TOP_FLOW)/route.mk $(TOP_FLOW)/fill.tcl $(TOP_REPORT_SCRIPTS)
route-top: $(TOP_BUILD)/route/dsk_top.odb

$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/grt/dsk_top.odb FORCE
	@$(call content_stamp,$@,$< $(TOP_ROUTE_SCRIPTS),$(TOP_RUN_TAG))

$(TOP_BUILD)/route/dsk_top.odb: $(TOP_BUILD)/route.stamp
	rm -rf $(TOP_BUILD)/route $(TOP_RESULTS)/5_[2-3]_* $(TOP_RESULTS)/5_route* $(TOP_RESULTS)/6_* \
	  $(TOP_LOGS)/5_[2-3]_* $(TOP_LOGS)/6_*
	mkdir -p $(TOP_BUILD)/route
	cp $(TOP_BUILD)/grt/dsk_top.odb $(TOP_RESULTS)/5_1_grt.odb
	cp $(TOP_BUILD)/grt/dsk_top.sdc $(TOP_RESULTS)/5_1_grt.sdc
	cp $(TOP_BUILD)/grt/route.guide $(TOP_RESULTS)/route.guide
	$(ORFS_TOP) TOP_STAGE=route do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_LOGS)/5_2_route.log $(TOP_REPORTS)/5_route_drc.rpt $(TOP_BUILD)/route/
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_BUILD)/route/dsk_top.sdc
	cp $(TOP_RESULTS)/5_route.odb $@
	$(call top_report,route)

# hold repair on the routed top at its extracted parasitics, of the ends under the margin
# alone, as in the slice (eco-slice); the global route repairs no hold (pre_grt.tcl)
TOP_HOLD_OPTIONS := -hold_missed_only
TOP_FILL_CELLS := $(foreach flavour,L R SL,$(addsuffix _ASAP7_75t_$(flavour),FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))
TOP_ECO_SCRIPTS := $(TOP_FLOW)/eco.tcl $(addprefix $(TOP_ROOT)/flow/common/,port_nets.tcl slice_budgets.tcl slice_loads.tcl) \
  $(TOP_ROOT)/constraints/dsk_top.sdc $(TOP_ROOT)/constraints/dsk_slice.sdc $(TOP_REPORT_SCRIPTS)
eco-top: $(TOP_BUILD)/eco/dsk_top.odb

$(TOP_BUILD)/eco.stamp: $(TOP_BUILD)/route/dsk_top.odb FORCE
	@$(call content_stamp,$@,$< $(TOP_ECO_SCRIPTS),$(TOP_RUN_TAG) $(TOP_DONT_USE) $(TOP_HOLD_OPTIONS))

$(TOP_BUILD)/eco/dsk_top.odb: $(TOP_BUILD)/eco.stamp
	rm -rf $(TOP_BUILD)/eco
	mkdir -p $(TOP_BUILD)/eco
	$(TOP_LAYPNR) $(TOP_FLOW)/eco.tcl > $(TOP_BUILD)/eco/eco.log 2>&1 || \
	  { tail -20 $(TOP_BUILD)/eco/eco.log; exit 1; }
	grep "FLW-0961\|RSZ-0032\|RSZ-0046\|DRT-0199" $(TOP_BUILD)/eco/eco.log | tail -4
	echo "router violations: $$(grep -c 'violation type' $(TOP_BUILD)/eco/drc.rpt)"
	$(call top_report,eco)

# final database, DEF and netlist, GDS merged with the slice's, parasitics of each corner
# under the names that flat timing reads; the kit's extraction rules hold one model, so the
# three files are one extraction
TOP_FINAL := $(TOP_BUILD)/final
SLICE_GDS := $(TOP_ROOT)/build/dsk_slice/final/dsk_slice.gds
TOP_FINAL_SCRIPTS := $(TOP_FLOW)/final.mk $(TOP_FLOW)/pre_final.tcl $(TOP_REPORT_SCRIPTS)
final-top: $(TOP_FINAL)/dsk_top.gds

$(TOP_BUILD)/final.stamp: $(TOP_BUILD)/eco/dsk_top.odb FORCE
	@$(call content_stamp,$@,$< $(TOP_FINAL_SCRIPTS) $(wildcard $(SLICE_GDS)),$(TOP_RUN_TAG))

$(TOP_FINAL)/dsk_top.gds: $(TOP_BUILD)/final.stamp
	@test -f $(SLICE_GDS) || { echo "final-top: no slice layout at $(SLICE_GDS)"; exit 1; }
	rm -rf $(TOP_FINAL) $(TOP_RESULTS)/6_* $(TOP_LOGS)/6_*
	mkdir -p $(TOP_FINAL)
	cp $(SLICE_GDS) $(TOP_FINAL)/dsk_slice.gds
	cp $(TOP_BUILD)/eco/dsk_top.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_BUILD)/eco/dsk_top.sdc $(TOP_RESULTS)/5_route.sdc
	$(ORFS_TOP) TOP_STAGE=final SLICE_GDS=$(TOP_FINAL)/dsk_slice.gds do-finish do-gds
	cp $(TOP_LOGS)/6_report.log $(TOP_LOGS)/6_1_merge.log $(TOP_FINAL)/
	cp $(TOP_RESULTS)/6_final.odb $(TOP_FINAL)/dsk_top.odb
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/dsk_top.def
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/dsk_top.v
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_FINAL)/dsk_top.sdc
	for corner in slow fast typical; do cp $(TOP_RESULTS)/6_final.spef $(TOP_FINAL)/dsk_top_$$corner.spef; done
	$(call top_report,final)
	cp $(TOP_RESULTS)/6_final.gds $@

# Hold cells of both routed levels by the class of the pins that they delay, and the paths
# that the outline lengthens against their budgets, on the final top or another saved stage
# (BUDGET_STAGE=grt); both read saved databases and build nothing.
.PHONY: hold-cells budgets-top
BUDGET_STAGE ?= final
# REPORT_BUILD points the reports that judge a saved top (budgets, loads, flat timing) at another
# top's build folder, such as the ECO's
REPORT_BUILD ?= $(TOP_BUILD)
REPORT_FINAL = $(REPORT_BUILD)/final
REPORT_LAYPNR = $(subst TOP_BUILD=$(TOP_BUILD),TOP_BUILD=$(REPORT_BUILD),$(TOP_LAYPNR))
hold-cells:
	@for level in dsk_slice/final/dsk_slice dsk_top/final/dsk_top; do \
	  test -f $(TOP_ROOT)/build/$$level.odb || { echo "hold-cells: no $(TOP_ROOT)/build/$$level.odb"; exit 1; }; \
	  HOLD_DATABASE=$(TOP_ROOT)/build/$$level.odb HOLD_LABEL=$$(dirname $$(dirname $$level)) \
	    $(PINNED) $(LAYPNR) -threads 1 -no_splash -exit $(TOP_ROOT)/flow/common/hold_cells.tcl \
	    > $(TOP_ROOT)/build/$$(dirname $$(dirname $$level))_hold_cells.log 2>&1 || \
	    { tail -5 $(TOP_ROOT)/build/$$(dirname $$(dirname $$level))_hold_cells.log; exit 1; }; \
	  grep "^hold cells:" $(TOP_ROOT)/build/$$(dirname $$(dirname $$level))_hold_cells.log; \
	done

# BUDGET_SDC_DIR reads the slice's constraints from another folder, as the self-test does
BUDGET_SDC_DIR ?= constraints
BUDGET_LOG_DIR ?= $(REPORT_BUILD)/$(BUDGET_STAGE)
BUDGET_MODES ?= func shift
budgets-top:
	@test -f $(REPORT_BUILD)/$(BUDGET_STAGE)/dsk_top.odb || { echo "budgets-top: no $(BUDGET_STAGE) top in $(REPORT_BUILD)"; exit 1; }
	@mkdir -p $(BUDGET_LOG_DIR)
	@status=0; for mode in $(BUDGET_MODES); do \
	  export REPORT_STAGE=$(BUDGET_STAGE) BUDGET_MODE=$$mode BUDGET_SDC_DIR=$(BUDGET_SDC_DIR); \
	  $(REPORT_LAYPNR) $(TOP_FLOW)/report_budgets.tcl > $(BUDGET_LOG_DIR)/budgets_$$mode.log 2>&1 || status=1; \
	  grep "^budget:" $(BUDGET_LOG_DIR)/budgets_$$mode.log || tail -5 $(BUDGET_LOG_DIR)/budgets_$$mode.log; \
	done; exit $$status

# The final top's load on every output pin of each slice copy against the slice's set_load,
# with a table of every pin beside the log. LOAD_SDC_DIR and LOAD_SPEF_DIR read the slice's
# constraints and the top's parasitics from other folders, as the self-test does.
.PHONY: slice-loads
LOAD_SDC_DIR ?= constraints
LOAD_SPEF_DIR ?= $(REPORT_FINAL)
LOAD_LOG_DIR ?= $(REPORT_FINAL)
slice-loads:
	@test -f $(REPORT_FINAL)/dsk_top.odb || { echo "slice-loads: no final top in $(REPORT_BUILD)"; exit 1; }
	@mkdir -p $(LOAD_LOG_DIR)
	@export LOAD_SDC_DIR=$(LOAD_SDC_DIR) LOAD_SPEF_DIR=$(LOAD_SPEF_DIR) LOAD_TABLE=$(LOAD_LOG_DIR)/slice_loads.tsv; \
	  $(REPORT_LAYPNR) $(TOP_FLOW)/report_loads.tcl > $(LOAD_LOG_DIR)/slice_loads.log 2>&1; status=$$?; \
	  grep "^load:" $(LOAD_LOG_DIR)/slice_loads.log; \
	  grep -q "^load: .* pins measured" $(LOAD_LOG_DIR)/slice_loads.log || tail -5 $(LOAD_LOG_DIR)/slice_loads.log; \
	  exit $$status

# The worst setup and hold path of each port group of both final levels at the core period of
# GRADE, split by kind of delay (scripts/port_groups.tcl); a report that judges nothing.
.PHONY: port-groups
port-groups:
	@for level in dsk_slice dsk_top; do \
	  test -f $(TOP_ROOT)/build/$$level/final/$$level.odb || { echo "port-groups: no final $$level"; exit 1; }; \
	  export GROUPS_LEVEL=$$level GROUPS_FINAL=$(TOP_ROOT)/build/$$level/final; \
	  $(TOP_LAYPNR) scripts/port_groups.tcl > $(TOP_ROOT)/build/$$level/final/groups_$(GRADE).log 2>&1 || \
	    { tail -5 $(TOP_ROOT)/build/$$level/final/groups_$(GRADE).log; exit 1; }; \
	  grep "^groups:" $(TOP_ROOT)/build/$$level/final/groups_$(GRADE).log; \
	done

# Hand-off views of the top: the abstract, the pin order and the timing model of each corner,
# one corner a session, from the final top on the slice's views of that corner; beside them
# the GDS, netlist, parasitics and constraints of the final top.
.PHONY: views-top
TOP_VIEW_SDC := $(TOP_MODE_SDC)
TOP_VIEW_INPUTS = $(TOP_FINAL)/dsk_top.gds $(TOP_FINAL)/dsk_top.odb \
  $(foreach corner,slow fast typical,$(TOP_FINAL)/dsk_top_$(corner).spef $(TOP_SLICE_COPY)/$(if $(filter slow,$(corner)),dsk_slice.lib,dsk_slice_$(corner).lib))
views-top: $(TOP_BUILD)/views/dsk_top.lef

$(TOP_BUILD)/views.stamp: $(TOP_FINAL)/dsk_top.gds FORCE
	@$(call content_stamp,$@,$(TOP_VIEW_INPUTS) $(TOP_VIEW_SDC) $(TOP_FLOW)/abstract.tcl \
	  $(TOP_ROOT)/flow/common/pin_order.tcl,$(TOP_RUN_TAG))

$(TOP_BUILD)/views/dsk_top.lef: $(TOP_BUILD)/views.stamp
	rm -rf $(TOP_BUILD)/views
	mkdir -p $(TOP_BUILD)/views
	for corner in SS FF TT; do \
	  export VIEW_CORNER=$$corner; $(TOP_LAYPNR) $(TOP_FLOW)/abstract.tcl > $(TOP_BUILD)/views/$$corner.log 2>&1 || \
	    { tail -20 $(TOP_BUILD)/views/$$corner.log; exit 1; }; \
	  grep "^view " $(TOP_BUILD)/views/$$corner.log; \
	done
	grep "^pin order" $(TOP_BUILD)/views/SS.log
	cp $(TOP_FINAL)/dsk_top.gds $(TOP_FINAL)/dsk_top.v $(TOP_FINAL)/dsk_top_*.spef $(TOP_BUILD)/views/
	cp $(TOP_VIEW_SDC) $(TOP_BUILD)/views/
	echo "views of the final top:" $$(ls $(TOP_BUILD)/views)

# picture of the routed top from its final DEF, drawn by OpenROAD
OPENROAD ?= openroad
TOP_PICTURE := $(TOP_ROOT)/doc/images/dsk_top.png
.PHONY: picture-top
picture-top:
	@test -f $(TOP_FINAL)/dsk_top.def || { echo "picture-top: no $(TOP_FINAL)/dsk_top.def"; exit 1; }
	mkdir -p $(dir $(TOP_PICTURE))
	cd $(TOP_ROOT) && QT_QPA_PLATFORM=offscreen KIT_DIR=$(TOP_KIT) SLICE_LEF=$(TOP_SLICE_COPY)/dsk_slice.lef \
	  PICTURE_DEF=$(TOP_FINAL)/dsk_top.def PICTURE=$(TOP_PICTURE) $(PINNED) $(OPENROAD) -no_splash -exit \
	  flow/dsk_top/picture.tcl > $(TOP_FINAL)/picture.log 2>&1 || { tail -5 $(TOP_FINAL)/picture.log; exit 1; }

# Flat timing across the hierarchy, from the final files of both levels as they stand: each
# mode in a session of its own, at SS, FF and TT, failing on any negative slack, at the core
# period of GRADE, into a folder of each grade.
FLAT_OUT = $(REPORT_BUILD)/flat_$(GRADE)
SLICE_FINAL := $(TOP_ROOT)/build/dsk_slice/final
FLAT_INPUTS = $(REPORT_FINAL)/dsk_top.v $(SLICE_FINAL)/dsk_slice.v \
  $(foreach corner,slow fast typical,$(REPORT_FINAL)/dsk_top_$(corner).spef $(SLICE_FINAL)/dsk_slice_$(corner).spef)
FLAT_RUN = cd $(TOP_ROOT) && KIT_DIR=$(TOP_KIT) TOP_FINAL=$(REPORT_FINAL) SLICE_FINAL=$(SLICE_FINAL) \
  $(PINNED) $(LAYPNR) -threads $(TOP_THREADS) -no_splash -exit scripts/flat_timing.tcl

.PHONY: flat-timing flat-timing-selftest
flat-timing:
	@for file in $(FLAT_INPUTS); do test -f $$file || { echo "flat-timing: no $$file"; exit 1; }; done
	@mkdir -p $(FLAT_OUT)
	@failed=0; for mode in func shift; do \
	  export FLAT_MODE=$$mode FLAT_OUT=$(FLAT_OUT); $(FLAT_RUN) > $(FLAT_OUT)/$$mode.log 2>&1 || failed=1; \
	  grep "^flat " $(FLAT_OUT)/$$mode.log || tail -5 $(FLAT_OUT)/$$mode.log; \
	done; test $$failed = 0

# the functional mode at a core clock of 700 ps must fail on setup at SS
flat-timing-selftest:
	@for file in $(FLAT_INPUTS); do test -f $$file || { echo "flat-timing-selftest: no $$file"; exit 1; }; done
	@export FLAT_MODE=func FLAT_OUT=$(TOP_BUILD)/flat_selftest FLAT_SDC=tests/cases/dsk_top_flat_tight.sdc; \
	mkdir -p $$FLAT_OUT; \
	if $(FLAT_RUN) > $$FLAT_OUT/func.log 2>&1; then \
	  tail -5 $$FLAT_OUT/func.log; echo "flat-timing-selftest: not caught"; exit 1; \
	fi; \
	grep "^flat " $$FLAT_OUT/func.log; \
	grep -q "^flat func slow (SS): setup WNS -" $$FLAT_OUT/func.log || { echo "flat-timing-selftest: not caught on setup"; exit 1; }; \
	echo "flat-timing-selftest: caught"

# Clock insertion delay and skew across the hierarchy, from the same final files as flat timing:
# each corner in a session of its own, because the latencies of several loaded corners mix.
CLOCK_OUT := $(TOP_BUILD)/clock_insertion
clock_run = cd $(TOP_ROOT) && KIT_DIR=$(TOP_KIT) TOP_FINAL=$(TOP_FINAL) SLICE_FINAL=$(1) \
  $(PINNED) $(LAYPNR) -threads $(TOP_THREADS) -no_splash -exit scripts/clock_insertion.tcl

.PHONY: clock-insertion clock-insertion-selftest
clock-insertion:
	@for file in $(FLAT_INPUTS); do test -f $$file || { echo "clock-insertion: no $$file"; exit 1; }; done
	@mkdir -p $(CLOCK_OUT)
	@failed=0; for corner in slow fast typical; do \
	  rm -f $(CLOCK_OUT)/$$corner.txt; \
	  export CLOCK_CORNER=$$corner CLOCK_OUT=$(CLOCK_OUT); $(call clock_run,$(SLICE_FINAL)) > $(CLOCK_OUT)/$$corner.log 2>&1 || failed=1; \
	  grep "^clock " $(CLOCK_OUT)/$$corner.log || tail -5 $(CLOCK_OUT)/$$corner.log; \
	done; test $$failed = 0

# an SDC without ring_clk, and a slice without its SPEF, must each fail
clock-insertion-selftest:
	@for file in $(FLAT_INPUTS); do test -f $$file || { echo "clock-insertion-selftest: no $$file"; exit 1; }; done
	@out=$(CLOCK_OUT)/selftest; rm -rf $$out; mkdir -p $$out/slice; \
	ln -s $(SLICE_FINAL)/dsk_slice.v $$out/slice/dsk_slice.v; \
	export CLOCK_CORNER=typical CLOCK_OUT=$$out; \
	if (export CLOCK_SDC=tests/cases/clock_insertion_no_ring_clk.sdc; $(call clock_run,$(SLICE_FINAL))) > $$out/no_ring_clk.log 2>&1; then \
	  tail -5 $$out/no_ring_clk.log; echo "clock-insertion-selftest: ring_clk not caught"; exit 1; \
	fi; \
	grep "^clock insertion:" $$out/no_ring_clk.log; \
	grep -q "^clock insertion: ring_clk is not defined" $$out/no_ring_clk.log || { echo "clock-insertion-selftest: ring_clk not caught"; exit 1; }; \
	if ($(call clock_run,$$out/slice)) > $$out/no_spef.log 2>&1; then \
	  tail -5 $$out/no_spef.log; echo "clock-insertion-selftest: missing SPEF not caught"; exit 1; \
	fi; \
	grep "^clock insertion:" $$out/no_spef.log; \
	grep -q "^clock insertion: no .*dsk_slice_typical.spef" $$out/no_spef.log || { echo "clock-insertion-selftest: missing SPEF not caught"; exit 1; }; \
	echo "clock-insertion-selftest: caught"

.DEFAULT_GOAL := $(flow_top_mk_goal)
endif
