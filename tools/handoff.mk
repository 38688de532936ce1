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

handoff_sdc = cd $(HANDOFF_ROOT) && KIT_DIR=$(HANDOFF_KIT) MODE_LEVEL=$(1) MODE_NAME=$(2) \
  MODE_FINAL=$(HANDOFF_ROOT)/build/$(1)/final MODE_OUTPUT=$(HANDOFF_SDC_DIR)/$(1)_$(2).sdc \
  MODE_VIEWS_slow="$(3) $(4)" MODE_VIEWS_fast="$(3) $(5)" MODE_VIEWS_typical="$(3) $(6)" \
  taskset -c $(HANDOFF_CPUS) $(HANDOFF_LAYPNR) -threads 1 -no_splash -exit flow/common/write_mode_sdc.tcl \
  > $(HANDOFF_SDC_DIR)/$(1)_$(2).log 2>&1 || { tail -5 $(HANDOFF_SDC_DIR)/$(1)_$(2).log; exit 1; }; \
  grep "^mode sdc:" $(HANDOFF_SDC_DIR)/$(1)_$(2).log

.PHONY: handoff-sdc
handoff-sdc:
	rm -rf $(HANDOFF_SDC_DIR)
	mkdir -p $(HANDOFF_SDC_DIR)
	@for mode in func shift; do \
	  $(call handoff_sdc,dsk_slice,$$mode,$(HANDOFF_KIT)/lib/NLDM/fakeregfile_64x64.lib); \
	  $(call handoff_sdc,dsk_top,$$mode,$(HANDOFF_KIT)/lib/NLDM/fakeram_256x64.lib,$(HANDOFF_SLICE_COPY)/dsk_slice.lib,$(HANDOFF_SLICE_COPY)/dsk_slice_fast.lib,$(HANDOFF_SLICE_COPY)/dsk_slice_typical.lib); \
	done

endif
