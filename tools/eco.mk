# ECO 1 on release 1.3's final top: synthesis of the patched RTL as the top is synthesized,
# then the ECO stage on the final database (flow/dsk_top_eco1), then the final files. Outputs
# go to build/dsk_top_eco1; release 1.3's build/dsk_top is only read.
ifndef ECO_MK
ECO_MK := 1
eco_mk_goal := $(.DEFAULT_GOAL)

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ECO_ROOT)/tools/flow_top.mk
ECO_BUILD := $(ECO_ROOT)/build/dsk_top_eco1
ECO_SRC := $(ECO_ROOT)/build/eco1/src
ECO_SOURCES = $(patsubst $(TOP_ROOT)/rtl/%,$(ECO_SRC)/rtl/%,$(TOP_SOURCES))

.PHONY: synth-top-eco1

# the top's synthesis script and settings, on the patched sources and the top's slice views
synth-top-eco1: $(ECO_BUILD)/synth/dsk_top.v

$(ECO_BUILD)/synth.stamp: $(TOP_BUILD)/synth/dsk_top.v FORCE
	@$(MAKE) --no-print-directory -C $(ECO_ROOT) eco1-src
	@$(call content_stamp,$@,$(ECO_SOURCES) $(TOP_SYNTH_SDC) $(TOP_ROOT)/constraints/dsk_top.sdc \
	  /opt/signoff/sdc.tcl $(TOP_ROOT)/tools/synth.tcl $(TOP_KIT).source $(TOP_SLICE_VIEWS),$(TOP_SYNTH_SETTINGS))

$(ECO_BUILD)/synth/dsk_top.v: $(ECO_BUILD)/synth.stamp
	rm -rf $(ECO_BUILD)/synth
	mkdir -p $(ECO_BUILD)/synth
	printf '%s\n' $(patsubst $(TOP_ROOT)/%,%,$(ECO_SOURCES)) > $(ECO_BUILD)/synth/top.f
	cd $(TOP_ROOT) && \
	  SYNTH_TOP=dsk_top SYNTH_FILELIST=$(ECO_BUILD)/synth/top.f SYNTH_SDC=$(TOP_SYNTH_SDC) \
	  SYNTH_OUT=$(ECO_BUILD)/synth SYNTH_THREADS=$(TOP_THREADS) KIT_DIR=$(TOP_BUILD)/kit \
	  SYNTH_FLAVOURS='$(TOP_FLAVOURS)' SYNTH_DEFINES= SYNTH_MACROS='fakeram_256x64 dsk_slice' \
	  SYNTH_RESETS='core_rst_n ring_rst_n' \
	  $(PINNED) $(GATESYN) tools/synth.tcl > $(ECO_BUILD)/synth/synth.log 2>&1 || \
	  { tail -20 $(ECO_BUILD)/synth/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(ECO_BUILD)/synth/synth.log

# The patch: registers whose inputs changed, the gates of their cones that the start lacks,
# and the start's gates left dead, from the patched netlist and the start's final netlist
# (scripts/eco_patch.py).
ECO_START := $(TOP_BUILD)/final
ECO_LIBERTY = $(foreach group,AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
  SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib,$(foreach flavour,LVT RVT SLVT,\
  $(TOP_KIT)/lib/NLDM/asap7sc7p5t_$(subst %,$(flavour),$(group))))
.PHONY: eco1-patch eco1-edit eco1-repair final-top-eco1

eco1-patch: $(ECO_BUILD)/patch/patch.tcl

$(ECO_BUILD)/patch.stamp: $(ECO_BUILD)/synth/dsk_top.v FORCE
	@test -f $(ECO_START)/dsk_top.v || { echo "eco1-patch: no final top in $(ECO_START)"; exit 1; }
	@$(call content_stamp,$@,$< $(TOP_BUILD)/synth/dsk_top.v $(ECO_START)/dsk_top.v $(TOP_ROOT)/scripts/eco_patch.py \
	  $(TOP_ROOT)/scripts/port_cells.py $(TOP_SLICE_COPY)/dsk_slice.lef,eco_patch)

$(ECO_BUILD)/patch/patch.tcl: $(ECO_BUILD)/patch.stamp
	rm -rf $(ECO_BUILD)/patch
	mkdir -p $(ECO_BUILD)/patch
	$(PYTHON) $(TOP_ROOT)/scripts/eco_patch.py --old $(TOP_BUILD)/synth/dsk_top.v --new $(ECO_BUILD)/synth/dsk_top.v \
	  --start $(ECO_START)/dsk_top.v \
	  --lef $(TOP_KIT)/lef --lef $(TOP_SLICE_COPY)/dsk_slice.lef --macro dsk_slice --macro fakeram_256x64 \
	  $(addprefix --liberty ,$(ECO_LIBERTY)) --tcl $@.new --report $(ECO_BUILD)/patch/patch.tsv \
	  --frozen $(ECO_BUILD)/patch/frozen.toml \
	  > $(ECO_BUILD)/patch/patch.log 2>&1 || { tail -5 $(ECO_BUILD)/patch/patch.log; exit 1; }
	cat $(ECO_BUILD)/patch/patch.log
	mv $@.new $@

# Sign-off's [frozen] exceptions, which the patch implies: eco1-frozen writes the committed
# copy, eco1-frozen-check fails where the patch of this build names other cells.
ECO_FROZEN := $(TOP_ROOT)/signoff/dsk_top_eco1_frozen.toml
.PHONY: eco1-frozen eco1-frozen-check
eco1-frozen: $(ECO_BUILD)/patch/patch.tcl
	cp $(ECO_BUILD)/patch/frozen.toml $(ECO_FROZEN)

eco1-frozen-check: $(ECO_BUILD)/patch/patch.tcl
	@cmp -s $(ECO_BUILD)/patch/frozen.toml $(ECO_FROZEN) || \
	  { diff $(ECO_FROZEN) $(ECO_BUILD)/patch/frozen.toml | head -10; echo "eco1-frozen-check: $(ECO_FROZEN) differs from this build's patch"; exit 1; }
	@echo "eco1-frozen-check: $(ECO_FROZEN) equals this build's patch ($$(grep -c '^  "' $(ECO_FROZEN)) names)"

# the patch on the start's final database, placed, hung on the tree and the chains, routed
# repair of the new paths: sizing for time over area, and no start cell moved
ECO_OPT_CONFIG := -area_per_period 30 -effort high
ECO_SETUP_OPTIONS := -skip_cell_moves
ECO_LAYPNR = cd $(TOP_ROOT) && KIT_DIR=$(TOP_KIT) TOP_BUILD=$(ECO_BUILD) SLICE_COPY=$(TOP_SLICE_COPY) \
  ECO_OPT_CONFIG='$(ECO_OPT_CONFIG)' ECO_SETUP_OPTIONS='$(ECO_SETUP_OPTIONS)' \
  DONT_USE_CELLS='$(TOP_DONT_USE)' TOP_HOLD_OPTIONS='$(TOP_HOLD_OPTIONS)' TOP_FILL_CELLS='$(TOP_FILL_CELLS)' \
  SLICE_LIB=$(TOP_SLICE_COPY)/dsk_slice.lib $(PINNED) $(LAYPNR) -threads $(TOP_THREADS) -no_splash -exit
eco_report = for mode in func shift; do \
  export REPORT_STAGE=$(1) REPORT_MODE=$$mode; $(ECO_LAYPNR) $(TOP_FLOW)/report_timing.tcl \
    > $(ECO_BUILD)/$(1)/report_$$mode.log 2>&1 || { tail -20 $(ECO_BUILD)/$(1)/report_$$mode.log; exit 1; }; \
  grep "^$(1) $$mode:" $(ECO_BUILD)/$(1)/report_$$mode.log; \
done
eco1-edit: $(ECO_BUILD)/route/dsk_top.odb

$(ECO_BUILD)/edit.stamp: $(ECO_BUILD)/patch/patch.tcl FORCE
	@$(call content_stamp,$@,$< $(ECO_START)/dsk_top.odb $(TOP_FLOW)/eco1_edit.tcl $(TOP_SLICE_VIEWS),$(TOP_RUN_TAG) $(TOP_DONT_USE))

$(ECO_BUILD)/route/dsk_top.odb: $(ECO_BUILD)/edit.stamp
	rm -rf $(ECO_BUILD)/route
	mkdir -p $(ECO_BUILD)/route
	export ECO_START=$(ECO_START)/dsk_top.odb ECO_PATCH=$(ECO_BUILD)/patch/patch.tcl ECO_OUT=$(ECO_BUILD)/route; \
	  $(ECO_LAYPNR) $(TOP_FLOW)/eco1_edit.tcl > $(ECO_BUILD)/route/route.log 2>&1 || \
	  { tail -20 $(ECO_BUILD)/route/route.log; exit 1; }
	grep "FLW-097[123]\|FLW-0961\|DRT-0199" $(ECO_BUILD)/route/route.log | tail -12
	echo "router violations: $$(grep -c 'violation type' $(ECO_BUILD)/route/drc.rpt)"
	$(call eco_report,route)

# The stop between edit and repair: the edit stage's netlist against the synthesis of the patched
# RTL, register by register in functional mode, so that a net that the patch matched wrongly
# fails here and not at sign-off. The repair waits for its pass as an order-only prerequisite,
# outside eco.stamp. Its cores and threads are its own, because TOP_THREADS is in every stamp.
ECO_EDIT_EQ := $(ECO_BUILD)/equivalence/edit
ECO_EQ_CPUS ?= $(TOP_CPUS)
ECO_EQ_THREADS ?= $(TOP_THREADS)
EQCHECK_VERSION = $(shell $(EQCHECK) --version 2>&1 | head -1)
# $(call eco_edit_equivalence,work,sed script that changes the netlist or nothing)
eco_edit_equivalence = cd $(TOP_ROOT) && EQ_WORK=$(1) EQ_CHANGE=$(2) EQ_DATABASE=$(ECO_BUILD)/route/dsk_top.odb \
  EQ_SYNTHESIS=$(ECO_BUILD)/synth/dsk_top.v EQ_KIT=$(TOP_KIT)/lib/NLDM EQ_SLICE_LIB=$(TOP_SLICE_COPY)/dsk_slice.lib \
  EQ_FLAVOURS='$(TOP_FLAVOURS)' EQ_THREADS=$(ECO_EQ_THREADS) EQ_CPUS=$(ECO_EQ_CPUS) \
  LAYPNR=$(LAYPNR) EQCHECK=$(EQCHECK) tools/eqcheck/eco1_edit.sh
.PHONY: eco1-edit-equivalence eco1-edit-equivalence-selftest
eco1-edit-equivalence: $(ECO_EDIT_EQ)/equivalent.txt

$(ECO_BUILD)/edit_equivalence.stamp: $(ECO_BUILD)/route/dsk_top.odb $(ECO_BUILD)/synth/dsk_top.v FORCE
	@$(call content_stamp,$@,$< $(ECO_BUILD)/synth/dsk_top.v $(TOP_FLOW)/eco1_netlist.tcl $(TOP_ROOT)/tools/eqcheck/eco1_edit.sh \
	  $(TOP_ROOT)/tools/eqcheck/dsk_top_eco1_edit.yaml $(TOP_SLICE_COPY)/dsk_slice.lib $(TOP_KIT).source,$(LAYPNR_VERSION) $(EQCHECK_VERSION))

$(ECO_EDIT_EQ)/equivalent.txt: $(ECO_BUILD)/edit_equivalence.stamp
	$(call eco_edit_equivalence,$(ECO_EDIT_EQ),)
	grep -o "Verdict: EQUIVALENT (exit 0).*" $(ECO_EDIT_EQ)/run.log > $@

# the stop on the edit stage with one new gate of the read multiplexer given another function
eco1-edit-equivalence-selftest: $(ECO_BUILD)/route/dsk_top.odb $(ECO_BUILD)/synth/dsk_top.v
	@mkdir -p $(ECO_BUILD)/equivalence
	$(call eco_edit_equivalence,$(ECO_BUILD)/equivalence/edit_selftest,$(TOP_ROOT)/tests/cases/eco1_edit_read_gate_function.sed) \
	  > $(ECO_BUILD)/equivalence/edit_selftest.log 2>&1; \
	  status=$$?; grep "^eco1-edit-equivalence\|^[<>] \|points that differ" $(ECO_BUILD)/equivalence/edit_selftest.log | cut -c1-200; \
	  test $$status -ne 0 && grep -q "^eco1-edit-equivalence: Verdict: NOT-EQUIVALENT (exit 1)" $(ECO_BUILD)/equivalence/edit_selftest.log && \
	  grep -q "points that differ.*top_read_data\[3\]" $(ECO_BUILD)/equivalence/edit_selftest.log || \
	  { echo "eco1-edit-equivalence-selftest: the stop did not find the changed gate (exit $$status)"; exit 1; }
	@echo "eco1-edit-equivalence-selftest: a read gate of another function fails the stop at top_read_data[3]"

# repair of the new cells' paths with the start's cells held, then fill
eco1-repair: $(ECO_BUILD)/eco/dsk_top.odb

$(ECO_BUILD)/eco.stamp: $(ECO_BUILD)/route/dsk_top.odb FORCE
	@$(call content_stamp,$@,$< $(ECO_BUILD)/patch/patch.tcl $(TOP_FLOW)/eco1_repair.tcl $(TOP_ECO_SCRIPTS),$(TOP_RUN_TAG) $(TOP_DONT_USE) $(ECO_OPT_CONFIG) $(ECO_SETUP_OPTIONS))

$(ECO_BUILD)/eco/dsk_top.odb: $(ECO_BUILD)/eco.stamp | $(ECO_EDIT_EQ)/equivalent.txt
	rm -rf $(ECO_BUILD)/eco
	mkdir -p $(ECO_BUILD)/eco
	export ECO_ROUTED=$(ECO_BUILD)/route/dsk_top.odb ECO_PATCH=$(ECO_BUILD)/patch/patch.tcl ECO_OUT=$(ECO_BUILD)/eco; \
	  $(ECO_LAYPNR) $(TOP_FLOW)/eco1_repair.tcl > $(ECO_BUILD)/eco/eco.log 2>&1 || \
	  { tail -20 $(ECO_BUILD)/eco/eco.log; exit 1; }
	grep "FLW-0974\|FLW-0961\|RSZ-0032\|RSZ-0046\|DRT-0199" $(ECO_BUILD)/eco/eco.log | tail -5
	echo "router violations: $$(grep -c 'violation type' $(ECO_BUILD)/eco/drc.rpt)"
	$(call eco_report,eco)

# final database, DEF, netlist, parasitics and GDS, as the top's final stage makes them
ECO_WORK := $(ECO_BUILD)/orfs
ECO_RESULTS := $(ECO_WORK)/results/asap7/dsk_top/base
ECO_LOGS := $(ECO_WORK)/logs/asap7/dsk_top/base
ECO_FINAL := $(ECO_BUILD)/final
ORFS_ECO = $(subst WORK_HOME=$(TOP_WORK),WORK_HOME=$(ECO_WORK),$(ORFS_TOP))
final-top-eco1: $(ECO_FINAL)/dsk_top.gds

$(ECO_BUILD)/final.stamp: $(ECO_BUILD)/eco/dsk_top.odb FORCE
	@$(call content_stamp,$@,$< $(ECO_BUILD)/eco/dsk_top.sdc $(TOP_FINAL_SCRIPTS) $(wildcard $(SLICE_GDS)),$(TOP_RUN_TAG))

$(ECO_FINAL)/dsk_top.gds: $(ECO_BUILD)/final.stamp
	@test -f $(SLICE_GDS) || { echo "final-top-eco1: no slice layout at $(SLICE_GDS)"; exit 1; }
	rm -rf $(ECO_FINAL) $(ECO_WORK)
	mkdir -p $(ECO_FINAL) $(ECO_RESULTS)
	cp $(SLICE_GDS) $(ECO_FINAL)/dsk_slice.gds
	cp $(ECO_BUILD)/eco/dsk_top.odb $(ECO_RESULTS)/5_route.odb
	cp $(ECO_BUILD)/eco/dsk_top.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(TOP_ROOT)/constraints/dsk_grades.tcl $(ECO_RESULTS)/
	$(ORFS_ECO) TOP_STAGE=final SLICE_GDS=$(ECO_FINAL)/dsk_slice.gds do-finish do-gds
	cp $(ECO_LOGS)/6_report.log $(ECO_LOGS)/6_1_merge.log $(ECO_FINAL)/
	cp $(ECO_RESULTS)/6_final.odb $(ECO_FINAL)/dsk_top.odb
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/dsk_top.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/dsk_top.v
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_FINAL)/dsk_top.sdc
	for corner in slow fast typical; do cp $(ECO_RESULTS)/6_final.spef $(ECO_FINAL)/dsk_top_$$corner.spef; done
	$(call eco_report,final)
	cp $(ECO_RESULTS)/6_final.gds $@

# the ECO top's abstract, pin order and timing views, one corner a session, as views-top
.PHONY: views-top-eco1
views-top-eco1: $(ECO_BUILD)/views/dsk_top.lef

$(ECO_BUILD)/views.stamp: $(ECO_FINAL)/dsk_top.gds FORCE
	@$(call content_stamp,$@,$(subst $(TOP_FINAL),$(ECO_FINAL),$(TOP_VIEW_INPUTS)) $(TOP_VIEW_SDC) \
	  $(TOP_FLOW)/abstract.tcl $(TOP_ROOT)/flow/common/pin_order.tcl,$(TOP_RUN_TAG))

$(ECO_BUILD)/views/dsk_top.lef: $(ECO_BUILD)/views.stamp
	rm -rf $(ECO_BUILD)/views
	mkdir -p $(ECO_BUILD)/views
	for corner in SS FF TT; do \
	  export VIEW_CORNER=$$corner; $(ECO_LAYPNR) $(TOP_FLOW)/abstract.tcl > $(ECO_BUILD)/views/$$corner.log 2>&1 || \
	    { tail -20 $(ECO_BUILD)/views/$$corner.log; exit 1; }; \
	  grep "^view " $(ECO_BUILD)/views/$$corner.log; \
	done
	grep "^pin order" $(ECO_BUILD)/views/SS.log
	cp $(ECO_FINAL)/dsk_top.gds $(ECO_FINAL)/dsk_top.v $(ECO_FINAL)/dsk_top_*.spef $(ECO_BUILD)/views/
	cp $(TOP_VIEW_SDC) $(ECO_BUILD)/views/
	echo "views of the ECO top:" $$(ls $(ECO_BUILD)/views)

# The checks that judge release 1.3's final top, on the ECO's: flat timing at both periods,
# budgets, loads and port cells, SLVT share, floorplan, scan shift, and the four-state run of
# the patched RTL.
.PHONY: flat-timing-eco1-1062 flat-timing-eco1-1125 budgets-top-eco1 slice-loads-eco1 scan-shift-top-eco1 xprop-eco1
flat-timing-eco1-1062 flat-timing-eco1-1125: flat-timing-eco1-%:
	$(MAKE) --no-print-directory flat-timing GRADE=$* REPORT_BUILD=$(ECO_BUILD)

budgets-top-eco1:
	$(MAKE) --no-print-directory budgets-top REPORT_BUILD=$(ECO_BUILD)

slice-loads-eco1:
	$(MAKE) --no-print-directory slice-loads REPORT_BUILD=$(ECO_BUILD)

scan-shift-top-eco1:
	$(MAKE) --no-print-directory scan-shift-top TOP_NETLIST=$(ECO_FINAL)/dsk_top.v CHECKS_BUILD=$(ECO_BUILD)/checks

xprop-eco1:
	@$(MAKE) --no-print-directory -C $(ECO_ROOT) eco1-src
	@rm -rf $(ECO_BUILD)/xprop && mkdir -p $(ECO_BUILD)/xprop/tests
	@cp -r $(ECO_SRC)/rtl $(ECO_ROOT)/sim $(ECO_BUILD)/xprop/ && cp $(ECO_ROOT)/tests/xprop_tb.sv $(ECO_BUILD)/xprop/tests/
	$(MAKE) --no-print-directory xprop PROJECT_ROOT=$(ECO_BUILD)/xprop CHECKS_BUILD=$(ECO_BUILD)/checks

# the four-state run's bad cases on the patched RTL
.PHONY: xprop-eco1-selftest
xprop-eco1-selftest:
	@$(MAKE) --no-print-directory -C $(ECO_ROOT) eco1-src
	@rm -rf $(ECO_BUILD)/xprop_selftest && mkdir -p $(ECO_BUILD)/xprop_selftest/tests
	@cp -r $(ECO_SRC)/rtl $(ECO_ROOT)/sim $(ECO_BUILD)/xprop_selftest/ && cp $(ECO_ROOT)/tests/xprop_tb.sv $(ECO_BUILD)/xprop_selftest/tests/
	$(MAKE) --no-print-directory xprop-selftest PROJECT_ROOT=$(ECO_BUILD)/xprop_selftest CHECKS_BUILD=$(ECO_BUILD)/checks \
	  XPROP_CASES="$(sort $(wildcard $(ECO_ROOT)/tests/cases/eco1_xprop_*.patch))"

# STATUS bit 6 at the edges of the register block: its rise one edge after WINDOW_MISS, a clear
# in every cycle around it, a persisting miss, the interrupt enable and a core reset
ECO_STATUS_SOURCES := rtl/dsk_pkg.sv rtl/dsk_clock_gate.sv rtl/dsk_top_registers.sv sim/ICGx1_ASAP7_75t_L.sv tests/eco1_status_tb.sv
ECO_STATUS_CASES := $(sort $(wildcard $(ECO_ROOT)/tests/cases/eco1_status_*.patch))
# $(call eco_status_copy,folder)
eco_status_copy = rm -rf $(1) && mkdir -p $(1)/tests && cp -r $(ECO_SRC)/rtl $(ECO_ROOT)/sim $(1)/ && \
  cp $(ECO_ROOT)/tests/eco1_status_tb.sv $(1)/tests/
.PHONY: eco1-status eco1-status-selftest

eco1-status:
	@$(MAKE) --no-print-directory -C $(ECO_ROOT) eco1-src
	@$(call eco_status_copy,$(ECO_BUILD)/status)
	@cd $(ECO_BUILD)/status && $(SIM) --seed 1 $(ECO_STATUS_SOURCES) --top eco1_status_tb > status.log 2>&1; \
	  grep -h "^eco1_status: [0-9]" status.log; \
	  grep -q "^eco1_status: PASS" status.log || { grep -m 10 "ERROR" status.log; echo "eco1-status: FAIL"; exit 1; }

eco1-status-selftest:
	@test -n "$(ECO_STATUS_CASES)" || { echo "eco1-status-selftest: no tests/cases/eco1_status_*.patch"; exit 1; }
	@$(MAKE) --no-print-directory -C $(ECO_ROOT) eco1-src
	@for case in $(ECO_STATUS_CASES); do \
	  name=$$(basename $$case .patch); \
	  copy=$(ECO_BUILD)/status_selftest/$$name; \
	  $(call eco_status_copy,$$copy) && \
	  patch -s -p1 -d $$copy < $$case || { echo "$$name: the patch does not apply"; exit 1; }; \
	  (cd $$copy && $(SIM) --seed 1 $(ECO_STATUS_SOURCES) --top eco1_status_tb > status.log 2>&1); \
	  if grep -q "^eco1_status: PASS" $$copy/status.log || ! grep -q "eco1_status: FAIL" $$copy/status.log; then \
	    tail -n 20 $$copy/status.log; echo "$$name: not caught"; exit 1; \
	  fi; \
	  grep -m 2 "ERROR" $$copy/status.log; \
	  echo "$$name: caught"; \
	done

# STATUS bit 7 (ECO 2) at the edges of the register block of the twice-patched RTL: its rise one
# edge after lookup_invalid, a clear in every cycle around it, the interrupt enable and its own
# clock gate, and a core reset
ECO2_PATCHED_SRC := $(ECO_ROOT)/build/eco2/src
ECO2_CHECK_BUILD := $(ECO_ROOT)/build/dsk_top_eco2
ECO2_STATUS_SOURCES := rtl/dsk_pkg.sv rtl/dsk_clock_gate.sv rtl/dsk_top_registers.sv sim/ICGx1_ASAP7_75t_L.sv tests/eco2_status_tb.sv
ECO2_STATUS_CASES := $(sort $(wildcard $(ECO_ROOT)/tests/cases/eco2_status_*.patch))
# $(call eco2_status_copy,folder)
eco2_status_copy = rm -rf $(1) && mkdir -p $(1)/tests && cp -r $(ECO2_PATCHED_SRC)/rtl $(ECO_ROOT)/sim $(1)/ && \
  cp $(ECO_ROOT)/tests/eco2_status_tb.sv $(1)/tests/
.PHONY: eco2-status eco2-status-selftest

eco2-status:
	@$(MAKE) --no-print-directory -C $(ECO_ROOT) eco2-src
	@$(call eco2_status_copy,$(ECO2_CHECK_BUILD)/status)
	@cd $(ECO2_CHECK_BUILD)/status && $(SIM) --seed 1 $(ECO2_STATUS_SOURCES) --top eco2_status_tb > status.log 2>&1; \
	  grep -h "^eco2_status: [0-9]" status.log; \
	  grep -q "^eco2_status: PASS" status.log || { grep -m 10 "ERROR" status.log; echo "eco2-status: FAIL"; exit 1; }

eco2-status-selftest:
	@test -n "$(ECO2_STATUS_CASES)" || { echo "eco2-status-selftest: no tests/cases/eco2_status_*.patch"; exit 1; }
	@$(MAKE) --no-print-directory -C $(ECO_ROOT) eco2-src
	@for case in $(ECO2_STATUS_CASES); do \
	  name=$$(basename $$case .patch); \
	  copy=$(ECO2_CHECK_BUILD)/status_selftest/$$name; \
	  $(call eco2_status_copy,$$copy) && \
	  patch -s -p1 -d $$copy < $$case || { echo "$$name: the patch does not apply"; exit 1; }; \
	  (cd $$copy && $(SIM) --seed 1 $(ECO2_STATUS_SOURCES) --top eco2_status_tb > status.log 2>&1); \
	  if grep -q "^eco2_status: PASS" $$copy/status.log || ! grep -q "eco2_status: FAIL" $$copy/status.log; then \
	    tail -n 20 $$copy/status.log; echo "$$name: not caught"; exit 1; \
	  fi; \
	  grep -m 2 "ERROR" $$copy/status.log; \
	  echo "$$name: caught"; \
	done

# the four-state run of the twice-patched RTL, and its bad cases: ECO 1's and ECO 2's own
.PHONY: xprop-eco2 xprop-eco2-selftest
xprop-eco2:
	@$(MAKE) --no-print-directory -C $(ECO_ROOT) eco2-src
	@rm -rf $(ECO2_CHECK_BUILD)/xprop && mkdir -p $(ECO2_CHECK_BUILD)/xprop/tests
	@cp -r $(ECO2_PATCHED_SRC)/rtl $(ECO_ROOT)/sim $(ECO2_CHECK_BUILD)/xprop/ && cp $(ECO_ROOT)/tests/xprop_tb.sv $(ECO2_CHECK_BUILD)/xprop/tests/
	$(MAKE) --no-print-directory xprop PROJECT_ROOT=$(ECO2_CHECK_BUILD)/xprop CHECKS_BUILD=$(ECO2_CHECK_BUILD)/checks

xprop-eco2-selftest:
	@$(MAKE) --no-print-directory -C $(ECO_ROOT) eco2-src
	@rm -rf $(ECO2_CHECK_BUILD)/xprop_selftest && mkdir -p $(ECO2_CHECK_BUILD)/xprop_selftest/tests
	@cp -r $(ECO2_PATCHED_SRC)/rtl $(ECO_ROOT)/sim $(ECO2_CHECK_BUILD)/xprop_selftest/ && \
	  cp $(ECO_ROOT)/tests/xprop_tb.sv $(ECO2_CHECK_BUILD)/xprop_selftest/tests/
	$(MAKE) --no-print-directory xprop-selftest PROJECT_ROOT=$(ECO2_CHECK_BUILD)/xprop_selftest CHECKS_BUILD=$(ECO2_CHECK_BUILD)/checks \
	  XPROP_CASES="$(sort $(wildcard $(ECO_ROOT)/tests/cases/eco1_xprop_*.patch $(ECO_ROOT)/tests/cases/eco2_xprop_*.patch))"

# Equivalence of the patched RTL with release 1.3's. Each synthesized netlist is proved equal to
# its own RTL, then the two netlists are compared register by register; what stays open must be
# exactly eco/open_points.txt. The self-test synthesizes a patch that also changes another
# register, and passes only when the check fails on its list.
ECO_EQ := $(ECO_BUILD)/equivalence
# $(call eco_equivalence,work,patched synthesis folder)
eco_equivalence = cd $(TOP_ROOT) && EQ_WORK=$(1) EQ_RELEASE=$(TOP_BUILD)/synth EQ_PATCHED=$(2) \
  EQ_EXPECTED=eco/open_points.txt EQ_KIT=$(TOP_KIT)/lib/NLDM EQ_SLICE_LIB=$(TOP_SLICE_COPY)/dsk_slice.lib \
  EQ_FLAVOURS='$(TOP_FLAVOURS)' EQ_THREADS=$(TOP_THREADS) EQ_CPUS=$(TOP_CPUS) \
  GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) PYTHON=$(PYTHON) tools/eqcheck/eco1.sh
.PHONY: equivalence-eco1 equivalence-eco1-selftest

equivalence-eco1: $(ECO_BUILD)/synth/dsk_top.v
	$(call eco_equivalence,$(ECO_EQ)/check,$(ECO_BUILD)/synth)

equivalence-eco1-selftest: $(TOP_BUILD)/synth/dsk_top.v
	rm -rf $(ECO_EQ)/selftest
	mkdir -p $(ECO_EQ)/selftest/synth
	cp -r $(TOP_ROOT)/rtl $(ECO_EQ)/selftest/
	patch -s -p1 -d $(ECO_EQ)/selftest --no-backup-if-mismatch < $(TOP_ROOT)/tests/cases/eco1_rtl_extra_change.patch
	printf '%s\n' $(patsubst $(TOP_ROOT)/rtl/%,$(ECO_EQ)/selftest/rtl/%,$(TOP_SOURCES)) > $(ECO_EQ)/selftest/synth/top.f
	cd $(TOP_ROOT) && \
	  SYNTH_TOP=dsk_top SYNTH_FILELIST=$(ECO_EQ)/selftest/synth/top.f SYNTH_SDC=$(TOP_SYNTH_SDC) \
	  SYNTH_OUT=$(ECO_EQ)/selftest/synth SYNTH_THREADS=$(TOP_THREADS) KIT_DIR=$(TOP_BUILD)/kit \
	  SYNTH_FLAVOURS='$(TOP_FLAVOURS)' SYNTH_DEFINES= SYNTH_MACROS='fakeram_256x64 dsk_slice' \
	  SYNTH_RESETS='core_rst_n ring_rst_n' \
	  $(PINNED) $(GATESYN) tools/synth.tcl > $(ECO_EQ)/selftest/synth/synth.log 2>&1 || \
	  { tail -20 $(ECO_EQ)/selftest/synth/synth.log; exit 1; }
	$(call eco_equivalence,$(ECO_EQ)/selftest/check,$(ECO_EQ)/selftest/synth) > $(ECO_EQ)/selftest/check.log 2>&1; \
	  status=$$?; grep "^equivalence-eco1\|^  open, not expected" $(ECO_EQ)/selftest/check.log; \
	  test $$status -ne 0 && grep -q "open points differ" $(ECO_EQ)/selftest/check.log || \
	  { echo "equivalence-eco1-selftest: the check did not fail on its list of open points (exit $$status)"; exit 1; }
	@echo "equivalence-eco1-selftest: a patch with an extra change fails the check"

.DEFAULT_GOAL := $(eco_mk_goal)
endif
