# Salema-DSK: fabric deskew and path equalizer
.DEFAULT_GOAL := all
SHELL := /bin/bash

include tools/tools.mk
include murphi/model.mk

SIGNOFF ?= signoff
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

.PHONY: all test test-checks test-function test-flow test-early test-floorplan signoff-function

all: place-slice place-top

# the landing test: what CI runs
test:
	bash scripts/test_steps.sh test-checks test-function test-flow test-early test-floorplan

# the project's own checks on their good and bad cases
test-checks: xprop xprop-selftest scan-shift-selftest xprop-eco1 xprop-eco1-selftest eco1-status eco1-status-selftest \
  xprop-eco2 xprop-eco2-selftest eco2-status eco2-status-selftest spares-check-selftest gds-layers-selftest
	bash scripts/check_selftest.sh

# Specification lock, design description, bench, coverage and mutants of the slice, of release
# 1.3's top and of the top after ECO 2 on the twice-patched sources, lock, design and bench of each
# at the 1.125 GHz grade, side by side, each into its own folder and log; then every bench run in
# four states, with the 96-deep runs that regress the depth range. Release 1.3's top leaves its
# mutants, and ECO 1's top its bench, coverage and mutants, to make signoff-1.4 and signoff-1.5:
# ECO 2's RTL holds both.
CI_RUNS := ci_slice ci_top ci_slice_1125 ci_top_1125 ci_top_eco2 ci_top_1125_eco2
ci_slice_run := signoff/dsk_slice.toml --only lock,design,bench,coverage,mutants
ci_top_run := signoff/dsk_top.toml --only lock,design,bench,coverage
ci_slice_1125_run := signoff/dsk_slice_1125.toml --only lock,design,bench
ci_top_1125_run := signoff/dsk_top_1125.toml --only lock,design,bench
ci_top_eco2_run := signoff/dsk_top_eco2.toml --only lock,design,bench,coverage,mutants
ci_top_1125_eco2_run := signoff/dsk_top_1125_eco2.toml --only lock,design,bench
test-function:
	$(MAKE) eco2-src
	$(MAKE) -j $(words $(CI_RUNS)) $(addprefix ci-run-,$(CI_RUNS))
	$(MAKE) bench

ci-run-%:
	@mkdir -p build/signoff
	@$(SIGNOFF) run $($*_run) --out build/signoff/$* > build/signoff/$*.log 2>&1; status=$$?; \
	  echo "signoff run $($*_run):"; grep -E '^(PASS|FAIL|ERROR|OPEN) ' build/signoff/$*.log | cut -c1-160; \
	  tail -n 1 build/signoff/$*.log; exit $$status

# the slice through global placement, then equivalence of its netlist with the RTL
test-flow: place-slice gate-slice gate-slice-selftest equivalence-slice
	$(PYTHON) scripts/release_check.py build/dsk_slice/synth/dsk_slice.v build/dsk_slice/place/dsk_slice.v
	$(PYTHON) scripts/slvt_share.py build/dsk_slice/place/dsk_slice.v --targets scripts/targets/dsk_slice.json \
	  --lef build/kit/asap7/lef

# constraints and taps of each level before routing
test-early: place-slice synth-top
	$(SIGNOFF) run signoff/dsk_slice.toml --early build/dsk_slice/place/dsk_slice.def
	$(SIGNOFF) run signoff/dsk_top.toml --early build/dsk_top/synth/dsk_top.v

# floorplan and scan targets of the placed slice
test-floorplan: place-slice
	$(PYTHON) scripts/floorplan_check.py --targets scripts/targets/dsk_slice.json \
	  --def build/dsk_slice/place/dsk_slice.def --config flow/dsk_slice/config.mk \
	  --lef build/kit/asap7/lef

# every level from the checkout to GDS, then the sign-off command and the project's own checks
.PHONY: signoff signoff-slice signoff-top signoff-checks

# Release 1.6: the slice with spare cells and the top after ECO 2, a metal-only change of release
# 1.5's spare top. The top chooses the slice's views or their stand-in when make reads its rules,
# so each level runs in a make of its own, the top's after the slice's views exist.
signoff:
	$(MAKE) signoff-slice
	$(MAKE) signoff-top
	$(MAKE) signoff-checks

# SIGNOFF_FLAGS passes options to every whole run, such as --record or -j 8. SIGNOFF_JOBS runs
# that many configurations of a level side by side, each logging to build/signoff/NAME.log; give
# SIGNOFF_FLAGS a -j that shares the cores among them.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 1

# both speed grades judge the same layout: the 1.0625 GHz configuration and the 1.125 GHz one
SLICE_CONFIGURATIONS := dsk_slice_spares dsk_slice_1125_spares
signoff-slice: final-slice views-slice final-slice-spares views-slice-spares
	$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) $(addprefix signoff-configuration-,$(SLICE_CONFIGURATIONS))

.PHONY: slice-views-present
slice-views-present:
	@test -f build/dsk_slice/views/dsk_slice.lef -a -f build/dsk_slice/views/dsk_slice_slow.lib || \
	  { echo "signoff-top: no views of the routed slice in build/dsk_slice/views; run make signoff-slice first"; exit 1; }

# the top's stages from release 1.3's through ECO 1 and the spares to ECO 2, whose stop between
# the edits and routing is an order-only prerequisite of its route
TOP_CONFIGURATIONS := dsk_top_eco2 dsk_top_1125_eco2
TOP_STAGES := slice-views-present views-top final-top-eco1 views-top-eco1 eco1-frozen-check views-top-spares
signoff-top: $(TOP_STAGES) final-top-eco2 views-top-eco2 eco2-frozen-check
	$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) $(addprefix signoff-configuration-,$(TOP_CONFIGURATIONS))

signoff-configuration-%:
	@mkdir -p build/signoff
	@$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS) > build/signoff/$*.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|OPEN|SKIP|N/A) ' build/signoff/$*.log | cut -c1-160; tail -n 1 build/signoff/$*.log; exit $$status

signoff-checks: final-slice-spares final-top-eco2
	bash scripts/test_steps.sh flat-timing-eco2-1062 flat-timing-eco2-1125 xprop-eco2 scan-shift-slice-spares \
	  scan-shift-top-eco2 signoff-own-eco2 spares-check-selftest

# Release 1.5, whose four configurations stay runnable: the spare slice and the spare top, with
# their own checks.
.PHONY: signoff-1.5 signoff-top-1.5 signoff-checks-1.5
signoff-1.5:
	$(MAKE) signoff-slice
	$(MAKE) signoff-top-1.5
	$(MAKE) signoff-checks-1.5

signoff-top-1.5: $(TOP_STAGES)
	$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) $(addprefix signoff-configuration-,dsk_top_spares dsk_top_1125_spares)

signoff-checks-1.5: final-slice-spares final-top-spares
	bash scripts/test_steps.sh flat-timing-spares-1062 flat-timing-spares-1125 xprop-eco1 scan-shift-slice-spares \
	  scan-shift-top-spares signoff-own-spares spares-check-selftest

# Release 1.4, whose six configurations stay runnable: release 1.3's slice and top and the top
# after ECO 1, at both grades, and their own checks, each level in a make of its own as above.
.PHONY: signoff-1.4 signoff-slice-1.4 signoff-top-1.4 signoff-checks-1.4
signoff-1.4:
	$(MAKE) signoff-slice-1.4
	$(MAKE) signoff-top-1.4
	$(MAKE) signoff-checks-1.4

signoff-slice-1.4: final-slice views-slice
	$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) $(addprefix signoff-configuration-,dsk_slice dsk_slice_1125)

signoff-top-1.4: slice-views-present views-top final-top-eco1 views-top-eco1 eco1-frozen-check
	$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) $(addprefix signoff-configuration-,dsk_top dsk_top_1125 dsk_top_eco1 dsk_top_1125_eco1)

signoff-checks-1.4: final-slice final-top final-top-eco1
	bash scripts/test_steps.sh flat-timing-1062 flat-timing-1125 xprop scan-shift-slice scan-shift-top signoff-own \
	  flat-timing-eco1-1062 flat-timing-eco1-1125 xprop-eco1 scan-shift-top-eco1 signoff-own-eco1 equivalence-eco1 \
	  eco1-edit-equivalence-selftest

# flat timing at the core period of each speed grade, into a folder of its own
.PHONY: flat-timing-1062 flat-timing-1125
flat-timing-1062 flat-timing-1125: flat-timing-%:
	$(MAKE) --no-print-directory flat-timing GRADE=$*

# the pin orders of both levels, committed in views/ for the chip, from the views just built;
# sign-off's rebuilt check compares them
.PHONY: pin-orders
pin-orders: views-slice views-top
	mkdir -p views
	cp build/dsk_slice/views/dsk_slice_pins.tsv build/dsk_top/views/dsk_top_pins.tsv views/

.PHONY: signoff-own
signoff-own:
	$(KLAYOUT_PYTHON) scripts/release_check.py build/dsk_slice/final/dsk_slice.v build/dsk_slice/final/dsk_slice.gds \
	  build/dsk_top/final/dsk_top.v build/dsk_top/final/dsk_top.gds
	$(PYTHON) scripts/slvt_share.py build/dsk_slice/final/dsk_slice.v --targets scripts/targets/dsk_slice.json \
	  --lef build/kit/asap7/lef
	$(PYTHON) scripts/slvt_share.py build/dsk_top/final/dsk_top.v --targets scripts/targets/dsk_top.json \
	  --lef build/kit/asap7/lef --lef build/dsk_top/slice/dsk_slice.lef
	$(PYTHON) scripts/floorplan_check.py --targets scripts/targets/dsk_slice.json --routed \
	  --def build/dsk_slice/final/dsk_slice.def --config flow/dsk_slice/config.mk --lef build/kit/asap7/lef
	$(PYTHON) scripts/floorplan_check.py --targets scripts/targets/dsk_top.json --routed \
	  --def build/dsk_top/final/dsk_top.def --config flow/dsk_top/config.mk --lef build/kit/asap7/lef \
	  --lef build/dsk_top/slice/dsk_slice.lef
	$(MAKE) --no-print-directory port-cells
	$(MAKE) --no-print-directory budgets-top
	$(MAKE) --no-print-directory slice-loads

# the project's own checks on the top after ECO 1: release check, SLVT share, floorplan, port
# cells, budgets and loads of every slice copy, and the ECO's own targets (cells added)
.PHONY: signoff-own-eco1 port-cells-eco1
signoff-own-eco1:
	$(KLAYOUT_PYTHON) scripts/release_check.py build/dsk_top_eco1/final/dsk_top.v build/dsk_top_eco1/final/dsk_top.gds
	$(PYTHON) scripts/slvt_share.py build/dsk_top_eco1/final/dsk_top.v --targets scripts/targets/dsk_top.json \
	  --lef build/kit/asap7/lef --lef build/dsk_top/slice/dsk_slice.lef
	$(PYTHON) scripts/floorplan_check.py --targets scripts/targets/dsk_top.json --routed \
	  --def build/dsk_top_eco1/final/dsk_top.def --config flow/dsk_top/config.mk --lef build/kit/asap7/lef \
	  --lef build/dsk_top/slice/dsk_slice.lef
	$(MAKE) --no-print-directory port-cells-eco1
	$(MAKE) --no-print-directory budgets-top-eco1
	$(MAKE) --no-print-directory slice-loads-eco1
	$(MAKE) --no-print-directory eco1-cells

# the ECO's own target: at most 600 logic cells added, fill, decap and taps aside
.PHONY: eco1-cells
eco1-cells:
	$(PYTHON) scripts/eco_cells.py --max-added 600 --tsv build/dsk_top_eco1/final/eco_cells.tsv \
	  --lef build/kit/asap7/lef --lef build/dsk_top/slice/dsk_slice.lef \
	  build/dsk_top/final/dsk_top.v build/dsk_top_eco1/final/dsk_top.v

# picture of the top after ECO 1 with the cells that it added marked, from its final DEF
.PHONY: picture-top-eco1
ECO_PICTURE_LEFS := build/kit/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,build/kit/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  build/kit/asap7/lef/fakeram_256x64.lef build/dsk_top/slice/dsk_slice.lef
picture-top-eco1: eco1-cells
	$(KLAYOUT_PYTHON) scripts/picture_eco.py --def build/dsk_top_eco1/final/dsk_top.def \
	  $(addprefix --lef ,$(ECO_PICTURE_LEFS)) --cells build/dsk_top_eco1/final/eco_cells.tsv \
	  -o doc/images/dsk_top_eco1.png

# pictures of both spare layouts with their spare cells marked, from the final DEFs and the
# spare lists
.PHONY: picture-spares
picture-spares: spares-check-slice spares-check-top
	$(KLAYOUT_PYTHON) scripts/picture_eco.py --def build/dsk_slice_spares/final/dsk_slice.def \
	  $(addprefix --lef ,$(filter-out %/dsk_slice.lef %/fakeram_256x64.lef,$(ECO_PICTURE_LEFS)) build/kit/asap7/lef/fakeregfile_64x64.lef) \
	  --cells build/dsk_slice_spares/final/spares.tsv --width 1600 -o doc/images/dsk_slice_spares.png
	$(KLAYOUT_PYTHON) scripts/picture_eco.py --def build/dsk_top_spares/final/dsk_top.def \
	  $(addprefix --lef ,$(ECO_PICTURE_LEFS)) --cells build/dsk_top_spares/final/spares.tsv -o doc/images/dsk_top_spares.png

# picture of the top after ECO 2 with the cells that the change uses marked (spares in use and
# the start cell it takes over), from its final DEF and the mapping's list
.PHONY: picture-top-eco2
picture-top-eco2: eco2-map
	awk -F'\t' 'BEGIN { print "instance\tcell\tgroup" } NR > 1 { print $$2 "\t" $$3 "\t" $$1 }' \
	  build/dsk_top_eco2/map/spares.tsv > build/dsk_top_eco2/map/picture_cells.tsv
	$(KLAYOUT_PYTHON) scripts/picture_eco.py --def build/dsk_top_eco2/final/dsk_top.def \
	  $(addprefix --lef ,$(ECO_PICTURE_LEFS)) --cells build/dsk_top_eco2/map/picture_cells.tsv -o doc/images/dsk_top_eco2.png

port-cells-eco1:
	$(PYTHON) scripts/port_cells.py build/dsk_top_eco1/final/dsk_top.v --level dsk_top --clock core_clk --clock ring_clk \
	  --lef build/kit/asap7/lef --lef build/dsk_top/slice/dsk_slice.lef --dont-use '$(TOP_DONT_USE)'

# the budget report on constraints with one allowance cut, a case for each group and bound;
# it reads the final top
.PHONY: budgets-selftest
budgets-selftest:
	bash scripts/budgets_selftest.sh

# the slice load report on constraints with one load cut, and on parasitics without one of the
# slices' nets; it reads the final top
.PHONY: loads-selftest
loads-selftest:
	bash scripts/loads_selftest.sh

# port buffers and don't-use cells of both final netlists
# Both levels are checked before the target fails. The slice's ports are also compared with the abstract
# that the top read.
.PHONY: port-cells
port-cells:
	status=0; \
	$(PYTHON) scripts/port_cells.py build/dsk_slice/final/dsk_slice.v --level dsk_slice --clock core_clk \
	  --lef build/kit/asap7/lef --lef build/dsk_top/slice/dsk_slice.lef --dont-use '$(SLICE_DONT_USE)' || status=1; \
	$(PYTHON) scripts/port_cells.py build/dsk_top/final/dsk_top.v --level dsk_top --clock core_clk --clock ring_clk \
	  --lef build/kit/asap7/lef --lef build/dsk_top/slice/dsk_slice.lef --dont-use '$(TOP_DONT_USE)' || status=1; \
	exit $$status

# each port group's arcs in the top's timing views at SS and FF, at the least input slew and load
.PHONY: view-ports
view-ports:
	$(PYTHON) scripts/view_ports.py build/dsk_top/views/dsk_top_slow.lib build/dsk_top/views/dsk_top_fast.lib

# ECO 1 (release 1.4): the patched sources, rtl/, tb/ and model/ with eco/rtl.patch and
# eco/tb.patch applied, in build/eco1/src; rtl/ and tb/ stay release 1.3's. Files whose content
# did not change keep their dates, so the stages behind them judge content alone.
ECO1_SRC ?= build/eco1/src
ECO1_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
.PHONY: eco1-src
eco1-src:
	@rm -rf $(ECO1_SRC).new && mkdir -p $(ECO1_SRC).new
	@cp -r rtl tb model $(ECO1_SRC).new/
	@for patch in $(ECO1_PATCHES); do \
	  patch -s -p1 -d $(ECO1_SRC).new --no-backup-if-mismatch < $$patch || { echo "eco1-src: $$patch does not apply"; exit 1; }; \
	done
	@mkdir -p $(ECO1_SRC) && rsync -rc --delete $(ECO1_SRC).new/ $(ECO1_SRC)/ && rm -rf $(ECO1_SRC).new
	@echo "eco1-src: $(ECO1_SRC) from release 1.3's rtl, tb and model with $(ECO1_PATCHES)"

# ECO 2 (release 1.6): the twice-patched sources, ECO 1's patches and then eco/eco2_rtl.patch and
# eco/eco2_tb.patch, in build/eco2/src; rtl/, tb/ and ECO 1's patches stay as they are.
ECO2_SRC ?= build/eco2/src
ECO2_PATCHES := $(ECO1_PATCHES) eco/eco2_rtl.patch $(wildcard eco/eco2_tb.patch)
.PHONY: eco2-src
eco2-src:
	@rm -rf $(ECO2_SRC).new && mkdir -p $(ECO2_SRC).new
	@cp -r rtl tb model $(ECO2_SRC).new/
	@for patch in $(ECO2_PATCHES); do \
	  patch -s -p1 -d $(ECO2_SRC).new --no-backup-if-mismatch < $$patch || { echo "eco2-src: $$patch does not apply"; exit 1; }; \
	done
	@mkdir -p $(ECO2_SRC) && rsync -rc --delete $(ECO2_SRC).new/ $(ECO2_SRC)/ && rm -rf $(ECO2_SRC).new
	@echo "eco2-src: $(ECO2_SRC) from release 1.3's rtl, tb and model with $(ECO2_PATCHES)"

# Release 1.5's own checks on both spare layouts: release check, SLVT share, floorplan, port
# cells, budgets and loads of every slice copy, and the spares' own targets, each with its list
# of spare cells.
.PHONY: signoff-own-spares spares-check-slice spares-check-top spares-check-eco2 spares-check-selftest port-cells-spares
signoff-own-spares:
	$(KLAYOUT_PYTHON) scripts/release_check.py build/dsk_slice_spares/final/dsk_slice.v build/dsk_slice_spares/final/dsk_slice.gds \
	  build/dsk_top_spares/final/dsk_top.v build/dsk_top_spares/final/dsk_top.gds
	$(PYTHON) scripts/slvt_share.py build/dsk_slice_spares/final/dsk_slice.v --targets scripts/targets/dsk_slice.json \
	  --lef build/kit/asap7/lef
	$(PYTHON) scripts/slvt_share.py build/dsk_top_spares/final/dsk_top.v --targets scripts/targets/dsk_top.json \
	  --lef build/kit/asap7/lef --lef build/dsk_top_spares/slice/dsk_slice.lef
	$(PYTHON) scripts/floorplan_check.py --targets scripts/targets/dsk_slice.json --routed \
	  --def build/dsk_slice_spares/final/dsk_slice.def --config flow/dsk_slice/config.mk --lef build/kit/asap7/lef
	$(PYTHON) scripts/floorplan_check.py --targets scripts/targets/dsk_top.json --routed \
	  --def build/dsk_top_spares/final/dsk_top.def --config flow/dsk_top/config.mk --lef build/kit/asap7/lef \
	  --lef build/dsk_top_spares/slice/dsk_slice.lef
	$(MAKE) --no-print-directory port-cells-spares
	$(MAKE) --no-print-directory budgets-top-spares
	$(MAKE) --no-print-directory slice-loads-spares
	$(MAKE) --no-print-directory spares-check-slice
	$(MAKE) --no-print-directory spares-check-top
	$(MAKE) --no-print-directory spares-rerouted

port-cells-spares:
	status=0; \
	$(PYTHON) scripts/port_cells.py build/dsk_slice_spares/final/dsk_slice.v --level dsk_slice --clock core_clk \
	  --lef build/kit/asap7/lef --lef build/dsk_top_spares/slice/dsk_slice.lef --dont-use '$(SLICE_DONT_USE)' || status=1; \
	$(PYTHON) scripts/port_cells.py build/dsk_top_spares/final/dsk_top.v --level dsk_top --clock core_clk --clock ring_clk \
	  --lef build/kit/asap7/lef --lef build/dsk_top_spares/slice/dsk_slice.lef --dont-use '$(TOP_DONT_USE)' || status=1; \
	exit $$status

# Release 1.6's own checks on the top after ECO 2: release check, SLVT share, floorplan and
# channels, port cells, budgets and loads of every slice copy, ECO 2's own targets (paths, clock
# pins, spares, nets rerouted, frozen list, equivalence with ECO 1, the stop and its self-test).
.PHONY: signoff-own-eco2 port-cells-eco2 eco2-rerouted
signoff-own-eco2:
	$(KLAYOUT_PYTHON) scripts/release_check.py build/dsk_slice_spares/final/dsk_slice.v build/dsk_slice_spares/final/dsk_slice.gds \
	  build/dsk_top_eco2/final/dsk_top.v build/dsk_top_eco2/final/dsk_top.gds
	$(PYTHON) scripts/slvt_share.py build/dsk_top_eco2/final/dsk_top.v --targets scripts/targets/dsk_top.json \
	  --lef build/kit/asap7/lef --lef build/dsk_top_spares/slice/dsk_slice.lef
	$(PYTHON) scripts/floorplan_check.py --targets scripts/targets/dsk_top.json --routed \
	  --def build/dsk_top_eco2/final/dsk_top.def --config flow/dsk_top/config.mk --lef build/kit/asap7/lef \
	  --lef build/dsk_top_spares/slice/dsk_slice.lef
	$(MAKE) --no-print-directory port-cells-eco2
	$(MAKE) --no-print-directory budgets-top-eco2
	$(MAKE) --no-print-directory slice-loads-eco2
	$(MAKE) --no-print-directory spares-check-eco2
	$(MAKE) --no-print-directory eco2-rerouted
	$(MAKE) --no-print-directory eco2-frozen-check
	$(MAKE) --no-print-directory eco2-paths
	$(MAKE) --no-print-directory eco2-clock eco2-clock-selftest
	$(MAKE) --no-print-directory equivalence-eco2
	$(MAKE) --no-print-directory eco2-edit-equivalence-selftest

port-cells-eco2:
	$(PYTHON) scripts/port_cells.py build/dsk_top_eco2/final/dsk_top.v --level dsk_top --clock core_clk --clock ring_clk \
	  --lef build/kit/asap7/lef --lef build/dsk_top_spares/slice/dsk_slice.lef --dont-use '$(TOP_DONT_USE)'

# nets of the spare top that ECO 2 routed again, each with its cause; fails on a net added or lost
# other than those the edits create
eco2-rerouted:
	$(PYTHON) scripts/rerouted_nets.py build/dsk_top_spares/final/dsk_top.def build/dsk_top_eco2/final/dsk_top.def \
	  --new eco2_ --touched build/dsk_top_eco2/route/touched.txt > build/dsk_top_eco2/final/rerouted.txt; status=$$?; grep -v "^  " build/dsk_top_eco2/final/rerouted.txt; exit $$status

# the spares' own targets on each level's final layout against the layout it started from,
# writing the list of spare cells that the hand-off carries
spares-check-slice:
	$(PYTHON) scripts/spare_check.py --level dsk_slice --def build/dsk_slice_spares/final/dsk_slice.def \
	  --start build/dsk_slice/final/dsk_slice.def --lef build/kit/asap7/lef --spec flow/common/spares.json \
	  --list build/dsk_slice_spares/final/spares.tsv

spares-check-top:
	$(PYTHON) scripts/spare_check.py --level dsk_top --def build/dsk_top_spares/final/dsk_top.def \
	  --start build/dsk_top_eco1/final/dsk_top.def --lef build/kit/asap7/lef --lef build/dsk_top_spares/slice/dsk_slice.lef \
	  --spec flow/common/spares.json --list build/dsk_top_spares/final/spares.tsv

# the top after ECO 2 against the spare top: spares left and spares in use each held to their own rules,
# writing the list of the spares left
spares-check-eco2:
	$(PYTHON) scripts/spare_check.py --after-change --level dsk_top --def build/dsk_top_eco2/final/dsk_top.def \
	  --start build/dsk_top_spares/final/dsk_top.def --lef build/kit/asap7/lef --lef build/dsk_top_spares/slice/dsk_slice.lef \
	  --spec flow/common/spares.json --list build/dsk_top_eco2/final/spares.tsv

# start nets that the spare stage routed again, each with its cause; fails on a net added or lost
.PHONY: spares-rerouted
spares-rerouted:
	$(PYTHON) scripts/rerouted_nets.py build/dsk_slice/final/dsk_slice.def build/dsk_slice_spares/final/dsk_slice.def \
	  > build/dsk_slice_spares/final/rerouted.txt; status=$$?; grep -v "^  " build/dsk_slice_spares/final/rerouted.txt; \
	  $(PYTHON) scripts/rerouted_nets.py build/dsk_top_eco1/final/dsk_top.def build/dsk_top_spares/final/dsk_top.def \
	  > build/dsk_top_spares/final/rerouted.txt || status=1; grep -v "^  " build/dsk_top_spares/final/rerouted.txt; exit $$status

spares-check-selftest:
	bash scripts/spare_check_selftest.sh $(FLOW_HOME)/platforms/asap7/lef

# hand-off set for chip integration: each level's files in HANDOFF_DIR/LEVEL, the kit set-up script
# and the manifest beside them
.PHONY: handoff handoff-files handoff-selftest
HANDOFF_DIR ?= build/handoff
HANDOFF_BUILD ?= build
HANDOFF_PIN_ORDERS ?= views
HANDOFF_SELFTEST_DIR ?= build/handoff_selftest

# As for signoff, the views of each level are built in a make of their own, because the top
# reads the slice's views when make parses its rules. The top after ECO 1 is handed on beside
# release 1.3's, in HANDOFF_DIR/dsk_top_eco1, and the top after ECO 2 beside release 1.5's, in
# HANDOFF_DIR/dsk_top_eco2.
handoff:
	$(MAKE) views-slice views-slice-spares
	$(MAKE) views-top views-top-eco1 views-top-spares views-top-eco2
	$(MAKE) spares-check-slice spares-check-top spares-check-eco2
	$(MAKE) handoff-sdc
	$(MAKE) handoff-files

# copies, chain lists, checks and the manifest, from the final files, views and written
# constraints as they stand; builds nothing
handoff-files:
	$(KLAYOUT_PYTHON) scripts/handoff.py --out $(HANDOFF_DIR) --build $(HANDOFF_BUILD) --pin-orders $(HANDOFF_PIN_ORDERS)

# the assembly on scratch copies of the current set, each case damaged in one input; needs both
# routed levels, so it stays out of the landing test
handoff-selftest:
	bash scripts/handoff_selftest.sh $(HANDOFF_SELFTEST_DIR) $(HANDOFF_BUILD)

# the layer comparison of the hand-off's mask table, on small layouts written at run time
.PHONY: gds-layers-selftest
gds-layers-selftest:
	PYTHON_EXE=$(KLAYOUT_PYTHON) bash scripts/gds_layers_selftest.sh build/gds_layers_selftest
