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

# The top after ECO 1 is the cell dsk_top again, built in build/dsk_top_eco1 on the slice views
# of release 1.3's top, so its files are written with the top's constraints and views.
HANDOFF_TOPS := dsk_top dsk_top_eco1

# Release 1.5's levels carry spare cells: the slice in build/dsk_slice_spares, and the top in
# build/dsk_top_spares on the spare slice's views. ECO 2's top, in build/dsk_top_eco2, was made
# from the spare top and reads the same slice views.
HANDOFF_SPARE_SLICE_COPY := $(HANDOFF_ROOT)/build/dsk_top_spares/slice
HANDOFF_SPARE_TOPS := dsk_top_spares dsk_top_eco2

# $(call handoff_sdc,build folder,level,mode,grade,name,views of every corner,slow,fast,typical)
handoff_sdc = cd $(HANDOFF_ROOT) && KIT_DIR=$(HANDOFF_KIT) MODE_LEVEL=$(2) MODE_NAME=$(3) DSK_GRADE=$(4) \
  MODE_FINAL=$(HANDOFF_ROOT)/build/$(1)/final MODE_OUTPUT=$(HANDOFF_SDC_DIR)/$(1)_$(5).sdc \
  MODE_VIEWS_slow="$(6) $(7)" MODE_VIEWS_fast="$(6) $(8)" MODE_VIEWS_typical="$(6) $(9)" \
  taskset -c $(HANDOFF_CPUS) $(HANDOFF_LAYPNR) -threads 1 -no_splash -exit flow/common/write_mode_sdc.tcl \
  > $(HANDOFF_SDC_DIR)/$(1)_$(5).log 2>&1 || { tail -5 $(HANDOFF_SDC_DIR)/$(1)_$(5).log; exit 1; }; \
  grep "^mode sdc:" $(HANDOFF_SDC_DIR)/$(1)_$(5).log

.PHONY: handoff-sdc
handoff-sdc:
	rm -rf $(HANDOFF_SDC_DIR)
	mkdir -p $(HANDOFF_SDC_DIR)
	@for entry in $(HANDOFF_SETS); do \
	  mode=$${entry%%:*}; name=$${entry##*:}; grade=$${entry#*:}; grade=$${grade%:*}; \
	  $(call handoff_sdc,dsk_slice,dsk_slice,$$mode,$$grade,$$name,$(HANDOFF_KIT)/lib/NLDM/fakeregfile_64x64.lib); \
	  for top in $(HANDOFF_TOPS); do \
	    $(call handoff_sdc,$${top},dsk_top,$$mode,$$grade,$$name,$(HANDOFF_KIT)/lib/NLDM/fakeram_256x64.lib,$(HANDOFF_SLICE_COPY)/dsk_slice.lib,$(HANDOFF_SLICE_COPY)/dsk_slice_fast.lib,$(HANDOFF_SLICE_COPY)/dsk_slice_typical.lib); \
	  done; \
	  $(call handoff_sdc,dsk_slice_spares,dsk_slice,$$mode,$$grade,$$name,$(HANDOFF_KIT)/lib/NLDM/fakeregfile_64x64.lib); \
	  for top in $(HANDOFF_SPARE_TOPS); do \
	    $(call handoff_sdc,$${top},dsk_top,$$mode,$$grade,$$name,$(HANDOFF_KIT)/lib/NLDM/fakeram_256x64.lib,$(HANDOFF_SPARE_SLICE_COPY)/dsk_slice.lib,$(HANDOFF_SPARE_SLICE_COPY)/dsk_slice_fast.lib,$(HANDOFF_SPARE_SLICE_COPY)/dsk_slice_typical.lib); \
	  done; \
	done

endif
