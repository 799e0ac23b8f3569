# B1 stepping: the patched lane RTL and the bench on it against the model's B1 mode

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

B1_WORK := build/b1
B1_RTL := $(B1_WORK)/rtl
B1_CASES := $(B1_WORK)/cases
B1_BENCH := $(B1_WORK)/bench
B1_PATCH := eco/b1.patch
B1_PERIOD_NS := 1.017
B1_JOBS ?= 4

# The RTL instantiates two kit cells, which the bench takes from local stand-ins
B1_STANDIN := tb/kit_cells.sv

B1_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
B1_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
B1_GENERATOR := tests/gen_cases.py $(wildcard model/*.py)
B1_TESTS = $(shell python3 -c 'import sys; sys.path.insert(0, "tests"); import gen_cases as g; print(*g.CASES)')

VERILATE = verilator --binary --timing -Wno-fatal -j $(B1_JOBS) --top-module pimc_tb -Mdir $(1) \
  $(B1_STANDIN) $(2)/models/*.sv $(patsubst rtl/%,$(2)/%,$(B1_RTL_FILES)) $(B1_BENCH_FILES)

.PHONY: b1-rtl b1-cases b1-bench b1-bench-a0

# Patched RTL. Fuzz 0 and no reject files, so a patch that no longer fits stops here.
b1-rtl: $(B1_RTL)/.patched

$(B1_RTL)/.patched: $(wildcard rtl/*.sv rtl/models/*.sv) $(B1_PATCH)
	rm -rf $(B1_RTL)
	mkdir -p $(B1_WORK)
	cp -r rtl $(B1_RTL)
	patch -d $(B1_RTL) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $(B1_PATCH)
	touch $@

# Cases from the model in its B1 mode, every A0 run and the B1 runs
b1-cases: $(B1_CASES)/.generated

$(B1_CASES)/.generated: $(B1_GENERATOR)
	rm -rf $(B1_CASES)
	python3 tests/gen_cases.py --b1 --out $(B1_CASES) | tee $(B1_WORK)/cases.log
	touch $@

$(B1_BENCH)/b1/Vpimc_tb: $(B1_RTL)/.patched $(B1_STANDIN) $(B1_BENCH_FILES)
	rm -rf $(@D) && mkdir -p $(B1_BENCH)
	$(call VERILATE,$(@D),$(B1_RTL)) > $(B1_BENCH)/b1.build.log 2>&1

$(B1_BENCH)/a0/Vpimc_tb: $(wildcard rtl/*.sv rtl/models/*.sv) $(B1_STANDIN) $(B1_BENCH_FILES)
	rm -rf $(@D) && mkdir -p $(B1_BENCH)
	$(call VERILATE,$(@D),rtl) > $(B1_BENCH)/a0.build.log 2>&1

# $(1) binary, $(2) log folder. Every case that the generator knows runs, so a missing folder
# fails its run, and the line at the end counts them.
define b1_run_cases
	@rm -rf $(2) && mkdir -p $(2)
	@[[ -n "$(B1_TESTS)" ]] || { echo "no case names from tests/gen_cases.py"; exit 1; }
	@passed=0; failed=0; \
	for name in $(B1_TESTS); do \
	  if $(1) +test=$$name +cases=$(B1_CASES) +period_ns=$(B1_PERIOD_NS) > $(2)/$$name.log 2>&1 \
	      && grep -q '^BENCH PASS' $(2)/$$name.log; then \
	    passed=$$((passed + 1)); echo "$$name: BENCH PASS"; \
	  else \
	    failed=$$((failed + 1)); echo "$$name: BENCH FAIL ($$(grep -m1 -E 'mismatch|error' $(2)/$$name.log || true))"; \
	  fi; \
	done; \
	echo "$(2): $$passed passed, $$failed failed"; \
	echo "$$failed" > $(2)/failed
endef

b1-bench: $(B1_BENCH)/b1/Vpimc_tb $(B1_CASES)/.generated
	$(call b1_run_cases,$(B1_BENCH)/b1/Vpimc_tb,$(B1_BENCH)/b1.runs)
	@[[ $$(cat $(B1_BENCH)/b1.runs/failed) == 0 ]]

# The B1 cases on the A0 RTL. The rounding and clip flag runs must fail there, or the cases do
# not see the change. The clip-flag segments run in clip and the rounding ones in taps.
b1-bench-a0: $(B1_BENCH)/a0/Vpimc_tb $(B1_CASES)/.generated
	$(call b1_run_cases,$(B1_BENCH)/a0/Vpimc_tb,$(B1_BENCH)/a0.runs)
	@for name in clip taps; do \
	  if grep -q '^BENCH PASS' $(B1_BENCH)/a0.runs/$$name.log; then echo "$$name passes on A0"; exit 1; fi; \
	  grep -q '^BENCH FAIL' $(B1_BENCH)/a0.runs/$$name.log || { echo "$$name did not run on A0"; exit 1; }; \
	done
	@echo "b1-bench-a0: clip and taps fail on A0 as they must"

# Mutants of the changed code (eco/b1_mutants.py): each must fail a case of the bench on the
# patched RTL. b1-mutants-bad adds one that changes nothing, and passes only if the check fails.
.PHONY: b1-mutants b1-mutants-bad
b1-mutants: $(B1_RTL)/.patched $(B1_CASES)/.generated
	python3 eco/b1_mutants.py --rtl $(B1_RTL) --cases $(B1_CASES) --work $(B1_WORK)/mutants --jobs $(B1_JOBS)

b1-mutants-bad: $(B1_RTL)/.patched $(B1_CASES)/.generated
	@if python3 eco/b1_mutants.py --rtl $(B1_RTL) --cases $(B1_CASES) --work $(B1_WORK)/mutants_bad \
	    --jobs $(B1_JOBS) --add-noop; then echo "b1-mutants-bad: the check passed with a mutant that changes nothing"; exit 1; fi
	@echo "b1-mutants-bad: the check fails on a mutant that changes nothing, as it must"

# B1 synthesis, lane, top, layer XOR and sign-off
# The lane is cut from A0's routed database and the top keeps A0's database, so only the lane's
# views and the merged GDS are new at the top. Each step reruns when the content of its inputs
# changes, as the main flow's stages do.

B1_HASHES := $(B1_WORK)/hash
B1_SYNTH := $(B1_WORK)/synth
B1_LANE := $(B1_WORK)/lane
B1_VIEWS := $(B1_WORK)/views
B1_TOP := $(B1_WORK)/top
B1_XOR := $(B1_WORK)/xor
B1_SYNTH_RESULTS := $(B1_SYNTH)/results/asap7/pimc_lane/base
B1_LANE_RESULTS := $(B1_LANE)/results/asap7/pimc_lane/base
B1_TOP_RESULTS := $(B1_TOP)/results/asap7/pimc_top/base

# A0 databases that B1 starts from
B1_A0_LANE ?= $(RESULTS_lane)
B1_A0_TOP ?= $(RESULTS_top)

# A0's databases are read as they stand, so they are hashed here rather than made prerequisites:
# B1 must never ask make to rebuild a stage of A0. $(1) A0 files, $(2) further text.
define b1_hash_inputs
	@mkdir -p $(@D)
	@for file in $(1); do [[ -f $$file ]] || { echo "$(@F:.sha=): $$file is missing"; exit 1; }; done
	@{ sha256sum $(1) $(filter-out FORCE,$^) | sed 's|  $(ROOT)/|  |'; echo "$(2)"; } | sha256sum > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "$(@F:.sha=): inputs changed"; fi
endef

# $(1) level, $(2) work folder
B1_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/$(CONFIG_$(1)) WORK_HOME=$(ROOT)/$(2) \
  FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) "DONT_USE_CELLS=$(DONT_USE)"
B1_STAGE = $(MAKE) -f flow/scripts/stage.mk DESIGN_CONFIG=$(ROOT)/$(CONFIG_$(1)) NUM_CORES=$(NUM_CORES) \
  WORK_HOME=$(ROOT)/$(2) "DONT_USE_CELLS=$(DONT_USE)" run

.PHONY: b1-synth b1-lane b1-top b1-xor b1-xor-bad b1-cuts b1-cuts-bad b1-signoff b1-lane-signoff b1-top-signoff

# Synthesis of the patched lane
# The lane's config takes its sources from the lane's design file unless VERILOG_FILES is given,
# so the patched copies are passed on the command line.
B1_LANE_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pimc_lane.json"))["files"]))')
B1_SYNTH_FILES := $(patsubst rtl/%,$(B1_RTL)/%,$(B1_LANE_FILES))

b1-synth: $(B1_SYNTH_RESULTS)/1_synth.v

$(B1_SYNTH_FILES): $(B1_RTL)/.patched ;

$(B1_SYNTH_RESULTS)/1_synth.v: $(B1_HASHES)/synth.sha
	$(call B1_ORFS,lane,$(B1_SYNTH)) clean_synth
	$(call B1_ORFS,lane,$(B1_SYNTH)) synth "VERILOG_FILES=$(addprefix $(ROOT)/,$(B1_SYNTH_FILES))"
	cp $(B1_SYNTH_RESULTS)/1_2_yosys.v $@

$(B1_HASHES)/synth.sha: $(B1_SYNTH_FILES) $(CONFIG_lane) flow/sdc/pimc_lane.sdc flow/scripts/synth_canonicalize.tcl FORCE
	$(call hash_inputs,$(DONT_USE))

# Lane ECO
# B1_ROUTE_SCRIPT is the stage that edits A0's lane and routes the changed nets, writing b1.odb,
# b1.def, b1.v and b1.spef; B1_ROUTE_FILES are the files it reads. The outputs take the final
# stage's names, so that the GDS and view steps read them as they read A0's. A metal-only change
# keeps the constraints, so the SDC is A0's.
B1_ROUTE_SCRIPT ?= flow/scripts/eco_b1_route.tcl
B1_ROUTE_FILES ?= flow/scripts/eco_b1.tcl flow/scripts/boxes.tcl flow/scripts/eco_b1_scratch.tcl flow/scripts/eco_b1_nets.tcl flow/scripts/eco_b1_access.py \
  eco/b1_layers.py eco/b1_timing.tcl scripts/check_targets.py

b1-lane: $(B1_LANE_RESULTS)/6_final.gds $(B1_VIEWS)/pimc_lane.lef

$(B1_LANE_RESULTS)/6_final.odb: $(B1_HASHES)/lane.sha
	rm -rf $(B1_LANE)
	B1_BASE_ODB=$(ROOT)/$(B1_A0_LANE)/6_final.odb $(call B1_STAGE,lane,$(B1_LANE)) \
	  SCRIPT=$(B1_ROUTE_SCRIPT) STAGE=eco_b1
	for kind in def v spef; do mv $(B1_LANE_RESULTS)/b1.$$kind $(B1_LANE_RESULTS)/6_final.$$kind; done
	cp $(B1_A0_LANE)/6_final.sdc $(B1_LANE_RESULTS)/6_final.sdc
	mv $(B1_LANE_RESULTS)/b1.odb $@

$(B1_HASHES)/lane.sha: $(B1_ROUTE_SCRIPT) $(B1_ROUTE_FILES) $(COMMON_lane) $(FINISH_lane) FORCE
	$(call b1_hash_inputs,$(B1_A0_LANE)/6_final.odb $(B1_A0_LANE)/6_final.sdc,$(B1_ROUTE_SCRIPT))

$(addprefix $(B1_LANE_RESULTS)/6_final.,def v spef sdc): $(B1_LANE_RESULTS)/6_final.odb ;

# The merge writes its log into the flow's log folder, which must exist beforehand.
$(B1_LANE_RESULTS)/6_final.gds: $(B1_LANE_RESULTS)/6_final.odb $(WIRE_ENDS)
	mkdir -p $(B1_LANE)/logs/asap7/pimc_lane/base
	$(call B1_ORFS,lane,$(B1_LANE)) do-gds "SC_LEF=$(GDS_CELL_LEFS)"
	$(call wire_ends,$(B1_LANE_RESULTS))

# Lane views, by A0's rule: one session a corner, and the lane's GDS beside them
B1_VIEW_FILES := $(addprefix $(B1_VIEWS)/pimc_lane,.lef _slow.lib _typical.lib _fast.lib .gds)

$(B1_VIEW_FILES) &: $(B1_HASHES)/views.sha
	@mkdir -p $(B1_VIEWS)
	for corner in $(VIEW_CORNERS); do \
	  $(call B1_STAGE,lane,$(B1_LANE)) SCRIPT=flow/scripts/views.tcl STAGE=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_SOURCE=6_final VIEW_DIR=$(ROOT)/$(B1_VIEWS) LANE_VIEW=1; \
	done
	cp $(B1_LANE_RESULTS)/6_final.gds $(B1_VIEWS)/pimc_lane.gds

$(B1_HASHES)/views.sha: $(B1_LANE_RESULTS)/6_final.odb $(B1_LANE_RESULTS)/6_final.spef \
    $(B1_LANE_RESULTS)/6_final.gds flow/scripts/views.tcl $(COMMON_lane) FORCE
	$(call hash_inputs,6_final)

# Top
# No top cell changes: A0's top DEF is merged again with the B1 lane's LEF and GDS. A0's top
# database is copied beside it as B1's, since sign-off's frozen check refuses to compare a
# database with itself.
b1-top: $(B1_TOP_RESULTS)/6_final.gds

$(B1_TOP_RESULTS)/6_final.gds: $(B1_HASHES)/top.sha
	rm -rf $(B1_TOP)
	mkdir -p $(B1_TOP_RESULTS) $(B1_TOP)/logs/asap7/pimc_top/base
	cp $(B1_A0_TOP)/6_final.def $(B1_TOP_RESULTS)/6_final.def
	cp $(B1_A0_TOP)/6_final.odb $(B1_TOP_RESULTS)/6_final.odb
	$(call B1_ORFS,top,$(B1_TOP)) do-gds "SC_LEF=$(GDS_CELL_LEFS)" LANE_VIEWS=$(ROOT)/$(B1_VIEWS)
	openroad -python -no_splash -exit $(WIRE_ENDS) find $(B1_A0_TOP)/6_final.odb $(B1_TOP_RESULTS)/wire_ends.txt
	$(PYTHON_EXE) $(WIRE_ENDS) patch $(B1_TOP_RESULTS)/6_final.gds $(B1_TOP_RESULTS)/wire_ends.txt

$(B1_HASHES)/top.sha: $(B1_VIEW_FILES) $(CONFIG_top) flow/pimc_top/finish.mk FORCE
	$(call b1_hash_inputs,$(B1_A0_TOP)/6_final.def $(B1_A0_TOP)/6_final.odb,$(B1_VIEWS))

# Layer XOR of each level against A0, device layers and M1. Both levels run before the verdict.
# b1-xor-bad compares copies of the B1 GDS with one spare moved by a site, and passes only if
# both comparisons fail.
B1_XOR_lane := --a-gds $(B1_A0_LANE)/6_final.gds --b-gds $(B1_LANE_RESULTS)/6_final.gds --cell pimc_lane \
  --def $(B1_LANE_RESULTS)/6_final.def
B1_XOR_top := --a-gds $(B1_A0_TOP)/6_final.gds --b-gds $(B1_TOP_RESULTS)/6_final.gds --cell pimc_top \
  --def $(B1_TOP_RESULTS)/6_final.def

# $(1) report suffix, $(2) further options with LEVEL for the level's name
define b1_xor_levels
	@mkdir -p $(B1_XOR)
	@failed=0; \
	for level in lane top; do \
	  case $$level in lane) options="$(B1_XOR_lane)";; top) options="$(B1_XOR_top)";; esac; \
	  python3 eco/b1_xor.py $$options $(subst LEVEL,$${level},$(2)) \
	    --report $(B1_XOR)/pimc_$${level}$(1).txt || failed=$$((failed + 1)); \
	done; \
	[[ $$failed == 0 ]]
endef

b1-xor: $(B1_LANE_RESULTS)/6_final.gds $(B1_TOP_RESULTS)/6_final.gds
	$(call b1_xor_levels,,)

b1-xor-bad: $(B1_LANE_RESULTS)/6_final.gds $(B1_TOP_RESULTS)/6_final.gds
	$(call b1_xor_levels,_bad,--make-bad-input $(B1_XOR)/pimc_LEVEL_bad.gds)

# V1 cuts of the lane against A0's: every new cut inside A0's M1, and M1 equal to A0's, with the
# changes under M1 listed by net. The sign-off's frozen check excepts nets on the strength of
# this one. b1-cuts-bad adds a cut off M1 to a copy of the B1 GDS and passes only if the check
# fails on it.
B1_CUTS := --a-gds $(B1_A0_LANE)/6_final.gds
B1_CUTS_BAD := $(B1_XOR)/pimc_lane_cuts_bad.gds

b1-cuts: $(B1_LANE_RESULTS)/6_final.gds
	@mkdir -p $(B1_XOR)
	$(PYTHON_EXE) eco/b1_cuts.py $(B1_CUTS) --b-gds $< --report $(B1_XOR)/pimc_lane_cuts.txt \
	  --a-def $(B1_A0_LANE)/6_final.def --b-def $(B1_LANE_RESULTS)/6_final.def

b1-cuts-bad: $(B1_LANE_RESULTS)/6_final.gds
	@mkdir -p $(B1_XOR)
	$(PYTHON_EXE) eco/b1_cuts.py $(B1_CUTS) --b-gds $< --make-bad-input $(B1_CUTS_BAD)
	! $(PYTHON_EXE) eco/b1_cuts.py $(B1_CUTS) --b-gds $(B1_CUTS_BAD) --report $(B1_XOR)/pimc_lane_cuts_bad.txt

# Sign-off of both levels with the release bars, the lane first, since the top reads its report.
# Both run, and the last line counts them.
b1-lane-signoff: $(B1_LANE_RESULTS)/6_final.gds $(B1_SYNTH_RESULTS)/1_synth.v $(B1_CASES)/.generated
	$(SIGNOFF) signoff/pimc_lane_b1.toml --release --out $(BUILD)/signoff/pimc_lane_b1

b1-top-signoff: $(B1_TOP_RESULTS)/6_final.gds $(B1_RTL)/.patched $(B1_CASES)/.generated
	$(SIGNOFF) signoff/pimc_top_b1.toml --release --out $(BUILD)/signoff/pimc_top_b1

# $(1) name for the log lines, $(2) targets. Every target runs, and the last line counts them.
define b1_steps
	@passed=0; failed=0; \
	for step in $(2); do \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "$(1): $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "$(1): $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[[ $$failed == 0 ]]
endef

b1-signoff:
	$(call b1_steps,b1-signoff,b1-lane-signoff b1-top-signoff)

# Own checks on B1: scan shift of the lane's chains, flat timing of A0's top with the B1 lane, and
# the four-state simulation of the patched RTL. The top's netlist is A0's, so its own chains are
# those that scan-top shifts.
.PHONY: b1-scan b1-flat-timing b1-four-state b1-own b1-handoff

b1-scan: $(B1_LANE_RESULTS)/6_final.odb
	python3 scripts/scan_shift.py $(B1_LANE_RESULTS)/6_final.v pimc_lane --work $(B1_WORK)/scan/pimc_lane

b1-flat-timing: $(B1_LANE_RESULTS)/6_final.odb
	python3 scripts/flat_timing.py --top $(B1_A0_TOP) --lane $(B1_LANE_RESULTS) \
	  --signoff $(BUILD)/signoff/pimc_top_b1/report.json --out $(B1_WORK)/flat

b1-four-state: $(B1_RTL)/.patched
	python3 scripts/four_state.py --rtl $(B1_RTL) --work $(B1_WORK)/scan/four_state

b1-own:
	$(call b1_steps,b1-own,b1-scan b1-flat-timing b1-four-state)

# Hand-off of B1. The lane's views come from the B1 lane. The top's database is A0's, so its
# netlist, SPEF and SDC are A0's, its Liberty is written again with the B1 lane's views, and its
# GDS is the B1 merge.
b1-handoff: $(B1_LANE_RESULTS)/6_final.gds $(B1_VIEW_FILES) $(B1_TOP_RESULTS)/6_final.gds
	@mkdir -p $(HANDOFF)/b1/pimc_lane $(HANDOFF)/b1/pimc_top
	cp $(B1_VIEWS)/pimc_lane.lef $(B1_VIEWS)/pimc_lane_*.lib $(HANDOFF)/b1/pimc_lane/
	$(call handoff_common,lane,$(B1_LANE_RESULTS),$(HANDOFF)/b1/pimc_lane,$(B1_LANE))
	for corner in $(VIEW_CORNERS); do \
	  $(call STAGE,top) SCRIPT=flow/scripts/views.tcl STAGE=views_b1_$$corner LANE_VIEWS=$(ROOT)/$(B1_VIEWS) \
	    VIEW_CORNER=$$corner VIEW_SOURCE=6_final VIEW_DIR=$(ROOT)/$(HANDOFF)/b1/pimc_top TIMING_VIEW=1; \
	done
	$(call handoff_common,top,$(B1_A0_TOP),$(HANDOFF)/b1/pimc_top)
	cp $(B1_TOP_RESULTS)/6_final.gds $(HANDOFF)/b1/pimc_top/pimc_top.gds

# Spares of both levels in both revisions. The B1 top is A0's database with the B1 lane's views.
.PHONY: spare-report
spare-report: $(FINAL_lane) $(FINAL_top) $(B1_LANE_RESULTS)/6_final.odb
	@mkdir -p $(HANDOFF)
	$(TARGETS) spare_report --database $(FINAL_lane) --revision A0 --database $(FINAL_top) --revision A0 \
	  --database $(B1_LANE_RESULTS)/6_final.odb --revision B1 --database $(B1_A0_TOP)/6_final.odb --revision B1 \
	  --report $(HANDOFF)/spare_report.rst
