# Runs one layout stage of a level in openroad with that level's settings

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
include $(DESIGN_CONFIG)

export FLOW_HOME
export NUM_CORES ?= 8
export WORK_HOME ?= $(PROJECT_ROOT)/build/$(DESIGN_NICKNAME)
export RESULTS_DIR = $(WORK_HOME)/results/asap7/$(DESIGN_NICKNAME)/base
export REPORTS_DIR = $(WORK_HOME)/reports/asap7/$(DESIGN_NICKNAME)/base
export LOG_DIR = $(WORK_HOME)/logs/asap7/$(DESIGN_NICKNAME)/base
export DONT_USE_CELLS

.PHONY: run print-%
run:
	@mkdir -p $(LOG_DIR)
	openroad -threads $(NUM_CORES) -no_init -no_splash -exit $(SCRIPT) 2>&1 | tee $(LOG_DIR)/$(STAGE).log

print-%:
	@echo $($*)
