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
export LANE_VIEWS := $(ROOT)/$(VIEWS)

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
CTS_SCRIPT_top := $(call settings,top,CTS_SCRIPT)
COMMON := flow/scripts/common.tcl flow/scripts/stage.mk
COMMON_lane := $(COMMON) $(CONFIG_lane) flow/sdc/pimc_lane.sdc
COMMON_top = $(COMMON) $(CONFIG_top) flow/sdc/pimc_top.sdc $(LANE_VIEW_FILES)
FINISH_lane := flow/pimc_lane/finish.mk flow/scripts/late_stage.tcl flow/scripts/port_buffers.tcl flow/scripts/clock_nets.tcl
FINISH_top := flow/pimc_top/finish.mk flow/scripts/late_stage.tcl flow/scripts/port_buffers.tcl flow/scripts/clock_nets.tcl

ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/$(CONFIG_$(1)) WORK_HOME=$(ROOT)/$(BUILD)/$(NAME_$(1)) \
  FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) "DONT_USE_CELLS=$(DONT_USE)"
# The stream-out reads the cell LEFs of every Vt flavour that repair may use, or those cells
# land at the wrong origin in the GDS.
GDS_CELL_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_,L_1x_220121a.lef SL_1x_220121a.lef)
# Placement knobs that may be set on the command line. They enter the stage hashes, so a
# database built with other values is not taken for this one.
TIMING_DRIVEN ?= 1
PLACE_REPAIR_TIMING ?= 1
KNOBS := TIMING_DRIVEN=$(TIMING_DRIVEN) PLACE_REPAIR_TIMING=$(PLACE_REPAIR_TIMING)

STAGE = $(MAKE) -f flow/scripts/stage.mk DESIGN_CONFIG=$(ROOT)/$(CONFIG_$(1)) NUM_CORES=$(NUM_CORES) \
  WORK_HOME=$(ROOT)/$(BUILD)/$(NAME_$(1)) \
  "DONT_USE_CELLS=$(DONT_USE)" $(KNOBS) run

.PHONY: FORCE
FORCE:

# A stage runs again when the content of its inputs changes, whatever their dates. Each stage
# has a hash file that is rewritten only when the hash of its inputs differs. Paths are hashed
# from the checkout's root, so that a build folder serves a checkout laid anywhere.
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) | sed 's|  $(ROOT)/|  |'; echo "$(1)"; } | sha256sum > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "$(@F:.sha=): inputs changed"; fi
endef

# $(1) level, $(2) database written, $(3) script, $(4) database read, $(5) knobs it depends on,
# $(6) further files that it reads
define layout_stage
$(RESULTS_$(1))/$(2).odb: $(HASHES)/$(1)/$(2).sha
	$$(call STAGE,$(1)) SCRIPT=$(3) STAGE=$(2)

$(HASHES)/$(1)/$(2).sha: $(RESULTS_$(1))/$(4) $(3) $$(COMMON_$(1)) $(6) FORCE
	$$(call hash_inputs,$(5))
endef

# Lane synthesis

$(RESULTS_lane)/1_synth.odb: $(HASHES)/lane/1_synth.sha
	$(call ORFS,lane) clean_synth
	$(call ORFS,lane) synth
	cp $(RESULTS_lane)/1_2_yosys.v $(RESULTS_lane)/1_synth.v
	$(call STAGE,lane) SCRIPT=flow/scripts/unit_cells.tcl STAGE=1_unit_cells

$(HASHES)/lane/1_synth.sha: $(SOURCES_lane) $(CONFIG_lane) flow/sdc/pimc_lane.sdc flow/scripts/synth_canonicalize.tcl FORCE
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
$(eval $(call layout_stage,lane,4_cts,flow/scripts/cts.tcl,3_place.odb,$(KNOBS),$(FINISH_lane)))
$(eval $(call layout_stage,lane,5_1_grt,flow/scripts/global_route.tcl,4_cts.odb,,$(FINISH_lane)))
$(eval $(call layout_stage,lane,5_2_route,flow/scripts/detail_route.tcl,5_1_grt.odb,,$(FINISH_lane)))
$(eval $(call layout_stage,lane,5_3_eco,flow/scripts/eco_repair.tcl,5_2_route.odb,,$(FINISH_lane)))
$(eval $(call layout_stage,lane,6_final,flow/scripts/final.tcl,5_3_eco.odb,,$(FINISH_lane)))

# KLayout reads a wire of several points as one polyline, which can end 6 nm short of the last
# segment that the database draws. wire_ends.py finds those ends in the database and adds their
# metal to the GDS. $(1) results folder
WIRE_ENDS := flow/scripts/wire_ends.py
define wire_ends
	openroad -python -no_splash -exit $(WIRE_ENDS) find $(1)/6_final.odb $(1)/wire_ends.txt
	$(PYTHON_EXE) $(WIRE_ENDS) patch $(1)/6_final.gds $(1)/wire_ends.txt
endef

$(RESULTS_lane)/6_final.gds: $(RESULTS_lane)/6_final.odb $(WIRE_ENDS)
	$(call ORFS,lane) do-gds "SC_LEF=$(GDS_CELL_LEFS)"
	$(call wire_ends,$(RESULTS_lane))

.PHONY: lane-synth lane-floorplan lane-place lane-gplace lane-chains lane-cts lane-grt lane-route lane-final
lane-synth: $(RESULTS_lane)/1_synth.odb
lane-cts: $(RESULTS_lane)/4_cts.odb
lane-grt: $(RESULTS_lane)/5_1_grt.odb
lane-route: $(RESULTS_lane)/5_2_route.odb
lane-final: $(RESULTS_lane)/6_final.gds
lane-floorplan: $(RESULTS_lane)/2_3_scan.odb
lane-gplace: $(RESULTS_lane)/3_1_gplace.odb
lane-chains: $(RESULTS_lane)/3_3_chains.odb
lane-place: $(RESULTS_lane)/3_place.odb

# Lane views for the top
# Always from the routed lane: one openroad session per corner, from the flow SDC without its
# driving cell, and the lane's GDS, which the top's GDS merges. Every top layout stage hashes
# these files: a new lane can leave the top's floorplan unchanged, but not its timing.

VIEW_CORNERS := slow typical fast
LANE_VIEW_FILES := $(addprefix $(VIEWS)/pimc_lane,.lef _slow.lib _typical.lib _fast.lib .gds)

$(LANE_VIEW_FILES) &: $(HASHES)/lane/views.sha
	@mkdir -p $(VIEWS)
	for corner in $(VIEW_CORNERS); do \
	  $(call STAGE,lane) SCRIPT=flow/scripts/views.tcl STAGE=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_SOURCE=6_final VIEW_DIR=$(ROOT)/$(VIEWS) LANE_VIEW=1; \
	done
	cp $(RESULTS_lane)/6_final.gds $(VIEWS)/pimc_lane.gds

$(HASHES)/lane/views.sha: $(RESULTS_lane)/6_final.odb $(RESULTS_lane)/6_final.gds flow/scripts/views.tcl \
    $(COMMON_lane) FORCE
	$(call hash_inputs,6_final)

.PHONY: lane-views
lane-views: $(VIEWS)/pimc_lane.lef

# Top synthesis
# The lane is a black box here, so this needs no lane views.

$(RESULTS_top)/1_synth.v: $(HASHES)/top/1_synth.sha
	$(call ORFS,top) clean_synth
	$(call ORFS,top) $(ROOT)/$(RESULTS_top)/1_2_yosys.v
	python3 flow/scripts/strip_parameters.py pimc_lane $(RESULTS_top)/1_2_yosys.v $@

$(HASHES)/top/1_synth.sha: $(SOURCES_top) $(CONFIG_top) flow/sdc/pimc_top.sdc flow/scripts/strip_parameters.py flow/scripts/synth_canonicalize.tcl FORCE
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
$(eval $(call layout_stage,top,4_cts,$(CTS_SCRIPT_top),3_place.odb,$(KNOBS),$(FINISH_top)))
$(eval $(call layout_stage,top,5_1_grt,flow/scripts/global_route.tcl,4_cts.odb,,$(FINISH_top)))
$(eval $(call layout_stage,top,5_2_route,flow/scripts/detail_route.tcl,5_1_grt.odb,,$(FINISH_top)))
$(eval $(call layout_stage,top,5_3_eco,flow/scripts/eco_repair.tcl,5_2_route.odb,,$(FINISH_top)))
$(eval $(call layout_stage,top,6_final,flow/scripts/final.tcl,5_3_eco.odb,,$(FINISH_top)))

$(RESULTS_top)/6_final.gds: $(RESULTS_top)/6_final.odb $(LANE_VIEW_FILES) $(WIRE_ENDS)
	$(call ORFS,top) do-gds "SC_LEF=$(GDS_CELL_LEFS)"
	$(call wire_ends,$(RESULTS_top))

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final
top-synth: $(RESULTS_top)/1_synth.v
top-cts: $(RESULTS_top)/4_cts.odb
top-grt: $(RESULTS_top)/5_1_grt.odb
top-route: $(RESULTS_top)/5_2_route.odb
top-final: $(RESULTS_top)/6_final.gds
top-floorplan: $(RESULTS_top)/2_3_scan.odb
top-place: $(RESULTS_top)/3_place.odb

# Hand-off views of both levels: GDS, LEF, Liberty per corner, netlist, SPEF per corner and the
# SDC of each mode. The kit has one set of extraction rules, so the three SPEF files are the same
# extraction under each corner's name. MANIFEST lists the files and the databases left in build/.

HANDOFF := $(BUILD)/handoff
MODES := func shift

# $(1) level, $(2) results folder, $(3) hand-off folder, $(4) work folder when not the A0 one
define handoff_common
	cp $(2)/6_final.gds $(3)/$(NAME_$(1)).gds
	cp $(2)/6_final.v $(3)/$(NAME_$(1)).v
	for corner in $(VIEW_CORNERS); do cp $(2)/6_final.spef $(3)/$(NAME_$(1))_$$corner.spef; done
	for mode in $(MODES); do \
	  $(call STAGE,$(1)) SCRIPT=flow/scripts/handoff_sdc.tcl STAGE=handoff_sdc_$$mode \
	    $(if $(4),WORK_HOME=$(ROOT)/$(4)) \
	    HANDOFF_MODE_SDC=$(ROOT)/flow/sdc/$(NAME_$(1))_$$mode.sdc HANDOFF_OUT=$(ROOT)/$(3)/$(NAME_$(1))_$$mode.sdc; \
	done
	{ echo "# $(NAME_$(1)) hand-off, written by make from the final database"; \
	  (cd $(3) && ls -1 | grep -v MANIFEST | sed 's/^/view      /'); \
	  ls -1 $(2)/*.odb | sed 's|^|database  |'; } > $(3)/MANIFEST
endef

.PHONY: handoff lane-handoff top-handoff
handoff: lane-handoff top-handoff

lane-handoff: $(RESULTS_lane)/6_final.gds lane-views
	@mkdir -p $(HANDOFF)/pimc_lane
	cp $(VIEWS)/pimc_lane.lef $(VIEWS)/pimc_lane_*.lib $(HANDOFF)/pimc_lane/
	$(call handoff_common,lane,$(RESULTS_lane),$(HANDOFF)/pimc_lane)

top-handoff: $(RESULTS_top)/6_final.gds
	@mkdir -p $(HANDOFF)/pimc_top
	for corner in $(VIEW_CORNERS); do \
	  $(call STAGE,top) SCRIPT=flow/scripts/views.tcl STAGE=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_SOURCE=6_final VIEW_DIR=$(ROOT)/$(HANDOFF)/pimc_top TIMING_VIEW=1; \
	done
	$(call handoff_common,top,$(RESULTS_top),$(HANDOFF)/pimc_top)

# Checks
# CHECKED names the lane database that the checks read.

CHECKED ?= 3_place

.PHONY: lane-check top-check check-floorplan top-check-floorplan
lane-check: $(RESULTS_lane)/$(CHECKED).odb
	$(call STAGE,lane) SCRIPT=flow/scripts/check_stage.tcl STAGE=check_$(CHECKED) CHECK_DATABASE=$(CHECKED).odb

top-check: $(RESULTS_top)/3_place.odb
	$(call STAGE,top) SCRIPT=flow/scripts/check_stage.tcl STAGE=check_3_place CHECK_DATABASE=3_place.odb

check-floorplan: $(RESULTS_lane)/$(CHECKED).odb
	python3 scripts/check_floorplan.py --config $(CONFIG_lane) --database $(RESULTS_lane)/$(CHECKED).odb

top-check-floorplan: $(RESULTS_top)/3_place.odb
	python3 scripts/check_floorplan.py --config $(CONFIG_top) --database $(RESULTS_top)/3_place.odb

# CI subset: lock, design, bench, mutants and coverage of both levels; the lane placed without
# setup repair, with its gates; the early sign-off run of both levels. The three groups run side
# by side (scripts/ci.sh), and CI's global placement is not timing-driven.

SIGNOFF := signoff run -j $(NUM_CORES)
DESIGN_CHECKS := lock,design,bench,mutants,coverage

.PHONY: ci top-design lane-design lane-early top-early
top-design:
	$(SIGNOFF) signoff/pimc_top.toml --only $(DESIGN_CHECKS) --out $(BUILD)/signoff/pimc_top.design

lane-design:
	$(SIGNOFF) signoff/pimc_lane.toml --only $(DESIGN_CHECKS) --out $(BUILD)/signoff/pimc_lane.design

lane-early: $(RESULTS_lane)/$(CHECKED).odb
	$(SIGNOFF) signoff/pimc_lane.toml --early $(RESULTS_lane)/$(CHECKED).odb --out $(BUILD)/signoff/pimc_lane.early

top-early: $(RESULTS_top)/1_synth.v
	$(SIGNOFF) signoff/pimc_top.toml --early $(RESULTS_top)/1_synth.v --out $(BUILD)/signoff/pimc_top.early

# C0's lane: its design file and the held bench on the C0 RTL, against the model's B1 cases
.PHONY: c0-design
c0-design:
	$(MAKE) -f eco/c0.mk c0-cases
	$(SIGNOFF) signoff/pimc_lane_c0.toml --only lock,design,bench --out $(BUILD)/signoff/pimc_lane_c0.design

ci:
	bash scripts/ci.sh

# Own checks on the final databases, for what the sign-off command does not judge

FINAL_lane := $(RESULTS_lane)/6_final.odb
OWN_STEPS := slvt-share utilization channel-width ir-share flat-timing scan-lane scan-top \
  four-state rails
FINAL_top := $(RESULTS_top)/6_final.odb
TARGETS := python3 scripts/check_targets.py

.PHONY: own-checks slvt-share utilization channel-width spare-report ir-share flat-timing \
  scan-lane scan-top four-state rails
own-checks: $(OWN_STEPS)

scan-lane: $(FINAL_lane)
	python3 scripts/scan_shift.py $(RESULTS_lane)/6_final.v pimc_lane --work $(BUILD)/scan/pimc_lane

scan-top: $(FINAL_top)
	python3 scripts/scan_shift.py $(RESULTS_top)/6_final.v pimc_top --work $(BUILD)/scan/pimc_top

rails: $(RESULTS_lane)/2_2_power.odb $(RESULTS_top)/2_2_power.odb
	for database in $^; do \
	  RAILS_DATABASE=$$database openroad -no_splash -exit flow/scripts/check_rails.tcl || exit 1; \
	done

four-state:
	python3 scripts/four_state.py --work $(BUILD)/scan/four_state

slvt-share: $(FINAL_lane) $(FINAL_top)
	$(TARGETS) slvt_share --database $(FINAL_lane) --database $(FINAL_top)

utilization: $(FINAL_lane)
	$(TARGETS) utilization --database $(FINAL_lane)

channel-width: $(FINAL_top)
	$(TARGETS) channel_width --database $(FINAL_top)

# spare-report, for both revisions, is in eco/b1.mk

ir-share:
	$(TARGETS) ir_share --report $(BUILD)/signoff/pimc_lane/report.json --report $(BUILD)/signoff/pimc_top/report.json

flat-timing: $(FINAL_lane) $(FINAL_top)
	python3 scripts/flat_timing.py --top $(RESULTS_top) --lane $(RESULTS_lane) \
	  --signoff $(BUILD)/signoff/pimc_top/report.json --out $(BUILD)/flat

# Sign-off of every level and both revisions from a clean checkout: both levels of A0 to GDS, the
# release run of each, the hand-off views and the own checks, then B1 cut from A0 with its
# bench, XOR, sign-off runs, own checks and hand-off. Every step runs, in phases whose steps run
# side by side (scripts/signoff_all.sh), and the last lines count them. A0 is the release, so its
# two levels are judged with the release bars (--release: nothing may be open); the release run
# holds every check of a whole run.

.PHONY: signoff lane-signoff top-signoff
lane-signoff: $(RESULTS_lane)/6_final.gds
	$(SIGNOFF) signoff/pimc_lane.toml --release --out $(BUILD)/signoff/pimc_lane

top-signoff: $(RESULTS_top)/6_final.gds
	$(SIGNOFF) signoff/pimc_top.toml --release --out $(BUILD)/signoff/pimc_top

signoff:
	bash scripts/signoff_all.sh

# B1 stepping: patched RTL, its cases and bench
include eco/b1.mk

.PHONY: clean
clean:
	rm -rf $(BUILD)/pimc_lane $(BUILD)/pimc_top $(VIEWS) $(HASHES)
