# Release 1.5: spare cells on release 1.3's final slice and on the final top after ECO 1. Each
# level's plan (scripts/spare_plan.py), the stage on its final database (flow/common/spares.tcl),
# then the final files and views, as the level's own final stage writes them. Outputs go to
# build/dsk_slice_spares and build/dsk_top_spares; the release builds are only read.
ifndef SPARES_MK
SPARES_MK := 1
spares_mk_goal := $(.DEFAULT_GOAL)

SPARES_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(SPARES_ROOT)/tools/eco.mk

SPARES_SPEC := $(SPARES_ROOT)/flow/common/spares.json
SPARES_PLANNER := $(addprefix $(SPARES_ROOT)/scripts/,spare_plan.py spare_cells.py floorplan_check.py port_cells.py) $(SPARES_SPEC)
SPARES_TCL := $(SPARES_ROOT)/flow/common/spares.tcl
# half the side of the window whose fill gives way to a group, in um
SPARES_WINDOW := 3
SPARES_TIE_REACH := 10
SPARES_PYTHON ?= python3

# slice
SPARE_SLICE := $(SPARES_ROOT)/build/dsk_slice_spares
SPARE_SLICE_WORK := $(SPARE_SLICE)/orfs
SPARE_SLICE_RESULTS := $(SPARE_SLICE_WORK)/results/asap7/dsk_slice/base
SPARE_SLICE_LOGS := $(SPARE_SLICE_WORK)/logs/asap7/dsk_slice/base
SPARE_SLICE_START := $(SLICE_BUILD)/final
SLICE_FILL_CELLS := $(foreach flavour,L SL,$(addsuffix _ASAP7_75t_$(flavour),FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))
ORFS_SLICE_SPARES = $(subst $(SLICE_WORK),$(SPARE_SLICE_WORK),$(ORFS_SLICE))
SPARE_SLICE_LAYPNR = $(subst SLICE_BUILD=$(SLICE_BUILD),SLICE_BUILD=$(SPARE_SLICE),$(SLICE_LAYPNR))
.PHONY: plan-slice-spares stage-slice-spares final-slice-spares views-slice-spares

plan-slice-spares: $(SPARE_SLICE)/plan/plan.tsv

$(SPARE_SLICE)/plan.stamp: $(SPARE_SLICE_START)/dsk_slice.gds FORCE
	@$(call content_stamp,$@,$(SPARE_SLICE_START)/dsk_slice.def $(SPARES_PLANNER) $(DSK_KIT).source,plan)

$(SPARE_SLICE)/plan/plan.tsv: $(SPARE_SLICE)/plan.stamp
	rm -rf $(SPARE_SLICE)/plan
	mkdir -p $(SPARE_SLICE)/plan
	$(SPARES_PYTHON) $(SPARES_ROOT)/scripts/spare_plan.py --def $(SPARE_SLICE_START)/dsk_slice.def --lef $(DSK_KIT)/lef \
	  --spec $(SPARES_SPEC) --level dsk_slice --out $@.new | tee $(SPARE_SLICE)/plan/plan.log
	mv $@.new $@

stage-slice-spares: $(SPARE_SLICE)/stage/dsk_slice.odb

$(SPARE_SLICE)/stage.stamp: $(SPARE_SLICE)/plan/plan.tsv FORCE
	@$(call content_stamp,$@,$< $(SPARE_SLICE_START)/dsk_slice.odb $(SPARES_TCL),$(SLICE_RUN_TAG) $(SPARES_WINDOW) $(SPARES_TIE_REACH) $(SLICE_FILL_CELLS))

$(SPARE_SLICE)/stage/dsk_slice.odb: $(SPARE_SLICE)/stage.stamp
	rm -rf $(SPARE_SLICE)/stage
	mkdir -p $(SPARE_SLICE)/stage
	cd $(DSK_ROOT) && SPARE_START=$(SPARE_SLICE_START)/dsk_slice.odb SPARE_PLAN=$(SPARE_SLICE)/plan/plan.tsv \
	  SPARE_OUT=$(SPARE_SLICE)/stage SPARE_DESIGN=dsk_slice SPARE_WINDOW=$(SPARES_WINDOW) SPARE_TIE_REACH=$(SPARES_TIE_REACH) \
	  SPARE_LAYERS=M2-M6 SPARE_FILL='$(SLICE_FILL_CELLS)' \
	  $(SPARE_SLICE_LAYPNR) $(SPARES_TCL) > $(SPARE_SLICE)/stage/stage.log 2>&1 || \
	  { tail -20 $(SPARE_SLICE)/stage/stage.log; exit 1; }
	grep "FLW-098[1-3]\|DRT-0199" $(SPARE_SLICE)/stage/stage.log | tail -40
	echo "router violations: $$(grep -c 'violation type' $(SPARE_SLICE)/stage/drc.rpt)"

# final database, DEF, netlist and GDS, with each corner's parasitics
final-slice-spares: $(SPARE_SLICE)/final/dsk_slice.gds

$(SPARE_SLICE)/final.stamp: $(SPARE_SLICE)/stage/dsk_slice.odb FORCE
	@$(call content_stamp,$@,$< $(SPARE_SLICE_START)/dsk_slice.sdc $(DSK_ROOT)/flow/dsk_slice/extract.tcl \
	  $(DSK_ROOT)/flow/dsk_slice/report_timing.tcl,$(SLICE_RUN_TAG))

$(SPARE_SLICE)/final/dsk_slice.gds: $(SPARE_SLICE)/final.stamp
	rm -rf $(SPARE_SLICE)/final $(SPARE_SLICE_WORK)
	mkdir -p $(SPARE_SLICE)/final $(SPARE_SLICE_RESULTS)
	cp $(SPARE_SLICE)/stage/dsk_slice.odb $(SPARE_SLICE_RESULTS)/5_route.odb
	cp $(SPARE_SLICE_START)/dsk_slice.sdc $(SPARE_SLICE_RESULTS)/5_route.sdc
	cp $(DSK_ROOT)/constraints/dsk_grades.tcl $(SPARE_SLICE_RESULTS)/
	$(ORFS_SLICE_SPARES) do-final do-gds
	cp $(SPARE_SLICE_LOGS)/6_report.log $(SPARE_SLICE)/final/final.log
	cp $(SPARE_SLICE_RESULTS)/6_final.odb $(SPARE_SLICE)/final/dsk_slice.odb
	cp $(SPARE_SLICE_RESULTS)/6_final.def $(SPARE_SLICE)/final/dsk_slice.def
	cp $(SPARE_SLICE_RESULTS)/6_final.v $(SPARE_SLICE)/final/dsk_slice.v
	cp $(SPARE_SLICE_RESULTS)/6_final.sdc $(SPARE_SLICE)/final/dsk_slice.sdc
	cd $(DSK_ROOT) && export REPORT_STAGE=final && $(SPARE_SLICE_LAYPNR) flow/dsk_slice/extract.tcl > $(SPARE_SLICE)/final/extract.log 2>&1 && \
	  $(SPARE_SLICE_LAYPNR) flow/dsk_slice/report_timing.tcl > $(SPARE_SLICE)/final/report.log 2>&1 || \
	  { tail -20 $(SPARE_SLICE)/final/extract.log $(SPARE_SLICE)/final/report.log; exit 1; }
	grep "^final:" $(SPARE_SLICE)/final/report.log
	cp $(SPARE_SLICE_RESULTS)/6_final.gds $@

# abstract, pin order, constraints and the timing model of each corner, one corner a session
views-slice-spares: $(SPARE_SLICE)/views/dsk_slice.lef

$(SPARE_SLICE)/views.stamp: $(SPARE_SLICE)/final/dsk_slice.gds FORCE
	@$(call content_stamp,$@,$(SPARE_SLICE)/final/dsk_slice.odb $(foreach corner,slow fast typical,$(SPARE_SLICE)/final/dsk_slice_$(corner).spef) \
	  $(SLICE_VIEW_SDC) $(DSK_ROOT)/flow/dsk_slice/abstract.tcl $(DSK_ROOT)/flow/common/pin_order.tcl,$(SLICE_RUN_TAG) final)

$(SPARE_SLICE)/views/dsk_slice.lef: $(SPARE_SLICE)/views.stamp
	rm -rf $(SPARE_SLICE)/views
	mkdir -p $(SPARE_SLICE)/views
	cd $(DSK_ROOT) && for corner in SS FF TT; do \
	  VIEW_SOURCE=final VIEW_CORNER=$$corner $(SPARE_SLICE_LAYPNR) flow/dsk_slice/abstract.tcl \
	    > $(SPARE_SLICE)/views/$$corner.log 2>&1 || { tail -20 $(SPARE_SLICE)/views/$$corner.log; exit 1; }; \
	done
	cp $(SLICE_VIEW_SDC) $(SPARE_SLICE)/views/
	echo "views of the spare slice:" $$(ls $(SPARE_SLICE)/views)

# The top's plan and stage read the abstract that its start was built with, and the final stage
# the spare slice's views, whose abstract must equal it.
SPARE_TOP := $(SPARES_ROOT)/build/dsk_top_spares
SPARE_TOP_SLICE := $(SPARE_TOP)/slice
SPARE_TOP_START := $(ECO_FINAL)
SPARE_TOP_WORK := $(SPARE_TOP)/orfs
SPARE_TOP_RESULTS := $(SPARE_TOP_WORK)/results/asap7/dsk_top/base
SPARE_TOP_LOGS := $(SPARE_TOP_WORK)/logs/asap7/dsk_top/base
SPARE_TOP_FINAL := $(SPARE_TOP)/final
SPARE_SLICE_GDS := $(SPARE_SLICE)/final/dsk_slice.gds
ORFS_TOP_SPARES = $(subst $(TOP_SLICE_COPY)/,$(SPARE_TOP_SLICE)/,$(subst $(TOP_WORK),$(SPARE_TOP_WORK),$(ORFS_TOP)))
SPARE_TOP_LAYPNR = $(subst $(TOP_SLICE_COPY),$(SPARE_TOP_SLICE),$(subst TOP_BUILD=$(TOP_BUILD),TOP_BUILD=$(SPARE_TOP),$(TOP_LAYPNR)))
spare_top_report = for mode in func shift; do \
  export REPORT_STAGE=$(1) REPORT_MODE=$$mode; $(SPARE_TOP_LAYPNR) $(TOP_FLOW)/report_timing.tcl \
    > $(SPARE_TOP)/$(1)/report_$$mode.log 2>&1 || { tail -20 $(SPARE_TOP)/$(1)/report_$$mode.log; exit 1; }; \
  grep "^$(1) $$mode:" $(SPARE_TOP)/$(1)/report_$$mode.log; \
done
.PHONY: slice-copy-spares plan-top-spares stage-top-spares final-top-spares views-top-spares

# the spare slice's views as the top reads them, copied so that a run of the top sees one set
slice-copy-spares: $(SPARE_TOP_SLICE)/dsk_slice.lef

$(SPARE_TOP)/slice.stamp: $(SPARE_SLICE)/views/dsk_slice.lef FORCE
	@$(call content_stamp,$@,$(addprefix $(SPARE_SLICE)/views/,dsk_slice.lef dsk_slice_slow.lib dsk_slice_fast.lib dsk_slice_typical.lib),views)

$(SPARE_TOP_SLICE)/dsk_slice.lef: $(SPARE_TOP)/slice.stamp
	rm -rf $(SPARE_TOP_SLICE)
	mkdir -p $(SPARE_TOP_SLICE)
	cp $(SPARE_SLICE)/views/dsk_slice_slow.lib $(SPARE_TOP_SLICE)/dsk_slice.lib
	cp $(SPARE_SLICE)/views/dsk_slice_fast.lib $(SPARE_SLICE)/views/dsk_slice_typical.lib $(SPARE_TOP_SLICE)/
	cp $(SPARE_SLICE)/views/dsk_slice_*_reference.txt $(SPARE_TOP_SLICE)/
	cp $(SPARE_SLICE)/views/dsk_slice.lef $(SPARE_TOP_SLICE)/dsk_slice.lef

plan-top-spares: $(SPARE_TOP)/plan/plan.tsv

$(SPARE_TOP)/plan.stamp: $(SPARE_TOP_START)/dsk_top.gds FORCE
	@$(call content_stamp,$@,$(SPARE_TOP_START)/dsk_top.def $(TOP_SLICE_COPY)/dsk_slice.lef $(SPARES_PLANNER) $(TOP_KIT).source,plan)

$(SPARE_TOP)/plan/plan.tsv: $(SPARE_TOP)/plan.stamp
	rm -rf $(SPARE_TOP)/plan
	mkdir -p $(SPARE_TOP)/plan
	$(SPARES_PYTHON) $(SPARES_ROOT)/scripts/spare_plan.py --def $(SPARE_TOP_START)/dsk_top.def --lef $(TOP_KIT)/lef \
	  --lef $(TOP_SLICE_COPY)/dsk_slice.lef --spec $(SPARES_SPEC) --level dsk_top --out $@.new | tee $(SPARE_TOP)/plan/plan.log
	mv $@.new $@

stage-top-spares: $(SPARE_TOP)/stage/dsk_top.odb

$(SPARE_TOP)/stage.stamp: $(SPARE_TOP)/plan/plan.tsv FORCE
	@$(call content_stamp,$@,$< $(SPARE_TOP_START)/dsk_top.odb $(SPARES_TCL),$(TOP_RUN_TAG) $(SPARES_WINDOW) $(SPARES_TIE_REACH) $(TOP_FILL_CELLS))

$(SPARE_TOP)/stage/dsk_top.odb: $(SPARE_TOP)/stage.stamp
	rm -rf $(SPARE_TOP)/stage
	mkdir -p $(SPARE_TOP)/stage
	export SPARE_START=$(SPARE_TOP_START)/dsk_top.odb SPARE_PLAN=$(SPARE_TOP)/plan/plan.tsv \
	  SPARE_OUT=$(SPARE_TOP)/stage SPARE_DESIGN=dsk_top SPARE_WINDOW=$(SPARES_WINDOW) SPARE_TIE_REACH=$(SPARES_TIE_REACH) \
	  SPARE_LAYERS=M2-M7 SPARE_FILL='$(TOP_FILL_CELLS)'; \
	  $(SPARE_TOP_LAYPNR) $(SPARES_TCL) > $(SPARE_TOP)/stage/stage.log 2>&1 || \
	  { tail -20 $(SPARE_TOP)/stage/stage.log; exit 1; }
	grep "FLW-098[1-3]\|DRT-0199" $(SPARE_TOP)/stage/stage.log | tail -40
	echo "router violations: $$(grep -c 'violation type' $(SPARE_TOP)/stage/drc.rpt)"

# final database, DEF, netlist, parasitics and GDS with the spare slice's merged, as the
# top's final stage makes them
final-top-spares: $(SPARE_TOP_FINAL)/dsk_top.gds

$(SPARE_TOP)/final.stamp: $(SPARE_TOP)/stage/dsk_top.odb $(SPARE_TOP_SLICE)/dsk_slice.lef FORCE
	@$(call content_stamp,$@,$< $(ECO_BUILD)/eco/dsk_top.sdc $(TOP_FINAL_SCRIPTS) $(SPARE_SLICE_GDS) \
	  $(addprefix $(SPARE_TOP_SLICE)/,dsk_slice.lef dsk_slice.lib dsk_slice_fast.lib),$(TOP_RUN_TAG))

$(SPARE_TOP_FINAL)/dsk_top.gds: $(SPARE_TOP)/final.stamp
	cmp $(TOP_SLICE_COPY)/dsk_slice.lef $(SPARE_TOP_SLICE)/dsk_slice.lef || \
	  { echo "final-top-spares: the spare slice's abstract differs from the one that the top was built with"; exit 1; }
	rm -rf $(SPARE_TOP_FINAL) $(SPARE_TOP_WORK)
	mkdir -p $(SPARE_TOP_FINAL) $(SPARE_TOP_RESULTS)
	cp $(SPARE_SLICE_GDS) $(SPARE_TOP_FINAL)/dsk_slice.gds
	cp $(SPARE_TOP)/stage/dsk_top.odb $(SPARE_TOP_RESULTS)/5_route.odb
	cp $(ECO_BUILD)/eco/dsk_top.sdc $(SPARE_TOP_RESULTS)/5_route.sdc
	cp $(TOP_ROOT)/constraints/dsk_grades.tcl $(SPARE_TOP_RESULTS)/
	$(ORFS_TOP_SPARES) TOP_STAGE=final SLICE_GDS=$(SPARE_TOP_FINAL)/dsk_slice.gds do-finish do-gds
	cp $(SPARE_TOP_LOGS)/6_report.log $(SPARE_TOP_LOGS)/6_1_merge.log $(SPARE_TOP_FINAL)/
	cp $(SPARE_TOP_RESULTS)/6_final.odb $(SPARE_TOP_FINAL)/dsk_top.odb
	cp $(SPARE_TOP_RESULTS)/6_final.def $(SPARE_TOP_FINAL)/dsk_top.def
	cp $(SPARE_TOP_RESULTS)/6_final.v $(SPARE_TOP_FINAL)/dsk_top.v
	cp $(SPARE_TOP_RESULTS)/6_final.sdc $(SPARE_TOP_FINAL)/dsk_top.sdc
	for corner in slow fast typical; do cp $(SPARE_TOP_RESULTS)/6_final.spef $(SPARE_TOP_FINAL)/dsk_top_$$corner.spef; done
	$(call spare_top_report,final)
	cp $(SPARE_TOP_RESULTS)/6_final.gds $@

views-top-spares: $(SPARE_TOP)/views/dsk_top.lef

$(SPARE_TOP)/views.stamp: $(SPARE_TOP_FINAL)/dsk_top.gds FORCE
	@$(call content_stamp,$@,$(subst $(TOP_FINAL),$(SPARE_TOP_FINAL),$(TOP_VIEW_INPUTS)) $(TOP_VIEW_SDC) \
	  $(TOP_FLOW)/abstract.tcl $(TOP_ROOT)/flow/common/pin_order.tcl $(SPARE_TOP_SLICE)/dsk_slice.lef,$(TOP_RUN_TAG))

$(SPARE_TOP)/views/dsk_top.lef: $(SPARE_TOP)/views.stamp
	rm -rf $(SPARE_TOP)/views
	mkdir -p $(SPARE_TOP)/views
	for corner in SS FF TT; do \
	  export VIEW_CORNER=$$corner; $(SPARE_TOP_LAYPNR) $(TOP_FLOW)/abstract.tcl > $(SPARE_TOP)/views/$$corner.log 2>&1 || \
	    { tail -20 $(SPARE_TOP)/views/$$corner.log; exit 1; }; \
	  grep "^view " $(SPARE_TOP)/views/$$corner.log; \
	done
	grep "^pin order" $(SPARE_TOP)/views/SS.log
	cp $(SPARE_TOP_FINAL)/dsk_top.gds $(SPARE_TOP_FINAL)/dsk_top.v $(SPARE_TOP_FINAL)/dsk_top_*.spef $(SPARE_TOP)/views/
	cp $(TOP_VIEW_SDC) $(SPARE_TOP)/views/
	echo "views of the spare top:" $$(ls $(SPARE_TOP)/views)

# The checks that judge release 1.4's final top, on the spare layouts: flat timing at both
# periods, budgets and loads of every slice copy on the spare slice's views, scan shift of both
# levels.
.PHONY: flat-timing-spares-1062 flat-timing-spares-1125 budgets-top-spares slice-loads-spares \
  scan-shift-slice-spares scan-shift-top-spares
flat-timing-spares-1062 flat-timing-spares-1125: flat-timing-spares-%:
	$(MAKE) --no-print-directory flat-timing GRADE=$* REPORT_BUILD=$(SPARE_TOP) SLICE_FINAL=$(SPARE_SLICE)/final

budgets-top-spares:
	$(MAKE) --no-print-directory budgets-top REPORT_BUILD=$(SPARE_TOP) TOP_SLICE_COPY=$(SPARE_TOP_SLICE)

slice-loads-spares:
	$(MAKE) --no-print-directory slice-loads REPORT_BUILD=$(SPARE_TOP) TOP_SLICE_COPY=$(SPARE_TOP_SLICE)

scan-shift-slice-spares:
	@mkdir -p $(SPARE_SLICE)/checks
	$(MAKE) --no-print-directory scan-shift-slice SLICE_NETLIST=$(SPARE_SLICE)/final/dsk_slice.v CHECKS_BUILD=$(SPARE_SLICE)/checks

scan-shift-top-spares:
	@mkdir -p $(SPARE_TOP)/checks
	$(MAKE) --no-print-directory scan-shift-top TOP_NETLIST=$(SPARE_TOP_FINAL)/dsk_top.v SLICE_NETLIST=$(SPARE_SLICE)/final/dsk_slice.v \
	  CHECKS_BUILD=$(SPARE_TOP)/checks SCAN_SLICE_LEF=$(SPARE_TOP_SLICE)/dsk_slice.lef

# The trial change in metal only on a copy of the spare top (flow/dsk_top/spares_trial.tcl),
# then sign-off's frozen check against the spare top with base_layers among its keeps. Not a
# release: its netlist is not compared with any RTL.
SPARE_TRIAL := $(SPARES_ROOT)/build/dsk_top_spares_trial
.PHONY: spares-trial-top
spares-trial-top: $(SPARE_TOP_FINAL)/dsk_top.gds
	rm -rf $(SPARE_TRIAL)
	mkdir -p $(SPARE_TRIAL)
	export TRIAL_START=$(SPARE_TOP_FINAL)/dsk_top.odb TRIAL_OUT=$(SPARE_TRIAL) TRIAL_LAYERS=M2-M7; \
	  $(SPARE_TOP_LAYPNR) $(TOP_FLOW)/spares_trial.tcl > $(SPARE_TRIAL)/trial.log 2>&1 || \
	  { tail -20 $(SPARE_TRIAL)/trial.log; exit 1; }
	grep "FLW-099[12]\|DRT-0199" $(SPARE_TRIAL)/trial.log | tail -6
	echo "router violations: $$(grep -c 'violation type' $(SPARE_TRIAL)/drc.rpt)"
	cd $(TOP_ROOT) && $(SIGNOFF) run signoff/dsk_top_spares_trial.toml --only frozen -j $(TOP_THREADS) \
	  --out build/signoff/dsk_top_spares_trial > $(SPARE_TRIAL)/frozen.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL) |note:|frozen|^SIGNOFF" $(SPARE_TRIAL)/frozen.log | head -20; exit $$status

.DEFAULT_GOAL := $(spares_mk_goal)
endif
