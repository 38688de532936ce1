# ECO 2 on release 1.5's final top with spare cells, in metal and vias only: synthesis of the
# twice-patched RTL as the top is synthesized (sign-off's reference), the equivalence of that RTL
# with ECO 1's, then the ECO's stages. Outputs go to build/dsk_top_eco2; the spare top's build is
# only read.
ifndef ECO2_MK
ECO2_MK := 1
eco2_mk_goal := $(.DEFAULT_GOAL)

ECO2_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ECO2_ROOT)/tools/spares.mk
ECO2_BUILD := $(ECO2_ROOT)/build/dsk_top_eco2
ECO2_SRC := $(ECO2_ROOT)/build/eco2/src
ECO2_SOURCES = $(patsubst $(TOP_ROOT)/rtl/%,$(ECO2_SRC)/rtl/%,$(TOP_SOURCES))

.PHONY: synth-top-eco2
synth-top-eco2: $(ECO2_BUILD)/synth/dsk_top.v

$(ECO2_BUILD)/synth.stamp: $(TOP_BUILD)/synth/dsk_top.v FORCE
	@$(MAKE) --no-print-directory -C $(ECO2_ROOT) eco2-src
	@$(call content_stamp,$@,$(ECO2_SOURCES) $(TOP_SYNTH_SDC) $(TOP_ROOT)/constraints/dsk_top.sdc \
	  /opt/signoff/sdc.tcl $(TOP_ROOT)/tools/synth.tcl $(TOP_KIT).source $(TOP_SLICE_VIEWS),$(TOP_SYNTH_SETTINGS))

$(ECO2_BUILD)/synth/dsk_top.v: $(ECO2_BUILD)/synth.stamp
	rm -rf $(ECO2_BUILD)/synth
	mkdir -p $(ECO2_BUILD)/synth
	printf '%s\n' $(patsubst $(TOP_ROOT)/%,%,$(ECO2_SOURCES)) > $(ECO2_BUILD)/synth/top.f
	cd $(TOP_ROOT) && \
	  SYNTH_TOP=dsk_top SYNTH_FILELIST=$(ECO2_BUILD)/synth/top.f SYNTH_SDC=$(TOP_SYNTH_SDC) \
	  SYNTH_OUT=$(ECO2_BUILD)/synth SYNTH_THREADS=$(TOP_THREADS) KIT_DIR=$(TOP_BUILD)/kit \
	  SYNTH_FLAVOURS='$(TOP_FLAVOURS)' SYNTH_DEFINES= SYNTH_MACROS='fakeram_256x64 dsk_slice' \
	  SYNTH_RESETS='core_rst_n ring_rst_n' \
	  $(PINNED) $(GATESYN) tools/synth.tcl > $(ECO2_BUILD)/synth/synth.log 2>&1 || \
	  { tail -20 $(ECO2_BUILD)/synth/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(ECO2_BUILD)/synth/synth.log

# Equivalence of the twice-patched RTL with ECO 1's: each synthesized netlist against its RTL,
# then the two netlists register by register; what stays open must be exactly
# eco/eco2_open_points.txt.
.PHONY: equivalence-eco2
equivalence-eco2: $(ECO2_BUILD)/synth/dsk_top.v $(ECO_BUILD)/synth/dsk_top.v
	cd $(TOP_ROOT) && EQ_WORK=$(ECO2_BUILD)/equivalence/check EQ_RELEASE=$(ECO_BUILD)/synth EQ_PATCHED=$(ECO2_BUILD)/synth \
	  EQ_EXPECTED=eco/eco2_open_points.txt EQ_LABEL=equivalence-eco2 EQ_DROP_PORTS="ring_irq ring_out_data" EQ_KIT=$(TOP_KIT)/lib/NLDM EQ_SLICE_LIB=$(TOP_SLICE_COPY)/dsk_slice.lib \
	  EQ_FLAVOURS='$(TOP_FLAVOURS)' EQ_THREADS=$(TOP_THREADS) EQ_CPUS=$(TOP_CPUS) \
	  GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) PYTHON=$(PYTHON) tools/eqcheck/eco1.sh

# The gate list mapped onto the spare top's free spares (scripts/eco2_map.py): the connection
# edits, the spares used by group, and sign-off's [frozen] exceptions that the mapping implies.
ECO2_START := $(SPARE_TOP_FINAL)
ECO2_GATES := $(ECO2_ROOT)/eco/eco2_gates.tsv
ECO2_MAPPER := $(addprefix $(ECO2_ROOT)/scripts/,eco2_map.py spare_cells.py floorplan_check.py port_cells.py)
.PHONY: eco2-map eco2-frozen eco2-frozen-check
eco2-map: $(ECO2_BUILD)/map/edits.tcl

$(ECO2_BUILD)/map.stamp: $(ECO2_START)/dsk_top.gds FORCE
	@$(call content_stamp,$@,$(ECO2_START)/dsk_top.def $(SPARE_TOP_SLICE)/dsk_slice.lef $(ECO2_GATES) $(ECO2_MAPPER) $(TOP_KIT).source,map)

$(ECO2_BUILD)/map/edits.tcl: $(ECO2_BUILD)/map.stamp
	rm -rf $(ECO2_BUILD)/map
	mkdir -p $(ECO2_BUILD)/map
	$(PYTHON) $(ECO2_ROOT)/scripts/eco2_map.py --def $(ECO2_START)/dsk_top.def --lef $(TOP_KIT)/lef \
	  --lef $(SPARE_TOP_SLICE)/dsk_slice.lef --gates $(ECO2_GATES) --tcl $@.new --report $(ECO2_BUILD)/map/spares.tsv \
	  --frozen $(ECO2_BUILD)/map/frozen.toml --registers $(ECO2_BUILD)/map/registers.tsv | tee $(ECO2_BUILD)/map/map.log
	mv $@.new $@

ECO2_FROZEN := $(ECO2_ROOT)/signoff/dsk_top_eco2_frozen.toml
eco2-frozen: $(ECO2_BUILD)/map/edits.tcl
	cp $(ECO2_BUILD)/map/frozen.toml $(ECO2_FROZEN)

eco2-frozen-check: $(ECO2_BUILD)/map/edits.tcl
	@cmp -s $(ECO2_BUILD)/map/frozen.toml $(ECO2_FROZEN) || \
	  { diff $(ECO2_FROZEN) $(ECO2_BUILD)/map/frozen.toml | head -10; echo "eco2-frozen-check: $(ECO2_FROZEN) differs from this build's mapping"; exit 1; }
	@echo "eco2-frozen-check: $(ECO2_FROZEN) equals this build's mapping"

# the edits on the spare top's final database, before routing, judged with placement parasitics
ECO2_LAYPNR = $(subst TOP_BUILD=$(SPARE_TOP),TOP_BUILD=$(ECO2_BUILD),$(SPARE_TOP_LAYPNR))
ECO2_LAYERS := M2-M7
.PHONY: eco2-edit eco2-judge eco2-route
eco2-edit: $(ECO2_BUILD)/edit/dsk_top.odb

$(ECO2_BUILD)/edit.stamp: $(ECO2_BUILD)/map/edits.tcl FORCE
	@$(call content_stamp,$@,$< $(ECO2_START)/dsk_top.odb $(TOP_FLOW)/eco2_edit.tcl,$(TOP_RUN_TAG) $(ECO2_LAYERS))

$(ECO2_BUILD)/edit/dsk_top.odb: $(ECO2_BUILD)/edit.stamp
	rm -rf $(ECO2_BUILD)/edit
	mkdir -p $(ECO2_BUILD)/edit
	export ECO2_START=$(ECO2_START)/dsk_top.odb ECO2_EDITS=$(ECO2_BUILD)/map/edits.tcl ECO2_OUT=$(ECO2_BUILD)/edit \
	  ECO2_LAYERS=$(ECO2_LAYERS) ECO2_ROUTE=0; \
	  $(ECO2_LAYPNR) $(TOP_FLOW)/eco2_edit.tcl > $(ECO2_BUILD)/edit/edit.log 2>&1 || \
	  { tail -20 $(ECO2_BUILD)/edit/edit.log; exit 1; }
	grep "FLW-0981" $(ECO2_BUILD)/edit/edit.log

# $(call eco2_judge,folder): the judge in both modes at the faster grade's period; the grade goes
# to the constraints alone, since GRADE would rebuild every stamped stage
ECO2_JUDGE_GRADE := 1125
eco2_judge = for mode in func shift; do \
  export JUDGE_FOLDER=$(1) JUDGE_MODE=$$mode ECO2_EDITS=$(ECO2_BUILD)/map/edits.tcl ECO2_TOUCHED=$(1)/touched.txt \
    DSK_GRADE=$(ECO2_JUDGE_GRADE); \
  $(ECO2_LAYPNR) $(TOP_FLOW)/eco2_judge.tcl > $(1)/judge_$$mode.log 2>&1 || { tail -20 $(1)/judge_$$mode.log; exit 1; }; \
  grep "FLW-0985" $(1)/judge_$$mode.log; \
done
eco2-judge: $(ECO2_BUILD)/edit/dsk_top.odb
	$(call eco2_judge,$(ECO2_BUILD)/edit)

# The stop between the edits and routing: the edit stage's netlist against the synthesis of the
# twice-patched RTL, in functional mode.
ECO2_EDIT_EQ := $(ECO2_BUILD)/equivalence/edit
.PHONY: eco2-edit-equivalence
eco2-edit-equivalence: $(ECO2_EDIT_EQ)/equivalent.txt

$(ECO2_BUILD)/edit_equivalence.stamp: $(ECO2_BUILD)/edit/dsk_top.odb $(ECO2_BUILD)/synth/dsk_top.v FORCE
	@$(call content_stamp,$@,$< $(ECO2_BUILD)/synth/dsk_top.v $(TOP_FLOW)/eco1_netlist.tcl $(TOP_ROOT)/tools/eqcheck/eco1_edit.sh \
	  $(TOP_ROOT)/tools/eqcheck/dsk_top_eco2_edit.yaml $(SPARE_TOP_SLICE)/dsk_slice.lib $(TOP_KIT).source,$(LAYPNR_VERSION) $(EQCHECK_VERSION))

# $(call eco2_edit_equivalence,work,sed script that changes the netlist or nothing)
eco2_edit_equivalence = cd $(TOP_ROOT) && EQ_WORK=$(1) EQ_CHANGE=$(2) EQ_DATABASE=$(ECO2_BUILD)/edit/dsk_top.odb \
  EQ_SYNTHESIS=$(ECO2_BUILD)/synth/dsk_top.v EQ_KIT=$(TOP_KIT)/lib/NLDM EQ_SLICE_LIB=$(SPARE_TOP_SLICE)/dsk_slice.lib \
  EQ_FLAVOURS='$(TOP_FLAVOURS)' EQ_THREADS=$(ECO_EQ_THREADS) EQ_CPUS=$(ECO_EQ_CPUS) EQ_LABEL=eco2-edit-equivalence \
  EQ_JOB=tools/eqcheck/dsk_top_eco2_edit.yaml EQ_RENAME=$(ECO2_BUILD)/map/registers.tsv LAYPNR=$(LAYPNR) EQCHECK=$(EQCHECK) \
  tools/eqcheck/eco1_edit.sh
$(ECO2_EDIT_EQ)/equivalent.txt: $(ECO2_BUILD)/edit_equivalence.stamp
	$(call eco2_edit_equivalence,$(ECO2_EDIT_EQ),)
	grep -o "Verdict: EQUIVALENT (exit 0).*" $(ECO2_EDIT_EQ)/run.log > $@

# the stop with the gate that merges read data bit 7's new term given another function
.PHONY: eco2-edit-equivalence-selftest
eco2-edit-equivalence-selftest: $(ECO2_BUILD)/edit/dsk_top.odb $(ECO2_BUILD)/synth/dsk_top.v
	@mkdir -p $(ECO2_BUILD)/equivalence
	$(call eco2_edit_equivalence,$(ECO2_BUILD)/equivalence/edit_selftest,$(TOP_ROOT)/tests/cases/eco2_edit_read_merge.sed) \
	  > $(ECO2_BUILD)/equivalence/edit_selftest.log 2>&1; \
	  status=$$?; grep "^eco2-edit-equivalence\|^[<>] " $(ECO2_BUILD)/equivalence/edit_selftest.log | cut -c1-200; \
	  test $$status -ne 0 && grep -q "^eco2-edit-equivalence: Verdict: NOT-EQUIVALENT (exit 1)" $(ECO2_BUILD)/equivalence/edit_selftest.log || \
	  { echo "eco2-edit-equivalence-selftest: the stop did not find the changed gate (exit $$status)"; exit 1; }
	@echo "eco2-edit-equivalence-selftest: a read gate of another function fails the stop"

# the touched nets routed, once the stop has passed
eco2-route: $(ECO2_BUILD)/route/dsk_top.odb

$(ECO2_BUILD)/route.stamp: $(ECO2_BUILD)/map/edits.tcl FORCE
	@$(call content_stamp,$@,$< $(ECO2_START)/dsk_top.odb $(TOP_FLOW)/eco2_edit.tcl,$(TOP_RUN_TAG) $(ECO2_LAYERS))

$(ECO2_BUILD)/route/dsk_top.odb: $(ECO2_BUILD)/route.stamp | $(ECO2_EDIT_EQ)/equivalent.txt
	rm -rf $(ECO2_BUILD)/route
	mkdir -p $(ECO2_BUILD)/route
	export ECO2_START=$(ECO2_START)/dsk_top.odb ECO2_EDITS=$(ECO2_BUILD)/map/edits.tcl ECO2_OUT=$(ECO2_BUILD)/route \
	  ECO2_LAYERS=$(ECO2_LAYERS) ECO2_ROUTE=1; \
	  $(ECO2_LAYPNR) $(TOP_FLOW)/eco2_edit.tcl > $(ECO2_BUILD)/route/route.log 2>&1 || \
	  { tail -20 $(ECO2_BUILD)/route/route.log; exit 1; }
	grep "FLW-0981\|DRT-0199" $(ECO2_BUILD)/route/route.log | tail -4
	echo "router violations: $$(grep -c 'violation type' $(ECO2_BUILD)/route/drc.rpt)"

# final database, DEF, netlist, parasitics and GDS with the spare slice's merged, as the spare
# top's final stage makes them
ECO2_WORK := $(ECO2_BUILD)/orfs
ECO2_RESULTS := $(ECO2_WORK)/results/asap7/dsk_top/base
ECO2_LOGS := $(ECO2_WORK)/logs/asap7/dsk_top/base
ECO2_FINAL := $(ECO2_BUILD)/final
ORFS_TOP_ECO2 = $(subst $(SPARE_TOP_WORK),$(ECO2_WORK),$(ORFS_TOP_SPARES))
eco2_report = for mode in func shift; do \
  export REPORT_STAGE=$(1) REPORT_MODE=$$mode; $(ECO2_LAYPNR) $(TOP_FLOW)/report_timing.tcl \
    > $(ECO2_BUILD)/$(1)/report_$$mode.log 2>&1 || { tail -20 $(ECO2_BUILD)/$(1)/report_$$mode.log; exit 1; }; \
  grep "^$(1) $$mode:" $(ECO2_BUILD)/$(1)/report_$$mode.log; \
done
.PHONY: final-top-eco2 views-top-eco2
final-top-eco2: $(ECO2_FINAL)/dsk_top.gds

$(ECO2_BUILD)/final.stamp: $(ECO2_BUILD)/route/dsk_top.odb $(SPARE_TOP_SLICE)/dsk_slice.lef FORCE
	@$(call content_stamp,$@,$< $(ECO2_START)/dsk_top.sdc $(TOP_FINAL_SCRIPTS) $(SPARE_SLICE_GDS) \
	  $(addprefix $(SPARE_TOP_SLICE)/,dsk_slice.lef dsk_slice.lib dsk_slice_fast.lib),$(TOP_RUN_TAG))

$(ECO2_FINAL)/dsk_top.gds: $(ECO2_BUILD)/final.stamp
	rm -rf $(ECO2_FINAL) $(ECO2_WORK)
	mkdir -p $(ECO2_FINAL) $(ECO2_RESULTS)
	cp $(SPARE_SLICE_GDS) $(ECO2_FINAL)/dsk_slice.gds
	cp $(ECO2_BUILD)/route/dsk_top.odb $(ECO2_RESULTS)/5_route.odb
	cp $(ECO2_START)/dsk_top.sdc $(ECO2_RESULTS)/5_route.sdc
	cp $(TOP_ROOT)/constraints/dsk_grades.tcl $(ECO2_RESULTS)/
	$(ORFS_TOP_ECO2) TOP_STAGE=final SLICE_GDS=$(ECO2_FINAL)/dsk_slice.gds do-finish do-gds
	cp $(ECO2_LOGS)/6_report.log $(ECO2_LOGS)/6_1_merge.log $(ECO2_FINAL)/
	cp $(ECO2_RESULTS)/6_final.odb $(ECO2_FINAL)/dsk_top.odb
	cp $(ECO2_RESULTS)/6_final.def $(ECO2_FINAL)/dsk_top.def
	cp $(ECO2_RESULTS)/6_final.v $(ECO2_FINAL)/dsk_top.v
	cp $(ECO2_RESULTS)/6_final.sdc $(ECO2_FINAL)/dsk_top.sdc
	for corner in slow fast typical; do cp $(ECO2_RESULTS)/6_final.spef $(ECO2_FINAL)/dsk_top_$$corner.spef; done
	$(call eco2_report,final)
	cp $(ECO2_RESULTS)/6_final.gds $@

views-top-eco2: $(ECO2_BUILD)/views/dsk_top.lef

$(ECO2_BUILD)/views.stamp: $(ECO2_FINAL)/dsk_top.gds FORCE
	@$(call content_stamp,$@,$(subst $(TOP_FINAL),$(ECO2_FINAL),$(TOP_VIEW_INPUTS)) $(TOP_VIEW_SDC) \
	  $(TOP_FLOW)/abstract.tcl $(TOP_ROOT)/flow/common/pin_order.tcl $(SPARE_TOP_SLICE)/dsk_slice.lef,$(TOP_RUN_TAG))

$(ECO2_BUILD)/views/dsk_top.lef: $(ECO2_BUILD)/views.stamp
	rm -rf $(ECO2_BUILD)/views
	mkdir -p $(ECO2_BUILD)/views
	for corner in SS FF TT; do \
	  export VIEW_CORNER=$$corner; $(ECO2_LAYPNR) $(TOP_FLOW)/abstract.tcl > $(ECO2_BUILD)/views/$$corner.log 2>&1 || \
	    { tail -20 $(ECO2_BUILD)/views/$$corner.log; exit 1; }; \
	  grep "^view " $(ECO2_BUILD)/views/$$corner.log; \
	done
	grep "^pin order" $(ECO2_BUILD)/views/SS.log
	cp $(ECO2_FINAL)/dsk_top.gds $(ECO2_FINAL)/dsk_top.v $(ECO2_FINAL)/dsk_top_*.spef $(ECO2_BUILD)/views/
	cp $(TOP_VIEW_SDC) $(ECO2_BUILD)/views/
	echo "views of the ECO 2 top:" $$(ls $(ECO2_BUILD)/views)

# The ECO's paths against the spare top's, endpoint by endpoint, at the top on the slice's views
# and flat, in both modes at the faster grade: every path through a cell that the edits name at
# least +20 ps at SS, every other endpoint within 2 ps, hold at FF at least +5 ps flat.
ECO2_PATHS := $(ECO2_BUILD)/paths
# $(call eco2_paths_run,level,mode,side,final folder,slice folder,strict)
eco2_paths_run = cd $(TOP_ROOT) && KIT_DIR=$(TOP_KIT) PATHS_LEVEL=$(1) PATHS_MODE=$(2) PATHS_TOP=$(4) PATHS_SLICE=$(5) \
  PATHS_EDITS=$(ECO2_BUILD)/map/edits.tcl PATHS_STRICT=$(6) PATHS_OUT=$(ECO2_PATHS)/$(1)_$(2)_$(3).tsv DSK_GRADE=$(ECO2_JUDGE_GRADE) \
  $(PINNED) $(LAYPNR) -threads $(TOP_THREADS) -no_splash -exit scripts/eco2_paths.tcl > $(ECO2_PATHS)/$(1)_$(2)_$(3).log 2>&1 || \
  { tail -5 $(ECO2_PATHS)/$(1)_$(2)_$(3).log; exit 1; }; grep "^eco2 paths" $(ECO2_PATHS)/$(1)_$(2)_$(3).log
.PHONY: eco2-paths
eco2-paths: $(ECO2_FINAL)/dsk_top.gds
	rm -rf $(ECO2_PATHS)
	mkdir -p $(ECO2_PATHS)
	@failed=0; for mode in func shift; do \
	  $(call eco2_paths_run,top,$${mode},before,$(SPARE_TOP_FINAL),$(SPARE_TOP_SLICE),0); \
	  $(call eco2_paths_run,top,$${mode},after,$(ECO2_FINAL),$(SPARE_TOP_SLICE),1); \
	  $(call eco2_paths_run,flat,$${mode},before,$(SPARE_TOP_FINAL),$(SPARE_SLICE)/final,0); \
	  $(call eco2_paths_run,flat,$${mode},after,$(ECO2_FINAL),$(SPARE_SLICE)/final,1); \
	  $(PYTHON) $(TOP_ROOT)/scripts/eco2_paths.py --label "top $$mode" --touched-min 20 --tolerance 2 \
	    --before $(ECO2_PATHS)/top_$${mode}_before.tsv --after $(ECO2_PATHS)/top_$${mode}_after.tsv || failed=1; \
	  $(PYTHON) $(TOP_ROOT)/scripts/eco2_paths.py --label "flat $$mode" --touched-min 20 --tolerance 2 --hold-min 5 \
	    --before $(ECO2_PATHS)/flat_$${mode}_before.tsv --after $(ECO2_PATHS)/flat_$${mode}_after.tsv || failed=1; \
	done; test $$failed = 0

# The checks that judge the spare top, on ECO 2's: flat timing at both periods, budgets and loads
# of every slice copy on the spare slice's views, scan shift through every chain.
.PHONY: flat-timing-eco2-1062 flat-timing-eco2-1125 budgets-top-eco2 slice-loads-eco2 scan-shift-top-eco2
flat-timing-eco2-1062 flat-timing-eco2-1125: flat-timing-eco2-%:
	$(MAKE) --no-print-directory flat-timing GRADE=$* REPORT_BUILD=$(ECO2_BUILD) SLICE_FINAL=$(SPARE_SLICE)/final

budgets-top-eco2:
	$(MAKE) --no-print-directory budgets-top REPORT_BUILD=$(ECO2_BUILD) TOP_SLICE_COPY=$(SPARE_TOP_SLICE)

slice-loads-eco2:
	$(MAKE) --no-print-directory slice-loads REPORT_BUILD=$(ECO2_BUILD) TOP_SLICE_COPY=$(SPARE_TOP_SLICE)

scan-shift-top-eco2:
	@mkdir -p $(ECO2_BUILD)/checks
	$(MAKE) --no-print-directory scan-shift-top TOP_NETLIST=$(ECO2_FINAL)/dsk_top.v SLICE_NETLIST=$(SPARE_SLICE)/final/dsk_slice.v \
	  CHECKS_BUILD=$(ECO2_BUILD)/checks SCAN_SLICE_LEF=$(SPARE_TOP_SLICE)/dsk_slice.lef

# the clock pins of the spares that became registers and of their nets' other sinks at TT,
# against sign-off's limit of 60 ps for ASAP7; the self-test holds them to 10 ps and must fail
ECO2_CLOCK_LIMIT_PS := 60
eco2_clock = cd $(TOP_ROOT) && KIT_DIR=$(TOP_KIT) CLOCK_TOP=$(ECO2_FINAL) CLOCK_SLICE=$(SPARE_TOP_SLICE) \
  CLOCK_REGISTERS=$(ECO2_BUILD)/map/registers.tsv CLOCK_SLEW_LIMIT_PS=$(1) \
  $(PINNED) $(LAYPNR) -threads $(TOP_THREADS) -no_splash -exit scripts/eco2_clock.tcl
.PHONY: eco2-clock eco2-clock-selftest
eco2-clock: $(ECO2_FINAL)/dsk_top.gds
	@$(call eco2_clock,$(ECO2_CLOCK_LIMIT_PS)) > $(ECO2_BUILD)/final/clock.log 2>&1; status=$$?; \
	  grep "^eco2 clock" $(ECO2_BUILD)/final/clock.log || tail -5 $(ECO2_BUILD)/final/clock.log; exit $$status

eco2-clock-selftest: $(ECO2_FINAL)/dsk_top.gds
	@if $(call eco2_clock,10) > $(ECO2_BUILD)/final/clock_selftest.log 2>&1; then \
	  echo "eco2-clock-selftest: a limit of 10 ps passed"; exit 1; fi; \
	  grep -q "^eco2 clock: FAIL" $(ECO2_BUILD)/final/clock_selftest.log || { tail -5 $(ECO2_BUILD)/final/clock_selftest.log; exit 1; }; \
	  echo "eco2-clock-selftest: a limit of 10 ps fails"

.DEFAULT_GOAL := $(eco2_mk_goal)
endif
