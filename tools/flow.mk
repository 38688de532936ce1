# Layout of the hardened slice: OpenROAD-flow-scripts with laypnr, one make call per stage.
# Each stage restarts from the database of the stage before it, and runs only when the
# content of its inputs changed (see content_stamp in synth.mk).
ifndef FLOW_MK
FLOW_MK := 1

flow_mk_goal := $(.DEFAULT_GOAL)
include $(dir $(lastword $(MAKEFILE_LIST)))synth.mk

LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
SLICE_CONFIG := $(DSK_ROOT)/flow/dsk_slice/config.mk
SLICE_WORK := $(SLICE_BUILD)/orfs
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/dsk_slice/base
SLICE_FLOORPLAN_SCRIPTS := $(addprefix $(DSK_ROOT)/flow/,dsk_slice/config.mk dsk_slice/pins.tcl \
  dsk_slice/columns.tcl dsk_slice/pdn.tcl dsk_slice/parasitics.tcl common/tapcell.tcl common/scan_swap.tcl)
SLICE_PLACE_SCRIPTS := $(addprefix $(DSK_ROOT)/flow/,dsk_slice/config.mk common/scan_stitch.tcl \
  common/port_nets.tcl dsk_slice/report_place.tcl)
SLICE_CTS_SCRIPTS := $(addprefix $(DSK_ROOT)/flow/dsk_slice/,cts.mk pre_cts.tcl post_cts.tcl) $(SLICE_SYNTH_SDC) \
  $(DSK_ROOT)/flow/common/port_nets.tcl
SLICE_ROUTE_SCRIPTS := $(addprefix $(DSK_ROOT)/flow/dsk_slice/,route.mk pre_grt.tcl)
LAYPNR_VERSION = $(shell $(LAYPNR) --version 2>&1 | head -1)

# The platform's config sets DONT_USE_CELLS, so the list goes on the command line. Besides
# the platform's own, it bars the flip-flops that have no scan twin.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFL* DFFHQx4* ICG*DC*
ORFS_SLICE = $(SLICE_PINNED) $(MAKE) --no-print-directory -C $(SLICE_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK) PLATFORM_DIR=$(DSK_KIT) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(SLICE_DONT_USE)'
# the version and thread count of a layout run, in every stamp: results repeat only at one count
SLICE_RUN_TAG = $(LAYPNR_VERSION) threads=$(FLOW_THREADS) $(GRADE_TAG)
SLICE_LAYPNR = KIT_DIR=$(DSK_KIT) SLICE_BUILD=$(SLICE_BUILD) $(SLICE_PINNED) $(LAYPNR) -threads $(FLOW_THREADS) -no_splash -exit

.PHONY: floorplan-slice place-slice cts-slice grt-slice route-slice eco-slice final-slice abstract-slice views-slice picture-slice equivalence-slice

# floorplan, register files, taps, power grid and scan flip-flops
floorplan-slice: $(SLICE_BUILD)/floorplan/dsk_slice.odb

$(SLICE_BUILD)/floorplan.stamp: $(SLICE_BUILD)/synth/dsk_slice.v FORCE
	@$(call content_stamp,$@,$< $(SLICE_SYNTH_SDC) $(SLICE_FLOORPLAN_SCRIPTS) $(DSK_KIT).source,\
	  $(SLICE_RUN_TAG) $(SLICE_DONT_USE))

$(SLICE_BUILD)/floorplan/dsk_slice.odb: $(SLICE_BUILD)/floorplan.stamp
	rm -rf $(SLICE_WORK) $(SLICE_BUILD)/floorplan
	mkdir -p $(SLICE_RESULTS) $(SLICE_BUILD)/floorplan
	cp $(SLICE_BUILD)/synth/dsk_slice.v $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_SYNTH_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	cp $(DSK_ROOT)/constraints/dsk_grades.tcl $(SLICE_RESULTS)/
	$(ORFS_SLICE) do-1_synth do-floorplan
	cp $(SLICE_RESULTS)/2_floorplan.sdc $(SLICE_BUILD)/floorplan/dsk_slice.sdc
	cp $(SLICE_RESULTS)/2_floorplan.odb $@

# global placement with the scan chains, then repair and legal placement
place-slice: $(SLICE_BUILD)/place/dsk_slice.odb

$(SLICE_BUILD)/place.stamp: $(SLICE_BUILD)/floorplan/dsk_slice.odb FORCE
	@$(call content_stamp,$@,$< $(SLICE_PLACE_SCRIPTS) $(DSK_ROOT)/constraints/dsk_slice_func.sdc,\
	  $(SLICE_RUN_TAG) $(SLICE_DONT_USE))

$(SLICE_BUILD)/place/dsk_slice.odb: $(SLICE_BUILD)/place.stamp
	rm -rf $(SLICE_BUILD)/place $(SLICE_RESULTS)/3_*
	mkdir -p $(SLICE_BUILD)/place
	cp $(SLICE_BUILD)/floorplan/dsk_slice.odb $(SLICE_RESULTS)/2_floorplan.odb
	cp $(SLICE_BUILD)/floorplan/dsk_slice.sdc $(SLICE_RESULTS)/2_floorplan.sdc
	$(ORFS_SLICE) do-place
	cp $(SLICE_RESULTS)/3_place.sdc $(SLICE_BUILD)/place/dsk_slice.sdc
	cp $(SLICE_RESULTS)/3_place.odb $(SLICE_BUILD)/place/dsk_slice.odb
	cd $(DSK_ROOT) && $(SLICE_LAYPNR) flow/dsk_slice/report_place.tcl > $(SLICE_BUILD)/place/report.log 2>&1 || \
	  { tail -20 $(SLICE_BUILD)/place/report.log; exit 1; }
	grep "^placed:" $(SLICE_BUILD)/place/report.log

# The tree builder's own options: a bounded skew, so that it spends none on timing, and the
# clock-pin slew it aims at, in ps.
SLICE_CTS_ARGS := -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L -tree_buf BUFx16f_ASAP7_75t_L -no_inverters -max_skew 30 -max_slew 60

# clock tree, register files on branches of their own, constraints read again behind it,
# setup and hold repair
cts-slice: $(SLICE_BUILD)/cts/dsk_slice.odb

$(SLICE_BUILD)/cts.stamp: $(SLICE_BUILD)/place/dsk_slice.odb FORCE
	@$(call content_stamp,$@,$< $(SLICE_CTS_SCRIPTS),$(SLICE_RUN_TAG) $(SLICE_DONT_USE) $(SLICE_CTS_ARGS))

$(SLICE_BUILD)/cts/dsk_slice.odb: $(SLICE_BUILD)/cts.stamp
	rm -rf $(SLICE_BUILD)/cts $(SLICE_RESULTS)/[3-6]_* $(SLICE_WORK)/logs/asap7/dsk_slice/base/[4-6]_*
	mkdir -p $(SLICE_BUILD)/cts
	cp $(SLICE_BUILD)/place/dsk_slice.odb $(SLICE_RESULTS)/3_place.odb
	cp $(SLICE_BUILD)/place/dsk_slice.sdc $(SLICE_RESULTS)/3_place.sdc
	$(ORFS_SLICE) do-cts CTS_ARGS='$(SLICE_CTS_ARGS)'
	cp $(SLICE_WORK)/logs/asap7/dsk_slice/base/4_1_cts.log $(SLICE_BUILD)/cts/cts.log
	cp $(SLICE_RESULTS)/4_cts.sdc $(SLICE_BUILD)/cts/dsk_slice.sdc
	cp $(SLICE_RESULTS)/4_cts.odb $@
	cd $(DSK_ROOT) && REPORT_STAGE=cts $(SLICE_LAYPNR) flow/dsk_slice/report_timing.tcl > $(SLICE_BUILD)/cts/report.log 2>&1 || \
	  { tail -20 $(SLICE_BUILD)/cts/report.log; exit 1; }
	grep "^cts:" $(SLICE_BUILD)/cts/report.log

# global route with slew, load and setup repair at its parasitics
grt-slice: $(SLICE_BUILD)/grt/dsk_slice.odb

$(SLICE_BUILD)/grt.stamp: $(SLICE_BUILD)/cts/dsk_slice.odb FORCE
	@$(call content_stamp,$@,$< $(SLICE_ROUTE_SCRIPTS),$(SLICE_RUN_TAG) $(SLICE_DONT_USE))

$(SLICE_BUILD)/grt/dsk_slice.odb: $(SLICE_BUILD)/grt.stamp
	rm -rf $(SLICE_BUILD)/grt $(SLICE_RESULTS)/[4-6]_* $(SLICE_WORK)/logs/asap7/dsk_slice/base/[5-6]_*
	mkdir -p $(SLICE_BUILD)/grt
	cp $(SLICE_BUILD)/cts/dsk_slice.odb $(SLICE_RESULTS)/4_cts.odb
	cp $(SLICE_BUILD)/cts/dsk_slice.sdc $(SLICE_RESULTS)/4_cts.sdc
	$(ORFS_SLICE) do-grt
	cp $(SLICE_WORK)/logs/asap7/dsk_slice/base/5_1_grt.log $(SLICE_BUILD)/grt/grt.log
	cp $(SLICE_WORK)/reports/asap7/dsk_slice/base/congestion*.rpt $(SLICE_BUILD)/grt/ 2>/dev/null || true
	cp $(SLICE_RESULTS)/5_1_grt.sdc $(SLICE_BUILD)/grt/dsk_slice.sdc
	cp $(SLICE_RESULTS)/route.guide $(SLICE_BUILD)/grt/route.guide
	cp $(SLICE_RESULTS)/5_1_grt.odb $@
	cd $(DSK_ROOT) && REPORT_STAGE=grt $(SLICE_LAYPNR) flow/dsk_slice/report_timing.tcl > $(SLICE_BUILD)/grt/report.log 2>&1 || \
	  { tail -20 $(SLICE_BUILD)/grt/report.log; exit 1; }
	grep "^grt:" $(SLICE_BUILD)/grt/report.log

# detailed route and fill cells
route-slice: $(SLICE_BUILD)/route/dsk_slice.odb

$(SLICE_BUILD)/route.stamp: $(SLICE_BUILD)/grt/dsk_slice.odb FORCE
	@$(call content_stamp,$@,$< $(SLICE_ROUTE_SCRIPTS),$(SLICE_RUN_TAG) $(SLICE_DONT_USE))

$(SLICE_BUILD)/route/dsk_slice.odb: $(SLICE_BUILD)/route.stamp
	rm -rf $(SLICE_BUILD)/route $(SLICE_RESULTS)/5_[2-9]* $(SLICE_RESULTS)/5_route* $(SLICE_RESULTS)/6_* \
	  $(SLICE_WORK)/logs/asap7/dsk_slice/base/5_[2-9]* $(SLICE_WORK)/logs/asap7/dsk_slice/base/6_*
	mkdir -p $(SLICE_BUILD)/route
	cp $(SLICE_BUILD)/grt/dsk_slice.odb $(SLICE_RESULTS)/5_1_grt.odb
	cp $(SLICE_BUILD)/grt/dsk_slice.sdc $(SLICE_RESULTS)/5_1_grt.sdc
	cp $(SLICE_BUILD)/grt/route.guide $(SLICE_RESULTS)/route.guide
	$(ORFS_SLICE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(SLICE_WORK)/logs/asap7/dsk_slice/base/5_2_route.log $(SLICE_BUILD)/route/route.log
	cp $(SLICE_WORK)/reports/asap7/dsk_slice/base/5_route_drc.rpt $(SLICE_BUILD)/route/drc.rpt
	cp $(SLICE_RESULTS)/5_route.sdc $(SLICE_BUILD)/route/dsk_slice.sdc
	cp $(SLICE_RESULTS)/5_route.odb $@
	cd $(DSK_ROOT) && export REPORT_STAGE=route && $(SLICE_LAYPNR) flow/dsk_slice/extract.tcl > $(SLICE_BUILD)/route/extract.log 2>&1 && \
	  $(SLICE_LAYPNR) flow/dsk_slice/report_timing.tcl > $(SLICE_BUILD)/route/report.log 2>&1 || \
	  { tail -20 $(SLICE_BUILD)/route/extract.log $(SLICE_BUILD)/route/report.log; exit 1; }
	grep "^route:" $(SLICE_BUILD)/route/report.log
	echo "router violations: $$(grep -c 'violation type' $(SLICE_BUILD)/route/drc.rpt)"

# hold repair on the routed slice at its extracted parasitics, of the ends under the margin
# alone: without -hold_missed_only the repair also pads ends that meet it, against coupling
# that sign-off does not count, which took 504 cells for 11 ends
SLICE_HOLD_OPTIONS := -hold_missed_only

eco-slice: $(SLICE_BUILD)/eco/dsk_slice.odb

$(SLICE_BUILD)/eco.stamp: $(SLICE_BUILD)/route/dsk_slice.odb FORCE
	@$(call content_stamp,$@,$< $(DSK_ROOT)/flow/dsk_slice/eco.tcl $(DSK_ROOT)/flow/common/port_nets.tcl $(SLICE_SYNTH_SDC),$(SLICE_RUN_TAG) $(SLICE_DONT_USE) $(SLICE_HOLD_OPTIONS))

$(SLICE_BUILD)/eco/dsk_slice.odb: $(SLICE_BUILD)/eco.stamp
	rm -rf $(SLICE_BUILD)/eco
	mkdir -p $(SLICE_BUILD)/eco
	cd $(DSK_ROOT) && DONT_USE_CELLS='$(SLICE_DONT_USE)' SLICE_HOLD_OPTIONS='$(SLICE_HOLD_OPTIONS)' \
	  $(SLICE_LAYPNR) flow/dsk_slice/eco.tcl > $(SLICE_BUILD)/eco/eco.log 2>&1 || \
	  { tail -20 $(SLICE_BUILD)/eco/eco.log; exit 1; }
	grep "FLW-0951\|RSZ-0032\|DRT-0199" $(SLICE_BUILD)/eco/eco.log | tail -3
	echo "router violations: $$(grep -c 'violation type' $(SLICE_BUILD)/eco/drc.rpt)"

# final database, DEF, netlist and GDS, with each corner's parasitics
final-slice: $(SLICE_BUILD)/final/dsk_slice.gds

$(SLICE_BUILD)/final.stamp: $(SLICE_BUILD)/eco/dsk_slice.odb FORCE
	@$(call content_stamp,$@,$< $(DSK_ROOT)/flow/dsk_slice/extract.tcl,$(SLICE_RUN_TAG) $(SLICE_DONT_USE))

$(SLICE_BUILD)/final/dsk_slice.gds: $(SLICE_BUILD)/final.stamp
	rm -rf $(SLICE_BUILD)/final $(SLICE_RESULTS)/6_* $(SLICE_WORK)/logs/asap7/dsk_slice/base/6_*
	mkdir -p $(SLICE_BUILD)/final
	cp $(SLICE_BUILD)/eco/dsk_slice.odb $(SLICE_RESULTS)/5_route.odb
	cp $(SLICE_BUILD)/eco/dsk_slice.sdc $(SLICE_RESULTS)/5_route.sdc
	$(ORFS_SLICE) do-final do-gds
	cp $(SLICE_WORK)/logs/asap7/dsk_slice/base/6_report.log $(SLICE_BUILD)/final/final.log
	cp $(SLICE_RESULTS)/6_final.odb $(SLICE_BUILD)/final/dsk_slice.odb
	cp $(SLICE_RESULTS)/6_final.def $(SLICE_BUILD)/final/dsk_slice.def
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_BUILD)/final/dsk_slice.v
	cp $(SLICE_RESULTS)/6_final.sdc $(SLICE_BUILD)/final/dsk_slice.sdc
	cd $(DSK_ROOT) && export REPORT_STAGE=final && $(SLICE_LAYPNR) flow/dsk_slice/extract.tcl > $(SLICE_BUILD)/final/extract.log 2>&1 && \
	  $(SLICE_LAYPNR) flow/dsk_slice/report_timing.tcl > $(SLICE_BUILD)/final/report.log 2>&1 || \
	  { tail -20 $(SLICE_BUILD)/final/extract.log $(SLICE_BUILD)/final/report.log; exit 1; }
	grep "^final:" $(SLICE_BUILD)/final/report.log
	cp $(SLICE_RESULTS)/6_final.gds $@

# Views for the top: abstract, pin order, constraints and the timing model of each corner,
# one corner a session. They come from the routed slice once it exists, and always for
# views-slice and the goals that hand the views on or sign them off, else from the placed one.
SLICE_FINAL_GOALS := views-slice pin-orders signoff signoff-slice signoff-top
SLICE_VIEW_SOURCE := $(if $(or $(filter $(SLICE_FINAL_GOALS),$(MAKECMDGOALS)),$(wildcard $(SLICE_BUILD)/final/dsk_slice.odb)),final,place)
SLICE_SPEF := $(foreach corner,slow fast typical,$(SLICE_BUILD)/final/dsk_slice_$(corner).spef)
SLICE_VIEW_INPUTS := $(SLICE_BUILD)/$(SLICE_VIEW_SOURCE)/dsk_slice.odb $(if $(filter final,$(SLICE_VIEW_SOURCE)),$(SLICE_SPEF))
SLICE_VIEW_SDC := $(addprefix $(DSK_ROOT)/constraints/,dsk_grades.tcl dsk_slice.sdc dsk_slice_func.sdc dsk_slice_shift.sdc)

abstract-slice views-slice: $(SLICE_BUILD)/views/dsk_slice.lef

$(SLICE_BUILD)/final/dsk_slice.odb $(SLICE_SPEF): $(SLICE_BUILD)/final/dsk_slice.gds ;

$(SLICE_BUILD)/views.stamp: $(SLICE_VIEW_INPUTS) FORCE
	@$(call content_stamp,$@,$(SLICE_VIEW_INPUTS) $(SLICE_VIEW_SDC) $(DSK_ROOT)/flow/dsk_slice/abstract.tcl \
	  $(DSK_ROOT)/flow/common/pin_order.tcl,\
	  $(SLICE_RUN_TAG) $(SLICE_VIEW_SOURCE))

$(SLICE_BUILD)/views/dsk_slice.lef: $(SLICE_BUILD)/views.stamp
	rm -rf $(SLICE_BUILD)/views
	mkdir -p $(SLICE_BUILD)/views
	cd $(DSK_ROOT) && for corner in SS FF TT; do \
	  VIEW_SOURCE=$(SLICE_VIEW_SOURCE) VIEW_CORNER=$$corner $(SLICE_LAYPNR) flow/dsk_slice/abstract.tcl \
	    > $(SLICE_BUILD)/views/$$corner.log 2>&1 || { tail -20 $(SLICE_BUILD)/views/$$corner.log; exit 1; }; \
	done
	cp $(SLICE_VIEW_SDC) $(SLICE_BUILD)/views/
	echo "views from the $(SLICE_VIEW_SOURCE) slice:" $$(ls $(SLICE_BUILD)/views)

# picture of the routed slice, drawn by OpenROAD's viewer
OPENROAD ?= openroad
SLICE_PICTURE := $(DSK_ROOT)/doc/images/dsk_slice.png

picture-slice: $(SLICE_BUILD)/final/dsk_slice.gds $(DSK_ROOT)/flow/dsk_slice/picture.tcl
	mkdir -p $(dir $(SLICE_PICTURE))
	cd $(DSK_ROOT) && KIT_DIR=$(DSK_KIT) SLICE_BUILD=$(SLICE_BUILD) PICTURE=$(SLICE_PICTURE) QT_QPA_PLATFORM=offscreen \
	  $(SLICE_PINNED) $(OPENROAD) -no_init -no_splash -exit flow/dsk_slice/picture.tcl > $(SLICE_BUILD)/final/picture.log 2>&1 || \
	  { tail -20 $(SLICE_BUILD)/final/picture.log; exit 1; }
	ls -l $(SLICE_PICTURE)

# equivalence of the placed netlist (or of another stage's, SLICE_EQ_STAGE=final) with the RTL,
# scan held off; eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real folder with the inputs below it
SLICE_EQ_STAGE ?= place
SLICE_EQ_GROUPS := AO_@_SS_nldm_211120.lib.gz INVBUF_@_SS_nldm_220122.lib.gz OA_@_SS_nldm_211120.lib.gz \
  SEQ_@_SS_nldm_220123.lib SIMPLE_@_SS_nldm_211120.lib.gz

equivalence-slice: $(SLICE_BUILD)/$(SLICE_EQ_STAGE)/dsk_slice.odb
	set -e; work=$$(realpath -m $(SLICE_BUILD)/eqcheck); kit=$$(realpath $(DSK_KIT)/lib/NLDM); \
	rm -rf $$work; mkdir -p $$work/in; \
	cd $(DSK_ROOT); \
	$(SLICE_PINNED) $(GATESYN) ref --top dsk_slice --lib $$kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	  --lib $$kit/fakeregfile_64x64.lib --remove-port scan_out --findings $$work/in/findings.txt \
	  -o $$work/in/reference.v $(SLICE_SOURCES) > $$work/reference.log 2>&1; \
	EQ_DATABASE=$< EQ_NETLIST=$$work/in/netlist.v $(SLICE_PINNED) $(LAYPNR) -no_splash -exit tools/eqcheck/netlist.tcl \
	  > $$work/netlist.log 2>&1; \
	cp -r $(SLICE_BUILD)/synth/stages $$work/in/stages; \
	libs=; for flavour in LVT SLVT RVT; do for group in $(SLICE_EQ_GROUPS); do \
	  libs="$$libs'$$kit/asap7sc7p5t_$$(echo $$group | sed s/@/$$flavour/)', "; done; done; \
	sed -e "s|@LIBERTY@|$$libs'$$kit/fakeregfile_64x64.lib'|" -e "s|@THREADS@|$(FLOW_THREADS)|" \
	  tools/eqcheck/dsk_slice.yaml > $$work/job.yaml; \
	cd $$work && $(SLICE_PINNED) $(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }; \
	grep "Verdict" run.log

.DEFAULT_GOAL := $(flow_mk_goal)
endif

# the placed slice held to its constraints, macros and supplies: fails on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply
GATE_SLICE = KIT_DIR=$(DSK_KIT) GATE_DATABASE=$(SLICE_BUILD)/place/dsk_slice.odb \
  GATE_MACRO_LIBERTY=$(DSK_KIT)/lib/NLDM/fakeregfile_64x64.lib $(SLICE_PINNED) $(LAYPNR) -threads $(FLOW_THREADS) \
  -no_splash -exit flow/common/place_gate.tcl
# $(call gate_run,sdc,log): passes only on a clean exit with no name that matched nothing
gate_run = cd $(DSK_ROOT) && GATE_SDC=$(1) $(GATE_SLICE) > $(2) 2>&1; status=$$?; \
  grep -h "GATE FAIL\|^gate:\|WARNING STA-.*not found" $(2); \
  test $$status -eq 0 && ! grep -q "WARNING STA-.*not found" $(2)

.PHONY: gate-slice gate-slice-selftest

gate-slice: $(SLICE_BUILD)/place/dsk_slice.odb
	@for mode in func shift; do \
	  echo "gate $$mode"; \
	  $(call gate_run,constraints/dsk_slice_$$mode.sdc,$(SLICE_BUILD)/place/gate_$$mode.log) || exit 1; \
	done

# each bad case must fail the gate
gate-slice-selftest: $(SLICE_BUILD)/place/dsk_slice.odb
	@for case in $(DSK_ROOT)/tests/cases/place_gate_*.sdc; do \
	  name=$$(basename $$case .sdc); \
	  if ( $(call gate_run,$$case,$(SLICE_BUILD)/place/$$name.log) ) > /dev/null; then \
	    echo "gate self-test: $$name passed but must fail"; exit 1; \
	  else \
	    echo "gate self-test: $$name fails as it must"; \
	  fi; \
	done

# a damaged copy of the placed slice must fail the gate on its macros and supplies
gate-slice-selftest: gate-slice-damaged
.PHONY: gate-slice-damaged
gate-slice-damaged: $(SLICE_BUILD)/place/dsk_slice.odb
	@cd $(DSK_ROOT) && GATE_SOURCE=$< GATE_DAMAGED=$(SLICE_BUILD)/place/damaged.odb $(LAYPNR) -no_splash -exit \
	  tests/cases/place_gate_damage.tcl > $(SLICE_BUILD)/place/damage.log 2>&1
	@cd $(DSK_ROOT) && GATE_SDC=constraints/dsk_slice_func.sdc KIT_DIR=$(DSK_KIT) GATE_DATABASE=$(SLICE_BUILD)/place/damaged.odb \
	  GATE_MACRO_LIBERTY=$(DSK_KIT)/lib/NLDM/fakeregfile_64x64.lib $(SLICE_PINNED) $(LAYPNR) -threads $(FLOW_THREADS) \
	  -no_splash -exit flow/common/place_gate.tcl > $(SLICE_BUILD)/place/gate_damaged.log 2>&1; \
	grep -h "GATE FAIL" $(SLICE_BUILD)/place/gate_damaged.log | head -4; \
	if grep -q "GATE FAIL macro.*overlaps" $(SLICE_BUILD)/place/gate_damaged.log && \
	   grep -q "GATE FAIL supply pin" $(SLICE_BUILD)/place/gate_damaged.log; then \
	  echo "gate self-test: damaged layout fails on its macro and its supply as it must"; \
	else \
	  echo "gate self-test: damaged layout was not caught"; exit 1; \
	fi
