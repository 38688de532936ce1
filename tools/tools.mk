# tool rules of every step, one file a step
TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

include $(TOOLS_DIR)/synth.mk
include $(TOOLS_DIR)/flow.mk
include $(TOOLS_DIR)/flow_top.mk
include $(TOOLS_DIR)/checks.mk
include $(wildcard $(TOOLS_DIR)/sim.mk)
include $(TOOLS_DIR)/handoff.mk
include $(TOOLS_DIR)/eco.mk
include $(TOOLS_DIR)/spares.mk
include $(TOOLS_DIR)/eco2.mk
