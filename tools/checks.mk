ifndef CHECKS_MK
CHECKS_MK := 1

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD := $(PROJECT_ROOT)/build/sim_checks
POPPY ?= poppy
SIM_THREADS ?= 2
SIM_CPUS ?= 12-13
SEED ?= 1
SIM = taskset -c $(SIM_CPUS) $(POPPY) sim --threads $(SIM_THREADS)

# report the run's own lines, pass only on a clean exit and its closing line
# $(call sim_result,log,closing line)
sim_result = grep -v -e ': warning' -e '^ *Time:' $(1) | tail -n 60; grep -q '^exit 0$$' $(1) && grep -q '^$(2)' $(1)

.PHONY: xprop xprop-selftest scan-shift-slice scan-shift-top scan-shift-selftest

# four-state reset run, the seed setting the ring clock's phase and the order of the resets
XPROP_SOURCES := -f rtl/top.f sim/fakeregfile_64x64.v sim/fakeram_256x64.v sim/ICGx1_ASAP7_75t_L.sv tests/xprop_tb.sv
XPROP_SEEDS ?= 1 2 3 4 5 6 7 8

xprop:
	@mkdir -p $(CHECKS_BUILD)
	@cd $(PROJECT_ROOT) && failed=0 && for seed in $(XPROP_SEEDS); do \
	  log=$(CHECKS_BUILD)/xprop_seed$$seed.log; \
	  $(SIM) --seed $$seed $(XPROP_SOURCES) --top xprop_tb > $$log 2>&1; echo "exit $$?" >> $$log; \
	  if grep -q '^exit 0$$' $$log && grep -q '^xprop: PASS' $$log; then \
	    echo "seed $$seed: $$(grep -h -e '^ring clock' -e '^xprop: [0-9]' $$log | tr '\n' ' ')"; \
	  else \
	    grep -v -e ': warning' -e '^ *Time:' $$log | tail -n 40; echo "seed $$seed: FAIL"; failed=1; \
	  fi; \
	done; test $$failed = 0

# Each patch breaks a copy of the RTL, and the run on that copy must fail on its own checks,
# not on a patch that no longer applies or a copy that does not compile.
XPROP_CASES := $(sort $(wildcard $(PROJECT_ROOT)/tests/cases/xprop_*.patch))

xprop-selftest:
	@test -n "$(XPROP_CASES)" || { echo "xprop-selftest: no tests/cases/xprop_*.patch"; exit 1; }
	@for case in $(XPROP_CASES); do \
	  name=$$(basename $$case .patch); \
	  copy=$(CHECKS_BUILD)/selftest/$$name; \
	  rm -rf $$copy && mkdir -p $$copy/tests && \
	  cp -r $(PROJECT_ROOT)/rtl $(PROJECT_ROOT)/sim $$copy/ && cp $(PROJECT_ROOT)/tests/xprop_tb.sv $$copy/tests/ && \
	  patch -s -p1 -d $$copy < $$case || { echo "$$name: the patch does not apply"; exit 1; }; \
	  (cd $$copy && $(SIM) --seed $(SEED) $(XPROP_SOURCES) --top xprop_tb > xprop.log 2>&1); \
	  if grep -q '^xprop: PASS' $$copy/xprop.log || ! grep -q 'xprop: FAIL' $$copy/xprop.log; then \
	    tail -n 20 $$copy/xprop.log; echo "$$name: not caught"; exit 1; \
	  fi; \
	  grep -m 3 'ERROR' $$copy/xprop.log; \
	  echo "$$name: caught"; \
	done

# scan shift
# The kit models only the RVT cells. The other flavours behave alike, so they get copies of
# those models under their own names; the primitives are guarded against a second definition.
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_SOURCES = $(sort $(wildcard $(CELL_MODELS)/asap7sc7p5t_*_RVT_*.v)) $(CELL_MODELS)/empty.v
CELLS := $(CHECKS_BUILD)/cells/asap7_cells.v

$(CELLS): $(CELL_SOURCES)
	mkdir -p $(@D)
	for flavour in R L SL; do \
	  for model in $^; do sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model; echo; done; \
	done > $@.new
	mv $@.new $@

# the latest netlist that the layout wrote
NETLIST_STAGES ?= final route cts place
SLICE_NETLIST ?= $(firstword $(wildcard $(foreach stage,$(NETLIST_STAGES),$(PROJECT_ROOT)/build/dsk_slice/$(stage)/dsk_slice.v)))
TOP_NETLIST ?= $(firstword $(wildcard $(foreach stage,$(NETLIST_STAGES),$(PROJECT_ROOT)/build/dsk_top/$(stage)/dsk_top.v)))

# Scan flip-flops in use, from the netlist and LEFs, for the bench to find on the chains. Spares
# are told by their connections, so a spare wired into the logic is counted and must be on a chain.
# $(call scan_flops,netlist,LEF files or folders)
PYTHON ?= python3
SCAN_LEFS ?= $(PROJECT_ROOT)/build/kit/asap7/lef
SCAN_SLICE_LEF ?= $(PROJECT_ROOT)/build/dsk_top/slice/dsk_slice.lef
SCAN_CASE_LEFS ?= $(FLOW_HOME)/platforms/asap7/lef
scan_flops = $$($(PYTHON) $(PROJECT_ROOT)/scripts/scan_flops.py $(addprefix --lef ,$(2)) $(1))

# A broken chain never settles, so the run stops after as many cycles as the level has scan
# flip-flops, which no chain can exceed.
# $(call scan_shift,netlists,module,chains)
scan_shift = $(SIM) --seed $(SEED) -nospecify +define+SCAN_DUT=$(2) -G CHAINS=$(3) $(CELLS) $(PROJECT_ROOT)/sim/fakeregfile_64x64.v \
  $(PROJECT_ROOT)/sim/fakeram_256x64.v $(1) $(PROJECT_ROOT)/tests/scan_shift_tb.sv --top scan_shift_tb

scan-shift-slice: $(CELLS)
	@test -f "$(SLICE_NETLIST)" || { echo "scan-shift-slice: no slice netlist under build/dsk_slice/{$(NETLIST_STAGES)}"; exit 1; }
	cd $(CHECKS_BUILD) && flops=$(call scan_flops,$(SLICE_NETLIST),$(SCAN_LEFS)) && \
	  $(call scan_shift,$(SLICE_NETLIST),dsk_slice,8) \
	  +scan_flops=$$flops +shift_limit=$$((flops + 256)) > scan_slice.log 2>&1; echo "exit $$?" >> scan_slice.log
	@echo "netlist: $(SLICE_NETLIST)"
	@$(call sim_result,$(CHECKS_BUILD)/scan_slice.log,scan shift: PASS)

scan-shift-top: $(CELLS)
	@test -f "$(TOP_NETLIST)" || { echo "scan-shift-top: no top netlist under build/dsk_top/{$(NETLIST_STAGES)}"; exit 1; }
	@test -f "$(SLICE_NETLIST)" || { echo "scan-shift-top: no slice netlist under build/dsk_slice/{$(NETLIST_STAGES)}"; exit 1; }
	cd $(CHECKS_BUILD) && top=$(call scan_flops,$(TOP_NETLIST),$(SCAN_LEFS) $(SCAN_SLICE_LEF)) && \
	  slice=$(call scan_flops,$(SLICE_NETLIST),$(SCAN_LEFS)) && \
	  $(call scan_shift,$(SLICE_NETLIST) $(TOP_NETLIST),dsk_top,40) -G RING=1 \
	  +scan_flops=$$((top + 4 * slice)) +shift_limit=$$((top + slice + 256)) > scan_top.log 2>&1; echo "exit $$?" >> scan_top.log
	@echo "netlists: $(TOP_NETLIST) $(SLICE_NETLIST)"
	@$(call sim_result,$(CHECKS_BUILD)/scan_top.log,scan shift: PASS)

# Each hand-written netlist must fail on its own fault: chain 1 cut, a flip-flop left off chain 1
# so that the chains hold fewer than the netlist, or a spare flip-flop clocked by the core clock
# and off the chains beside one left in spare state, which alone is not counted.
SCAN_CASES := scan_broken_chain scan_skipped_flop scan_spare_clock
scan_broken_chain_fault := chain 1: scan_out does not repeat
scan_skipped_flop_fault := the chains hold 6 flip-flops, the netlist has 7
scan_spare_clock_fault := the chains hold 6 flip-flops, the netlist has 7

define scan_case
	@cd $(CHECKS_BUILD)/selftest && netlist=$(PROJECT_ROOT)/tests/cases/$(1).v && flops=$(call scan_flops,$$netlist,$(SCAN_CASE_LEFS)) && \
	  $(call scan_shift,$$netlist,$(1),2) +scan_flops=$$flops +shift_limit=$$((flops + 256)) > $(1).log 2>&1; \
	  echo "exit $$?" >> $(1).log
	@grep -v -e ': warning' -e '^ *Time:' $(CHECKS_BUILD)/selftest/$(1).log
	@grep -q 'scan shift: FAIL' $(CHECKS_BUILD)/selftest/$(1).log && grep -q '$($(1)_fault)' $(CHECKS_BUILD)/selftest/$(1).log && \
	  echo "$(1): caught" || { echo "$(1): not caught on its fault"; exit 1; }

endef

scan-shift-selftest: $(CELLS)
	@mkdir -p $(CHECKS_BUILD)/selftest
	$(foreach name,$(SCAN_CASES),$(call scan_case,$(name)))

endif
