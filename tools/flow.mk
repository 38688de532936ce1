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
  dsk_slice/columns.tcl dsk_slice/pdn.tcl common/tapcell.tcl common/scan_swap.tcl)
SLICE_PLACE_SCRIPTS := $(addprefix $(DSK_ROOT)/flow/,dsk_slice/config.mk common/scan_stitch.tcl \
  dsk_slice/report_place.tcl)
LAYPNR_VERSION = $(shell $(LAYPNR) --version 2>&1 | head -1)

# The platform's config sets DONT_USE_CELLS, so the list goes on the command line. Besides
# the platform's own, it bars the flip-flops that have no scan twin.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFL* DFFHQx4* ICG*DC*
ORFS_SLICE = $(MAKE) --no-print-directory -C $(SLICE_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK) PLATFORM_DIR=$(DSK_KIT) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(SLICE_DONT_USE)'
SLICE_LAYPNR = KIT_DIR=$(DSK_KIT) SLICE_BUILD=$(SLICE_BUILD) $(LAYPNR) -threads $(FLOW_THREADS) -no_splash -exit

.PHONY: floorplan-slice place-slice abstract-slice eqcheck-slice

# floorplan, register files, taps, power grid and scan flip-flops
floorplan-slice: $(SLICE_BUILD)/floorplan/dsk_slice.odb

$(SLICE_BUILD)/floorplan.stamp: $(SLICE_BUILD)/synth/dsk_slice.v FORCE
	@$(call content_stamp,$@,$< $(SLICE_SYNTH_SDC) $(SLICE_FLOORPLAN_SCRIPTS) $(DSK_KIT).source \
	  $(DSK_ROOT)/tools/flow.mk,$(LAYPNR_VERSION))

$(SLICE_BUILD)/floorplan/dsk_slice.odb: $(SLICE_BUILD)/floorplan.stamp
	rm -rf $(SLICE_WORK) $(SLICE_BUILD)/floorplan
	mkdir -p $(SLICE_RESULTS) $(SLICE_BUILD)/floorplan
	cp $(SLICE_BUILD)/synth/dsk_slice.v $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_SYNTH_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	$(ORFS_SLICE) do-1_synth do-floorplan
	cp $(SLICE_RESULTS)/2_floorplan.sdc $(SLICE_BUILD)/floorplan/dsk_slice.sdc
	cp $(SLICE_RESULTS)/2_floorplan.odb $@

# global placement with the scan chains, then repair and legal placement
place-slice: $(SLICE_BUILD)/place/dsk_slice.odb

$(SLICE_BUILD)/place.stamp: $(SLICE_BUILD)/floorplan/dsk_slice.odb FORCE
	@$(call content_stamp,$@,$< $(SLICE_PLACE_SCRIPTS) $(DSK_ROOT)/constraints/dsk_slice_func.sdc,$(LAYPNR_VERSION))

$(SLICE_BUILD)/place/dsk_slice.odb: $(SLICE_BUILD)/place.stamp
	rm -rf $(SLICE_BUILD)/place $(SLICE_RESULTS)/3_*
	mkdir -p $(SLICE_BUILD)/place
	cp $(SLICE_BUILD)/floorplan/dsk_slice.odb $(SLICE_RESULTS)/2_floorplan.odb
	cp $(SLICE_BUILD)/floorplan/dsk_slice.sdc $(SLICE_RESULTS)/2_floorplan.sdc
	$(ORFS_SLICE) do-place
	cp $(SLICE_RESULTS)/3_place.odb $(SLICE_BUILD)/place/dsk_slice.odb
	cd $(DSK_ROOT) && $(SLICE_LAYPNR) flow/dsk_slice/report_place.tcl > $(SLICE_BUILD)/place/report.log 2>&1 || \
	  { tail -20 $(SLICE_BUILD)/place/report.log; exit 1; }
	grep "^placed:" $(SLICE_BUILD)/place/report.log


# views for the top: abstract and timing models of the placed slice, one corner a session
abstract-slice: $(SLICE_BUILD)/views/dsk_slice.lef

$(SLICE_BUILD)/views.stamp: $(SLICE_BUILD)/place/dsk_slice.odb FORCE
	@$(call content_stamp,$@,$< $(SLICE_SYNTH_SDC) $(DSK_ROOT)/flow/dsk_slice/abstract.tcl,$(LAYPNR_VERSION))

$(SLICE_BUILD)/views/dsk_slice.lef: $(SLICE_BUILD)/views.stamp
	rm -rf $(SLICE_BUILD)/views
	mkdir -p $(SLICE_BUILD)/views
	cd $(DSK_ROOT) && for corner in SS FF TT; do \
	  VIEW_CORNER=$$corner $(SLICE_LAYPNR) flow/dsk_slice/abstract.tcl \
	    > $(SLICE_BUILD)/views/$$corner.log 2>&1 || { tail -20 $(SLICE_BUILD)/views/$$corner.log; exit 1; }; \
	done
	ls $(SLICE_BUILD)/views

# equivalence of the placed netlist with the RTL, scan held off; eqcheck refuses paths through
# links and inputs in its own folder, so it runs in the real folder with the inputs below it
SLICE_EQ_GROUPS := AO_@_SS_nldm_211120.lib.gz INVBUF_@_SS_nldm_220122.lib.gz OA_@_SS_nldm_211120.lib.gz \
  SEQ_@_SS_nldm_220123.lib SIMPLE_@_SS_nldm_211120.lib.gz

eqcheck-slice: $(SLICE_BUILD)/place/dsk_slice.odb
	set -e; work=$$(realpath -m $(SLICE_BUILD)/eqcheck); kit=$$(realpath $(DSK_KIT)/lib/NLDM); \
	rm -rf $$work; mkdir -p $$work/in; \
	cd $(DSK_ROOT); \
	$(GATESYN) ref --top dsk_slice --lib $$kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	  --lib $$kit/fakeregfile_64x64.lib --remove-port scan_out --findings $$work/in/findings.txt \
	  -o $$work/in/reference.v $(SLICE_SOURCES) > $$work/reference.log 2>&1; \
	EQ_DATABASE=$< EQ_NETLIST=$$work/in/netlist.v $(LAYPNR) -no_splash -exit tools/eqcheck/netlist.tcl \
	  > $$work/netlist.log 2>&1; \
	cp -r $(SLICE_BUILD)/synth/stages $$work/in/stages; \
	libs=; for flavour in LVT SLVT RVT; do for group in $(SLICE_EQ_GROUPS); do \
	  libs="$$libs'$$kit/asap7sc7p5t_$$(echo $$group | sed s/@/$$flavour/)', "; done; done; \
	sed -e "s|@LIBERTY@|$$libs'$$kit/fakeregfile_64x64.lib'|" -e "s|@THREADS@|$(FLOW_THREADS)|" \
	  tools/eqcheck/dsk_slice.yaml > $$work/job.yaml; \
	cd $$work && $(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }; \
	grep "Verdict" run.log

.DEFAULT_GOAL := $(flow_mk_goal)
endif
