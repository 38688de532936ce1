# Synthesis of the hardened slice. A stage is redone only when the content of its inputs
# changes: each has a stamp file that is rewritten only when the hash of its inputs differs.
ifndef SYNTH_MK
SYNTH_MK := 1
synth_mk_goal := $(.DEFAULT_GOAL)

DSK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DSK_BUILD := $(DSK_ROOT)/build
DSK_KIT := $(DSK_BUILD)/kit/asap7
FLOW_THREADS ?= 8
SLICE_CPUS ?= 0-7
SLICE_PINNED = taskset -c $(SLICE_CPUS)
GATESYN ?= gatesyn

# speed grade: the constraints and every flow script take the core period of the grade that
# DSK_GRADE names (constraints/dsk_grades.tcl); its period is in every stamp
GRADE ?= 1062
GRADE_PERIOD_PS := $(shell awk '$$1 == "$(GRADE)" && NF == 2 { print $$2 }' $(DSK_ROOT)/constraints/dsk_grades.tcl)
$(if $(GRADE_PERIOD_PS),,$(error GRADE=$(GRADE) names no speed grade in constraints/dsk_grades.tcl))
export DSK_GRADE := $(GRADE)
GRADE_TAG = grade=$(GRADE) period=$(GRADE_PERIOD_PS)

# $(call content_stamp,stamp,files,settings)
content_stamp = mkdir -p $(dir $(1)) && { sha256sum $(2); echo '$(3)'; } > $(1).new && \
  if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi

.PHONY: kit
kit:
	$(DSK_ROOT)/scripts/kit_setup.sh

# slice
SLICE_BUILD := $(DSK_BUILD)/dsk_slice
SLICE_FILELIST := $(DSK_ROOT)/rtl/slice.f
SLICE_SOURCES = $(foreach file,$(shell sed -e 's|//.*||' -e 's|#.*||' $(SLICE_FILELIST) 2>/dev/null),\
  $(if $(filter /%,$(file)),$(file),$(DSK_ROOT)/$(file)))
SLICE_SYNTH_SDC := $(DSK_ROOT)/constraints/dsk_slice.sdc
SLICE_FLAVOURS ?= L SL
SLICE_DEFINES ?=
SLICE_SYNTH_SETTINGS = $(GATESYN_VERSION) flavours=$(SLICE_FLAVOURS) defines=$(SLICE_DEFINES) $(GRADE_TAG)
GATESYN_VERSION = $(shell $(GATESYN) --version)

.PHONY: synth-slice
synth-slice: $(SLICE_BUILD)/synth/dsk_slice.v

$(SLICE_BUILD)/synth.stamp: kit FORCE
	@$(call content_stamp,$@,$(SLICE_FILELIST) $(SLICE_SOURCES) $(SLICE_SYNTH_SDC) /opt/signoff/sdc.tcl \
	  $(DSK_ROOT)/tools/synth.tcl $(DSK_KIT).source,$(SLICE_SYNTH_SETTINGS))

$(SLICE_BUILD)/synth/dsk_slice.v: $(SLICE_BUILD)/synth.stamp
	rm -rf $(SLICE_BUILD)/synth
	mkdir -p $(SLICE_BUILD)/synth
	cd $(DSK_ROOT) && \
	  SYNTH_TOP=dsk_slice SYNTH_FILELIST=$(SLICE_FILELIST) SYNTH_SDC=$(SLICE_SYNTH_SDC) \
	  SYNTH_OUT=$(SLICE_BUILD)/synth SYNTH_THREADS=$(FLOW_THREADS) KIT_DIR=$(DSK_KIT) \
	  SYNTH_FLAVOURS='$(SLICE_FLAVOURS)' SYNTH_DEFINES='$(SLICE_DEFINES)' \
	  SYNTH_MACROS=fakeregfile_64x64 SYNTH_RESETS=core_rst_n \
	  $(SLICE_PINNED) $(GATESYN) tools/synth.tcl > $(SLICE_BUILD)/synth/synth.log 2>&1 || \
	  { tail -20 $(SLICE_BUILD)/synth/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(SLICE_BUILD)/synth/synth.log
	awk '/_ASAP7_75t_/ { n = split($$3, part, "_"); count[part[n]] += $$1; total += $$1 } \
	  END { for (flavour in count) printf "%s %d cells, %.1f%%\n", flavour, count[flavour], 100 * count[flavour] / total }' \
	  $(SLICE_BUILD)/synth/cells.txt | sort | tee $(SLICE_BUILD)/synth/flavours.txt

.PHONY: FORCE
FORCE:

.DEFAULT_GOAL := $(synth_mk_goal)
endif
