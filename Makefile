# Eigg-PIMC build: pimc_lane first, then pimc_top with the lane as a hardened macro

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

ROOT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD := build
HASHES := $(BUILD)/hash
VIEWS := $(BUILD)/views

# DFFHQx4 has no scan twin, so synthesis must not use it. The platform sets DONT_USE_CELLS
# itself, which only a command-line value overrides.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

CONFIG_lane := flow/pimc_lane/config.mk
CONFIG_top := flow/pimc_top/config.mk
NAME_lane := pimc_lane
NAME_top := pimc_top
RESULTS_lane := $(BUILD)/pimc_lane/results/asap7/pimc_lane/base
RESULTS_top := $(BUILD)/pimc_top/results/asap7/pimc_top/base
REPORTS_lane := $(BUILD)/pimc_lane/reports/asap7/pimc_lane/base
REPORTS_top := $(BUILD)/pimc_top/reports/asap7/pimc_top/base

settings = $(shell $(MAKE) -s -f flow/scripts/stage.mk DESIGN_CONFIG=$(ROOT)/$(CONFIG_$(1)) print-$(2))
SOURCES_lane := $(call settings,lane,VERILOG_FILES)
SOURCES_top := $(call settings,top,VERILOG_FILES)
COMMON := flow/scripts/common.tcl flow/scripts/stage.mk
COMMON_lane := $(COMMON) $(CONFIG_lane) flow/sdc/pimc_lane.sdc
COMMON_top := $(COMMON) $(CONFIG_top) flow/sdc/pimc_top.sdc

ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/$(CONFIG_$(1)) WORK_HOME=$(ROOT)/$(BUILD)/$(NAME_$(1)) \
  FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) "DONT_USE_CELLS=$(DONT_USE)"
# Placement knobs that may be set on the command line. They enter the stage hashes, so a
# database built with other values is not taken for this one.
TIMING_DRIVEN ?= 1
PLACE_REPAIR_TIMING ?= 1
KNOBS := TIMING_DRIVEN=$(TIMING_DRIVEN) PLACE_REPAIR_TIMING=$(PLACE_REPAIR_TIMING)

STAGE = $(MAKE) -f flow/scripts/stage.mk DESIGN_CONFIG=$(ROOT)/$(CONFIG_$(1)) NUM_CORES=$(NUM_CORES) \
  "DONT_USE_CELLS=$(DONT_USE)" $(KNOBS) run

.PHONY: FORCE
FORCE:

# A stage runs again when the content of its inputs changes, whatever their dates. Each stage
# has a hash file that is rewritten only when the hash of its inputs differs.
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F:.sha=): inputs changed"; fi
endef

# $(1) level, $(2) database written, $(3) script, $(4) database read, $(5) knobs it depends on
define layout_stage
$(RESULTS_$(1))/$(2).odb: $(HASHES)/$(1)/$(2).sha
	$$(call STAGE,$(1)) SCRIPT=$(3) STAGE=$(2)

$(HASHES)/$(1)/$(2).sha: $(RESULTS_$(1))/$(4) $(3) $$(COMMON_$(1)) FORCE
	$$(call hash_inputs,$(5))
endef

# Lane synthesis

$(RESULTS_lane)/1_synth.odb: $(HASHES)/lane/1_synth.sha
	$(call ORFS,lane) clean_synth
	$(call ORFS,lane) synth
	cp $(RESULTS_lane)/1_2_yosys.v $(RESULTS_lane)/1_synth.v
	$(call STAGE,lane) SCRIPT=flow/scripts/unit_cells.tcl STAGE=1_unit_cells

$(HASHES)/lane/1_synth.sha: $(SOURCES_lane) $(CONFIG_lane) flow/sdc/pimc_lane.sdc FORCE
	$(hash_inputs)

# Lane layout

$(eval $(call layout_stage,lane,2_1_floorplan,flow/pimc_lane/floorplan.tcl,1_synth.odb))
$(eval $(call layout_stage,lane,2_2_power,flow/pimc_lane/power.tcl,2_1_floorplan.odb))
$(eval $(call layout_stage,lane,2_3_scan,flow/scripts/scan_swap.tcl,2_2_power.odb))
$(eval $(call layout_stage,lane,3_1_gplace,flow/scripts/global_place.tcl,2_3_scan.odb,$(KNOBS)))
$(eval $(call layout_stage,lane,3_2_spares,flow/scripts/spares.tcl,3_1_gplace.odb,$(KNOBS)))
$(eval $(call layout_stage,lane,3_3_chains,flow/scripts/scan_stitch.tcl,3_2_spares.odb,$(KNOBS)))
$(eval $(call layout_stage,lane,3_4_resize,flow/scripts/resize.tcl,3_3_chains.odb,$(KNOBS)))
$(eval $(call layout_stage,lane,3_place,flow/scripts/detail_place.tcl,3_4_resize.odb,$(KNOBS)))

.PHONY: lane-synth lane-floorplan lane-place lane-gplace
lane-synth: $(RESULTS_lane)/1_synth.odb
lane-floorplan: $(RESULTS_lane)/2_3_scan.odb
lane-gplace: $(RESULTS_lane)/3_1_gplace.odb
lane-place: $(RESULTS_lane)/3_place.odb

# Lane views for the top
# One openroad session per corner, from the flow SDC without its driving cell.

LANE_VIEW_SOURCE ?= 3_place

$(VIEWS)/pimc_lane.lef $(VIEWS)/pimc_lane_slow.lib $(VIEWS)/pimc_lane_typical.lib $(VIEWS)/pimc_lane_fast.lib &: \
    $(HASHES)/lane/views.sha
	@mkdir -p $(VIEWS)
	for corner in slow typical fast; do \
	  $(call STAGE,lane) SCRIPT=flow/scripts/lane_views.tcl STAGE=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_SOURCE=$(LANE_VIEW_SOURCE) VIEW_DIR=$(ROOT)/$(VIEWS) LANE_VIEW=1; \
	done

$(HASHES)/lane/views.sha: $(RESULTS_lane)/$(LANE_VIEW_SOURCE).odb flow/scripts/lane_views.tcl $(COMMON_lane) FORCE
	$(hash_inputs)

.PHONY: lane-views
lane-views: $(VIEWS)/pimc_lane.lef

# Top synthesis
# The lane is a black box here, so this needs no lane views.

$(RESULTS_top)/1_synth.v: $(HASHES)/top/1_synth.sha
	$(call ORFS,top) clean_synth
	$(call ORFS,top) $(ROOT)/$(RESULTS_top)/1_2_yosys.v
	python3 flow/scripts/strip_parameters.py pimc_lane $(RESULTS_top)/1_2_yosys.v $@

$(HASHES)/top/1_synth.sha: $(SOURCES_top) $(CONFIG_top) flow/sdc/pimc_top.sdc flow/scripts/strip_parameters.py FORCE
	$(hash_inputs)

# Top layout

$(eval $(call layout_stage,top,2_1_floorplan,flow/pimc_top/floorplan.tcl,1_synth.v))
$(eval $(call layout_stage,top,2_2_power,flow/pimc_top/power.tcl,2_1_floorplan.odb))
$(eval $(call layout_stage,top,2_3_scan,flow/scripts/scan_swap.tcl,2_2_power.odb))
$(eval $(call layout_stage,top,3_1_gplace,flow/scripts/global_place.tcl,2_3_scan.odb,$(KNOBS)))
$(eval $(call layout_stage,top,3_2_spares,flow/scripts/spares.tcl,3_1_gplace.odb,$(KNOBS)))
$(eval $(call layout_stage,top,3_3_chains,flow/scripts/scan_stitch.tcl,3_2_spares.odb,$(KNOBS)))
$(eval $(call layout_stage,top,3_4_resize,flow/scripts/resize.tcl,3_3_chains.odb,$(KNOBS)))
$(eval $(call layout_stage,top,3_place,flow/scripts/detail_place.tcl,3_4_resize.odb,$(KNOBS)))

$(HASHES)/top/2_1_floorplan.sha: $(VIEWS)/pimc_lane.lef

.PHONY: top-synth top-floorplan top-place
top-synth: $(RESULTS_top)/1_synth.v
top-floorplan: $(RESULTS_top)/2_3_scan.odb
top-place: $(RESULTS_top)/3_place.odb

# Later stages
# Clock tree, routing and the final database are not written yet, so these fail.

.PHONY: lane-cts lane-route lane-final top-cts top-route top-final
lane-cts lane-route lane-final top-cts top-route top-final:
	@echo "$@: this stage has no script yet" >&2
	@exit 1

# Checks

.PHONY: lane-check top-check check-floorplan
lane-check: $(RESULTS_lane)/3_place.odb
	$(call STAGE,lane) SCRIPT=flow/scripts/check_stage.tcl STAGE=check_3_place CHECK_DATABASE=3_place.odb

top-check: $(RESULTS_top)/3_place.odb
	$(call STAGE,top) SCRIPT=flow/scripts/check_stage.tcl STAGE=check_3_place CHECK_DATABASE=3_place.odb

check-floorplan: $(RESULTS_lane)/3_place.odb
	python3 scripts/check_floorplan.py --config $(CONFIG_lane) --database $(RESULTS_lane)/3_place.odb

# CI subset: sources and bench, the lane through placement with its gates, and the early
# sign-off run of both levels. Every step runs, and the last line counts them. Setup repair
# is left out of CI's placement, which it would slow by ten minutes.

SIGNOFF := signoff run -j $(NUM_CORES)

.PHONY: ci top-design lane-design lane-early top-early
top-design:
	$(SIGNOFF) signoff/pimc_top.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/pimc_top.design

lane-design:
	$(SIGNOFF) signoff/pimc_lane.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/pimc_lane.design

lane-early: $(RESULTS_lane)/3_place.odb
	$(SIGNOFF) signoff/pimc_lane.toml --early $(RESULTS_lane)/3_place.odb --out $(BUILD)/signoff/pimc_lane.early

top-early: $(RESULTS_top)/1_synth.v
	$(SIGNOFF) signoff/pimc_top.toml --early $(RESULTS_top)/1_synth.v --out $(BUILD)/signoff/pimc_top.early

CI_STEPS := top-design lane-design lane-place lane-check check-floorplan lane-early top-early
ci:
	@passed=0; failed=0; placed=1; start=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  if [[ $$placed == 0 && $$step =~ ^(lane-check|check-floorplan|lane-early)$$ ]]; then \
	    echo "ci: $$step not run, the lane did not place"; failed=$$((failed + 1)); continue; \
	  fi; \
	  if $(MAKE) --no-print-directory $$step PLACE_REPAIR_TIMING=0; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
	    [[ $$step == lane-place ]] && placed=0; \
	  fi; \
	done; \
	echo "ci: $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	[[ $$failed == 0 ]]

# Sign-off of every level from a clean checkout. It needs the routed databases, which the
# flow does not build yet, so it fails at the first missing stage.

.PHONY: signoff
signoff:
	$(MAKE) lane-place top-place
	$(MAKE) lane-final
	$(SIGNOFF) signoff/pimc_lane.toml
	$(MAKE) lane-views LANE_VIEW_SOURCE=6_final
	$(MAKE) top-final
	$(SIGNOFF) signoff/pimc_top.toml

.PHONY: clean
clean:
	rm -rf $(BUILD)/pimc_lane $(BUILD)/pimc_top $(VIEWS) $(HASHES)
