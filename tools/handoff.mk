# Constraints of each level and mode for the hand-off set, written against the final layouts by
# the router's timing engine, one session a level and mode
ifndef HANDOFF_MK
HANDOFF_MK := 1

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_SDC_DIR ?= $(HANDOFF_ROOT)/build/handoff_sdc
HANDOFF_KIT := $(HANDOFF_ROOT)/build/kit/asap7
HANDOFF_CPUS ?= 8-11
HANDOFF_LAYPNR ?= /usr/local/bin/laypnr
HANDOFF_SLICE_COPY := $(HANDOFF_ROOT)/build/dsk_top/slice

# The functional constraints are written once for each speed grade, grade 1062 under the plain
# name. The shift constraints take no period from the grade, so they are written once, with
# DSK_GRADE empty to make a grade lookup in them fail rather than take the default.
HANDOFF_SETS := func:1062:func func:1125:func_1125 shift::shift

# $(call handoff_sdc,level,mode,grade,name,views of every corner,slow,fast,typical)
handoff_sdc = cd $(HANDOFF_ROOT) && KIT_DIR=$(HANDOFF_KIT) MODE_LEVEL=$(1) MODE_NAME=$(2) DSK_GRADE=$(3) \
  MODE_FINAL=$(HANDOFF_ROOT)/build/$(1)/final MODE_OUTPUT=$(HANDOFF_SDC_DIR)/$(1)_$(4).sdc \
  MODE_VIEWS_slow="$(5) $(6)" MODE_VIEWS_fast="$(5) $(7)" MODE_VIEWS_typical="$(5) $(8)" \
  taskset -c $(HANDOFF_CPUS) $(HANDOFF_LAYPNR) -threads 1 -no_splash -exit flow/common/write_mode_sdc.tcl \
  > $(HANDOFF_SDC_DIR)/$(1)_$(4).log 2>&1 || { tail -5 $(HANDOFF_SDC_DIR)/$(1)_$(4).log; exit 1; }; \
  grep "^mode sdc:" $(HANDOFF_SDC_DIR)/$(1)_$(4).log

.PHONY: handoff-sdc
handoff-sdc:
	rm -rf $(HANDOFF_SDC_DIR)
	mkdir -p $(HANDOFF_SDC_DIR)
	@for entry in $(HANDOFF_SETS); do \
	  mode=$${entry%%:*}; name=$${entry##*:}; grade=$${entry#*:}; grade=$${grade%:*}; \
	  $(call handoff_sdc,dsk_slice,$$mode,$$grade,$$name,$(HANDOFF_KIT)/lib/NLDM/fakeregfile_64x64.lib); \
	  $(call handoff_sdc,dsk_top,$$mode,$$grade,$$name,$(HANDOFF_KIT)/lib/NLDM/fakeram_256x64.lib,$(HANDOFF_SLICE_COPY)/dsk_slice.lib,$(HANDOFF_SLICE_COPY)/dsk_slice_fast.lib,$(HANDOFF_SLICE_COPY)/dsk_slice_typical.lib); \
	done

endif
