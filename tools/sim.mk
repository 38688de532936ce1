# Top-level testbench: every run in four states under poppy, and every run under Verilator built
# as sign-off builds it, with the long run and the 96-deep runs. Outputs go to build/bench/, and
# those of the ECO benches to build/bench_eco1/ and build/bench_eco2/.
ifndef SIM_MK
SIM_MK := 1

SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIM_BUILD := $(SIM_ROOT)/build/bench
POPPY ?= poppy
VERILATOR ?= verilator
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= $(shell awk 'BEGIN { printf "%.3f", $(GRADE_PERIOD_PS) / 1000 }')
BENCH_RUNS ?= workload delay_line wrap probes build epoch stale ring resets crossing random write_back
BENCH_RUNS_DEPTH96 ?= delay_line wrap
# too long for sign-off's bench: about two million core cycles
BENCH_RUNS_LONG ?= init_discards

# the reset run under Verilator starts from random register contents
BENCH_RANDOM_START := +verilator+rand+reset+2 +verilator+seed+5

BENCH_RTL = $(foreach file,$(shell sed -e 's|//.*||' -e '/^-f/d' $(SIM_ROOT)/rtl/top.f $(SIM_ROOT)/rtl/slice.f 2>/dev/null),\
  $(SIM_ROOT)/$(file))
BENCH_MODELS := $(wildcard $(SIM_ROOT)/sim/*.v $(SIM_ROOT)/sim/*.sv)
# rtl/top.f, model/ and tb/ are read from BENCH_SOURCE_ROOT, which the ECO benches move
BENCH_SOURCE_ROOT = $(SIM_ROOT)
BENCH_SOURCES = $(addprefix $(BENCH_SOURCE_ROOT)/,model/dsk_model_pkg.sv tb/dsk_tb_pkg.sv tb/dsk_tb_ring.sv \
  tb/dsk_tb_core.sv tb/dsk_tb.sv)
BENCH_FILES = -f rtl/top.f $(BENCH_MODELS) $(BENCH_SOURCES)
POPPY_BENCH = $(POPPY) sim --threads 1 --build-threads 1 --cache $(SIM_BUILD)/poppy/cache --top dsk_tb

# shell function: verdict NAME LOG CODE SECONDS, a run passes on exit 0 with BENCH PASS as its last verdict
define bench_verdict
verdict() { \
  if [ $$3 -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$2 | tail -1)" = "BENCH PASS" ]; then \
    printf '%-14s PASS %6.2f s\n' $$1 $$4; \
  else \
    printf '%-14s FAIL %6.2f s  %s\n' $$1 $$4 "$$(grep -m1 -E '^MISMATCH|BENCH FAIL' $$2)"; \
    echo $$1 >> $$(dirname $$2)/failed; \
  fi; \
}; \
timed() { \
  name=$$1; log=$$2; shift 2; start=$$(date +%s.%N); "$$@" > $$log 2>&1; code=$$?; \
  verdict $$name $$log $$code $$(echo "$$(date +%s.%N) - $$start" | bc); \
}
endef

.PHONY: bench bench-eco1 bench-eco2 bench-verilator bench-selftest

# ECO 1's bench on the patched sources, with the runs of its design file
bench-eco1: eco1-src
bench-eco1: SIM_BUILD := $(SIM_ROOT)/build/bench_eco1
bench-eco1: BENCH_SOURCE_ROOT := $(SIM_ROOT)/build/eco1/src
bench-eco1: BENCH_RUNS := $(shell sed -n 's/^ *"+test=\([^" ]*\)",*$$/\1/p' $(SIM_ROOT)/designs/dsk_top_eco1.json)

# ECO 2's bench on the twice-patched sources, likewise
bench-eco2: eco2-src
bench-eco2: SIM_BUILD := $(SIM_ROOT)/build/bench_eco2
bench-eco2: BENCH_SOURCE_ROOT := $(SIM_ROOT)/build/eco2/src
bench-eco2: BENCH_RUNS := $(shell sed -n 's/^ *"+test=\([^" ]*\)",*$$/\1/p' $(SIM_ROOT)/designs/dsk_top_eco2.json)

# four-state runs, several at once
bench bench-eco1 bench-eco2:
	@test -n "$(BENCH_RUNS)" || { echo "$@: no runs"; exit 1; }
	@mkdir -p $(SIM_BUILD)/poppy
	@rm -f $(SIM_BUILD)/poppy/failed
	@cd $(BENCH_SOURCE_ROOT) && $(bench_verdict); \
	for run in $(BENCH_RUNS_LONG) $(BENCH_RUNS); do \
	  while [ $$(jobs -r | wc -l) -ge $(BENCH_THREADS) ]; do sleep 0.2; done; \
	  timed $$run $(SIM_BUILD)/poppy/$$run.log $(POPPY_BENCH) $(BENCH_FILES) \
	    +test=$$run +period_ns=$(BENCH_PERIOD_NS) & \
	done; \
	for run in $(BENCH_RUNS_DEPTH96); do \
	  while [ $$(jobs -r | wc -l) -ge $(BENCH_THREADS) ]; do sleep 0.2; done; \
	  timed $${run}_96 $(SIM_BUILD)/poppy/$${run}_96.log $(POPPY_BENCH) -D DSK_DELAY_DEPTH=96 $(BENCH_FILES) \
	    +test=$$run +period_ns=$(BENCH_PERIOD_NS) & \
	done; \
	wait
	@test ! -f $(SIM_BUILD)/poppy/failed

$(SIM_BUILD)/verilator/obj/Vdsk_tb: $(SIM_ROOT)/rtl/top.f $(SIM_ROOT)/rtl/slice.f $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)
	@mkdir -p $(dir $@)
	cd $(SIM_ROOT) && $(VERILATOR) --binary --timing -Wno-fatal --top-module dsk_tb --build-jobs $(BENCH_THREADS) \
	  -Mdir $(dir $@) $(BENCH_FILES) > $(SIM_BUILD)/verilator/build.log 2>&1

$(SIM_BUILD)/verilator96/obj/Vdsk_tb: $(SIM_ROOT)/rtl/top.f $(SIM_ROOT)/rtl/slice.f $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)
	@mkdir -p $(dir $@)
	cd $(SIM_ROOT) && $(VERILATOR) --binary --timing -Wno-fatal --top-module dsk_tb --build-jobs $(BENCH_THREADS) \
	  -DDSK_DELAY_DEPTH=96 -Mdir $(dir $@) $(BENCH_FILES) > $(SIM_BUILD)/verilator96/build.log 2>&1

# one run at a time, so that the times add up as in sign-off
bench-verilator: $(SIM_BUILD)/verilator/obj/Vdsk_tb $(SIM_BUILD)/verilator96/obj/Vdsk_tb
	@rm -f $(SIM_BUILD)/verilator/failed $(SIM_BUILD)/verilator96/failed
	@cd $(SIM_ROOT) && $(bench_verdict); \
	total=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  extra=""; if [ $$run = resets ]; then extra="$(BENCH_RANDOM_START)"; fi; \
	  timed $$run $(SIM_BUILD)/verilator/$$run.log $(SIM_BUILD)/verilator/obj/Vdsk_tb \
	    +test=$$run $$extra +period_ns=$(BENCH_PERIOD_NS); \
	done; \
	printf 'all runs       %6.2f s\n' $$(echo "$$(date +%s.%N) - $$total" | bc); \
	for run in $(BENCH_RUNS_LONG); do \
	  timed $$run $(SIM_BUILD)/verilator/$$run.log $(SIM_BUILD)/verilator/obj/Vdsk_tb \
	    +test=$$run +period_ns=$(BENCH_PERIOD_NS); \
	done; \
	for run in $(BENCH_RUNS_DEPTH96); do \
	  timed $${run}_96 $(SIM_BUILD)/verilator96/$$run.log $(SIM_BUILD)/verilator96/obj/Vdsk_tb \
	    +test=$$run +period_ns=$(BENCH_PERIOD_NS); \
	done
	@test ! -f $(SIM_BUILD)/verilator/failed -a ! -f $(SIM_BUILD)/verilator96/failed

# Each patch breaks a copy of the RTL, and the run that its Run: line names must then fail on a
# mismatch of the design, not on a patch that no longer applies, a copy that does not compile or
# a complaint of the bench about its own scenario.
BENCH_CASES := $(sort $(wildcard $(SIM_ROOT)/tests/cases/bench_*.patch))

bench-selftest:
	@test -n "$(BENCH_CASES)" || { echo "bench-selftest: no tests/cases/bench_*.patch"; exit 1; }
	@for case in $(BENCH_CASES); do \
	  name=$$(basename $$case .patch); \
	  run=$$(sed -n 's/^Run: *//p' $$case | head -n 1); \
	  copy=$(SIM_BUILD)/selftest/$$name; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r $(SIM_ROOT)/rtl $(SIM_ROOT)/sim $$copy/ && \
	  patch -s -p1 -d $$copy < $$case || { echo "$$name: the patch does not apply"; exit 1; }; \
	  (cd $$copy && $(POPPY_BENCH) -f rtl/top.f $$(ls sim/*.v sim/*.sv 2>/dev/null) $(BENCH_SOURCES) \
	    +test=$$run +period_ns=$(BENCH_PERIOD_NS)) > $$copy/bench.log 2>&1; \
	  grep '^MISMATCH' $$copy/bench.log | grep -v ' ps: bench' > $$copy/caught; \
	  if grep -q '^BENCH PASS' $$copy/bench.log || [ ! -s $$copy/caught ]; then \
	    tail -n 20 $$copy/bench.log; echo "$$name: not caught by the $$run run"; exit 1; \
	  fi; \
	  head -n 3 $$copy/caught; \
	  echo "$$name: caught by the $$run run"; \
	done

endif
