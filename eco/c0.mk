# C0 revision: lane registers without a synchronous reset, on top of B1's two changes.
# Run as make -f eco/c0.mk TARGET from the project root.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

C0_WORK := build/c0
C0_RTL := $(C0_WORK)/rtl
C0_CASES := $(C0_WORK)/cases
C0_BENCH := $(C0_WORK)/bench
C0_PERIOD_NS := 1.017
C0_JOBS ?= 4

C0_FILES := $(wildcard rtl/c0/*.sv)
C0_STANDIN := tb/kit_cells.sv
C0_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
C0_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
C0_TESTS = $(shell python3 -c 'import sys; sys.path.insert(0, "tests"); import gen_cases as g; print(*g.CASES)')

VERILATE = verilator --binary --timing -Wno-fatal -j $(C0_JOBS) --top-module pimc_tb -Mdir $(1) \
  $(C0_STANDIN) $(2)/models/*.sv $(patsubst rtl/%,$(2)/%,$(C0_RTL_FILES)) $(C0_BENCH_FILES)

.PHONY: c0-rtl c0-cases c0-bench c0-four-state c0-flops c0-bad c0-bench-bad c0-four-state-bad \
  c0-floor-case c0-floor-case-bad

# RTL: B1's patch on a copy of rtl/, then the C0 files over it. Every file that the patch
# changes must have a C0 copy, so that rtl/ with rtl/c0 swapped in is the same design.
c0-rtl: $(C0_RTL)/.swapped

$(C0_RTL)/.swapped: $(wildcard rtl/*.sv rtl/models/*.sv) eco/b1.patch $(C0_FILES)
	rm -rf $(C0_RTL)
	mkdir -p $(C0_WORK)
	cp -r rtl $(C0_RTL)
	rm -rf $(C0_RTL)/c0
	patch -d $(C0_RTL) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < eco/b1.patch
	for file in $$(sed -n 's|^+++ b/||p' eco/b1.patch); do \
	  [[ -f rtl/c0/$$file ]] || { echo "rtl/c0/$$file is missing, B1 changes it"; exit 1; }; \
	done
	cp $(C0_FILES) $(C0_RTL)/
	touch $@

c0-cases: $(C0_CASES)/.generated

$(C0_CASES)/.generated: tests/gen_cases.py $(wildcard model/*.py)
	rm -rf $(C0_CASES)
	mkdir -p $(C0_WORK)
	python3 tests/gen_cases.py --b1 --out $(C0_CASES) | tee $(C0_WORK)/cases.log
	touch $@

$(C0_BENCH)/c0/Vpimc_tb: $(C0_RTL)/.swapped $(C0_STANDIN) $(C0_BENCH_FILES)
	rm -rf $(@D) && mkdir -p $(C0_BENCH)
	$(call VERILATE,$(@D),$(C0_RTL)) > $(C0_BENCH)/c0.build.log 2>&1

# $(1) binary, $(2) log folder, $(3) further plusargs. Every case that the generator knows runs.
define c0_run_cases
	@rm -rf $(2) && mkdir -p $(2)
	@[[ -n "$(C0_TESTS)" ]] || { echo "no case names from tests/gen_cases.py"; exit 1; }
	@passed=0; failed=0; \
	for name in $(C0_TESTS); do \
	  if $(1) +test=$$name +cases=$(C0_CASES) +period_ns=$(C0_PERIOD_NS) $(3) > $(2)/$$name.log 2>&1 \
	      && grep -q '^BENCH PASS' $(2)/$$name.log; then \
	    passed=$$((passed + 1)); echo "$$name: BENCH PASS"; \
	  else \
	    failed=$$((failed + 1)); echo "$$name: BENCH FAIL ($$(grep -m1 -E 'mismatch|error' $(2)/$$name.log || true))"; \
	  fi; \
	done; \
	echo "$(2): $$passed passed, $$failed failed"; \
	echo "$$failed" > $(2)/failed
endef

# The bench as B1 runs it, then again from random flop contents instead of zeros
C0_SEEDS ?= 1 2 3

c0-bench: $(C0_BENCH)/c0/Vpimc_tb $(C0_CASES)/.generated
	$(call c0_run_cases,$(C0_BENCH)/c0/Vpimc_tb,$(C0_BENCH)/c0.runs,)
	@for seed in $(C0_SEEDS); do \
	  $(MAKE) -f eco/c0.mk --no-print-directory c0-bench-seed SEED=$$seed || exit 1; \
	done
	@[[ $$(cat $(C0_BENCH)/c0.runs/failed) == 0 ]]

.PHONY: c0-bench-seed
c0-bench-seed:
	$(call c0_run_cases,$(C0_BENCH)/c0/Vpimc_tb,$(C0_BENCH)/c0.seed$(SEED).runs,+verilator+rand+reset+2 +verilator+seed+$(SEED))
	@[[ $$(cat $(C0_BENCH)/c0.seed$(SEED).runs/failed) == 0 ]]

c0-four-state: $(C0_RTL)/.swapped
	python3 scripts/four_state.py --rtl $(C0_RTL) --work $(C0_WORK)/four_state

# Flops by register, A0 and C0, counted from the RTL before optimization
c0-flops: $(C0_RTL)/.swapped
	python3 eco/c0_flops.py --rtl rtl --work $(C0_WORK)/flops_a0 --json $(C0_WORK)/flops_a0.json > $(C0_WORK)/flops_a0.txt
	python3 eco/c0_flops.py --rtl $(C0_RTL) --work $(C0_WORK)/flops_c0 --json $(C0_WORK)/flops_c0.json > $(C0_WORK)/flops_c0.txt
	tail -n 1 $(C0_WORK)/flops_a0.txt $(C0_WORK)/flops_c0.txt

# Bad input: the C0 RTL with the reset taken off the output stage's read pointer, a counter
# that must keep it. Both checks must fail on it.
C0_BAD := $(C0_WORK)/bad
C0_BAD_EDIT := python3 -c 'import sys; p = sys.argv[1]; s = open(p).read(); \
  old = "    if (!local_rst_n) begin\n      read_pointer <= '"'"'0;\n    end else if (y_valid) begin"; \
  assert s.count(old) == 1, "read pointer block not found"; \
  open(p, "w").write(s.replace(old, "    if (y_valid) begin"))'

c0-bad: $(C0_BAD)/rtl/.bad

$(C0_BAD)/rtl/.bad: $(C0_RTL)/.swapped
	rm -rf $(C0_BAD)/rtl && mkdir -p $(C0_BAD)
	cp -r $(C0_RTL) $(C0_BAD)/rtl
	$(C0_BAD_EDIT) $(C0_BAD)/rtl/pimc_lane_out.sv
	diff $(C0_RTL)/pimc_lane_out.sv $(C0_BAD)/rtl/pimc_lane_out.sv || true
	touch $@

$(C0_BAD)/bench/Vpimc_tb: $(C0_BAD)/rtl/.bad
	rm -rf $(@D) && mkdir -p $(C0_BAD)
	$(call VERILATE,$(@D),$(C0_BAD)/rtl) > $(C0_BAD)/bench.build.log 2>&1

c0-bench-bad: $(C0_BAD)/bench/Vpimc_tb $(C0_CASES)/.generated
	$(call c0_run_cases,$(C0_BAD)/bench/Vpimc_tb,$(C0_BAD)/bench.runs,)
	@if grep -q '^BENCH PASS' $(C0_BAD)/bench.runs/reset.log; then echo "c0-bench-bad: reset passes on the bad input"; exit 1; fi
	@echo "c0-bench-bad: the reset case fails on the bad input, as it must"

c0-four-state-bad: $(C0_BAD)/rtl/.bad
	@if python3 scripts/four_state.py --rtl $(C0_BAD)/rtl --work $(C0_BAD)/four_state; then \
	  echo "c0-four-state-bad: the check passed on the bad input"; exit 1; fi
	@echo "c0-four-state-bad: the check fails on the bad input, as it must"

# The held bench in Icarus on the netlist that the four-state check elaborates, where an
# unknown output is a mismatch. About 40 minutes on one core for the 12 cases.
C0_ICARUS := $(C0_WORK)/icarus_bench

.PHONY: c0-bench-four-state
c0-bench-four-state: $(C0_CASES)/.generated
	$(MAKE) -f eco/c0.mk --no-print-directory c0-four-state
	@mkdir -p $(C0_ICARUS)
	printf '`timescale 1ns/1ps\n`include "%s"\n' $(abspath tb/pimc_tb.sv) > $(C0_ICARUS)/bench_top.sv
	iverilog -g2012 -o $(C0_ICARUS)/bench.vvp -s pimc_tb $(C0_ICARUS)/bench_top.sv \
	  $(C0_WORK)/four_state/pimc_top_elaborated.v $(C0_WORK)/four_state/kit_cells.v rtl/models/*.sv
	$(call c0_run_cases,vvp -n $(C0_ICARUS)/bench.vvp,$(C0_ICARUS)/runs,)
	@[[ $$(cat $(C0_ICARUS)/runs/failed) == 0 ]]

# The bench on the C0 design file's sources as listed, which the C0 flow synthesizes. Each lane
# file must equal its copy in the patched RTL folder.
C0_DESIGN := designs/pimc_lane_c0.json
C0_DESIGN_LANE := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(C0_DESIGN))
C0_DESIGN_BENCH := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(C0_DESIGN))

.PHONY: c0-design-files c0-design-bench
c0-design-files: $(C0_RTL)/.swapped
	@for file in $(C0_DESIGN_LANE); do \
	  cmp -s $$file $(C0_RTL)/$$(basename $$file) || { echo "$$file differs from $(C0_RTL)"; exit 1; }; \
	done
	@echo "c0-design-files: $(words $(C0_DESIGN_LANE)) lane files equal the patched RTL"

$(C0_BENCH)/design/Vpimc_tb: $(C0_DESIGN) $(C0_STANDIN) $(C0_DESIGN_LANE) $(C0_DESIGN_BENCH)
	rm -rf $(@D) && mkdir -p $(C0_BENCH)
	verilator --binary --timing -Wno-fatal -j $(C0_JOBS) --top-module pimc_tb -Mdir $(@D) \
	  $(C0_STANDIN) rtl/models/*.sv $(C0_DESIGN_LANE) $(C0_DESIGN_BENCH) > $(C0_BENCH)/design.build.log 2>&1

c0-design-bench: c0-design-files $(C0_BENCH)/design/Vpimc_tb $(C0_CASES)/.generated
	$(call c0_run_cases,$(C0_BENCH)/design/Vpimc_tb,$(C0_BENCH)/design.runs,)
	@[[ $$(cat $(C0_BENCH)/design.runs/failed) == 0 ]]

# Reset sweep: a case beside the held ones, written with the generator's API, that resets at
# every slot of a frame and with a ring word in flight. It runs on the C0 design's bench from
# zeros and from random flop contents.
C0_SWEEP := $(C0_WORK)/sweep
C0_SWEEP_SEEDS ?= 1 2 3 4 5

.PHONY: c0-reset-sweep
c0-reset-sweep: $(C0_BENCH)/design/Vpimc_tb eco/c0_reset_sweep.py
	rm -rf $(C0_SWEEP) && mkdir -p $(C0_SWEEP)
	python3 eco/c0_reset_sweep.py $(C0_SWEEP)/cases > $(C0_SWEEP)/case.log
	@failed=0; \
	for seed in 0 $(C0_SWEEP_SEEDS); do \
	  options=$$([[ $$seed == 0 ]] || echo "+verilator+rand+reset+2 +verilator+seed+$$seed"); \
	  if $(C0_BENCH)/design/Vpimc_tb +test=reset_sweep +cases=$(C0_SWEEP)/cases +period_ns=$(C0_PERIOD_NS) \
	      $$options > $(C0_SWEEP)/seed$$seed.log 2>&1 && grep -q '^BENCH PASS' $(C0_SWEEP)/seed$$seed.log; then \
	    echo "reset_sweep seed $$seed: $$(grep -m1 'cycles checked' $(C0_SWEEP)/seed$$seed.log)"; \
	  else \
	    failed=$$((failed + 1)); echo "reset_sweep seed $$seed: BENCH FAIL ($$(grep -m1 mismatch $(C0_SWEEP)/seed$$seed.log))"; \
	  fi; \
	done; \
	[[ $$failed == 0 ]]

# The sweep on the bad input's bench (the output stage's read pointer without reset) must fail.
.PHONY: c0-reset-sweep-bad
c0-reset-sweep-bad: $(C0_BAD)/bench/Vpimc_tb c0-reset-sweep
	@if $(C0_BAD)/bench/Vpimc_tb +test=reset_sweep +cases=$(C0_SWEEP)/cases +period_ns=$(C0_PERIOD_NS) \
	    > $(C0_SWEEP)/bad.log 2>&1 && grep -q '^BENCH PASS' $(C0_SWEEP)/bad.log; then \
	  echo "c0-reset-sweep-bad: the sweep passed on the bad input"; exit 1; fi
	@echo "c0-reset-sweep-bad: the sweep fails on the bad input, as it must ($$(grep -m1 mismatch $(C0_SWEEP)/bad.log))"

# Power floor case: LATTICE_CTRL q above 26 acts as 26, written with the generator's API beside
# the held cases. It runs on the C0 bench, and must fail on a copy of the C0 RTL whose floor decode
# takes q = 27 as 27, which gives Pmin = 0 and no floor flag.
C0_FLOOR := $(C0_WORK)/floor_case
C0_FLOOR_RUN = timeout 120 $(1) +test=floor_clamp +cases=$(C0_FLOOR)/cases +period_ns=$(C0_PERIOD_NS)
C0_FLOOR_EDIT := python3 -c 'import sys; p = sys.argv[1]; s = open(p).read(); \
  old = "assign late_floor_exp = (late_lattice_ctrl[12:8] > 5'"'"'d26)"; \
  assert s.count(old) == 1, "floor decode not found once"; \
  open(p, "w").write(s.replace(old, old.replace("d26", "d27")))'

$(C0_FLOOR)/cases/.generated: eco/c0_floor_case.py tests/gen_cases.py $(wildcard model/*.py)
	rm -rf $(C0_FLOOR)/cases && mkdir -p $(C0_FLOOR)
	python3 eco/c0_floor_case.py $(C0_FLOOR)/cases | tee $(C0_FLOOR)/case.log
	touch $@

c0-floor-case: $(C0_BENCH)/c0/Vpimc_tb $(C0_FLOOR)/cases/.generated
	@if $(call C0_FLOOR_RUN,$(C0_BENCH)/c0/Vpimc_tb) > $(C0_FLOOR)/c0.log 2>&1 \
	    && grep -q '^BENCH PASS' $(C0_FLOOR)/c0.log; then \
	  grep -m1 'cycles checked' $(C0_FLOOR)/c0.log; echo "floor_clamp: BENCH PASS"; \
	else \
	  echo "floor_clamp: BENCH FAIL ($$(grep -m1 -iE 'mismatch|error' $(C0_FLOOR)/c0.log || true))"; exit 1; \
	fi

$(C0_FLOOR)/bad/rtl/.bad: $(C0_RTL)/.swapped
	rm -rf $(C0_FLOOR)/bad/rtl && mkdir -p $(C0_FLOOR)/bad
	cp -r $(C0_RTL) $(C0_FLOOR)/bad/rtl
	$(C0_FLOOR_EDIT) $(C0_FLOOR)/bad/rtl/pimc_lane.sv
	diff $(C0_RTL)/pimc_lane.sv $(C0_FLOOR)/bad/rtl/pimc_lane.sv || true
	touch $@

$(C0_FLOOR)/bad/bench/Vpimc_tb: $(C0_FLOOR)/bad/rtl/.bad
	rm -rf $(@D) && mkdir -p $(C0_FLOOR)/bad
	$(call VERILATE,$(@D),$(C0_FLOOR)/bad/rtl) > $(C0_FLOOR)/bad/bench.build.log 2>&1

# The run must load the case and then stop on the design: an output mismatch or the lane's own
# floor assertion. Anything else, such as a missing file or a time-out, fails the target.
c0-floor-case-bad: $(C0_FLOOR)/bad/bench/Vpimc_tb $(C0_FLOOR)/cases/.generated
	@if $(call C0_FLOOR_RUN,$(C0_FLOOR)/bad/bench/Vpimc_tb) > $(C0_FLOOR)/bad.log 2>&1 \
	    && grep -q '^BENCH PASS' $(C0_FLOOR)/bad.log; then \
	  echo "c0-floor-case-bad: floor_clamp passed on the bad input"; exit 1; fi
	@grep -q '^test floor_clamp: .* cycles at' $(C0_FLOOR)/bad.log || { echo "c0-floor-case-bad: the case did not load"; exit 1; }
	@grep -qE '^mismatch at cycle|pimc_lane\.sv:[0-9]+: Assertion failed' $(C0_FLOOR)/bad.log \
	  || { echo "c0-floor-case-bad: the run stopped for another reason"; tail -n 5 $(C0_FLOOR)/bad.log; exit 1; }
	@echo "c0-floor-case-bad: floor_clamp fails on the bad input, as it must ($$(grep -m1 -E '^mismatch|Assertion' $(C0_FLOOR)/bad.log))"

# Synthesis of the C0 RTL: the lane's ORFS synthesis with its config, or with C0_SYNTH_CONFIG
# (a config that includes the lane's and sets trial settings over it), into build/c0/synth_NAME.
# One thread, about 9 minutes.
FLOW_HOME ?= /opt/orfs/flow
C0_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
C0_SYNTH_NAME ?= base
C0_SYNTH_CONFIG ?= $(abspath flow/pimc_lane/config.mk)
C0_SYNTH = $(C0_WORK)/synth_$(C0_SYNTH_NAME)
C0_SYNTH_NETLIST = $(C0_SYNTH)/results/asap7/pimc_lane/base/1_2_yosys.v
C0_LANE_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pimc_lane.json"))["files"]))')

.PHONY: c0-synth c0-synth-timing c0-flops-check c0-flops-check-bad
c0-synth: $(C0_RTL)/.swapped
	rm -rf $(C0_SYNTH)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(C0_SYNTH_CONFIG) WORK_HOME=$(abspath $(C0_SYNTH)) FLOW_VARIANT=base \
	  NUM_CORES=1 "DONT_USE_CELLS=$(C0_DONT_USE)" synth \
	  "VERILOG_FILES=$(patsubst rtl/%,$(abspath $(C0_RTL))/%,$(C0_LANE_FILES))" > $(C0_SYNTH).log 2>&1

# Synth-only setup timing at the slow corner (ideal clock, no wires) and the cell breakdown
C0_TIMING_TCL ?= eco/c0_sta_synth.tcl
C0_BREAKDOWN ?= eco/c0_breakdown.py

c0-synth-timing:
	NETLIST=$(C0_SYNTH_NETLIST) REPORT=$(C0_SYNTH)/sta_synth.txt FLOW_HOME=$(FLOW_HOME) \
	  sta -no_splash -exit $(C0_TIMING_TCL) > $(C0_SYNTH)/sta_synth.log 2>&1
	FLOW_HOME=$(FLOW_HOME) python3 $(C0_BREAKDOWN) $(C0_SYNTH_NETLIST) --json $(C0_SYNTH)/breakdown.json \
	  > $(C0_SYNTH)/breakdown.txt
	head -n 3 $(C0_SYNTH)/sta_synth.txt $(C0_SYNTH)/breakdown.txt

# Flop list of a C0 netlist against the RTL's. Every register bit that synthesis drops must be
# explained in eco/c0_flops_dropped.txt, and every netlist flop must name an RTL register bit.
C0_FLOPS_NETLIST ?= $(C0_SYNTH_NETLIST)

c0-flops-check: $(C0_RTL)/.swapped
	python3 eco/c0_flops.py --rtl $(C0_RTL) --netlist $(C0_FLOPS_NETLIST) --work $(C0_WORK)/flops_check \
	  --list $(C0_SYNTH)/flops_check.txt

# Bad input: the netlist with the flop of u_basis.g_slice[1].partial[24] taken out, as a merge would
# leave it. The check must fail on it and name that bit.
C0_FLOPS_BAD := $(C0_WORK)/flops_bad
C0_FLOPS_BAD_EDIT := python3 -c 'import re, sys; lines = open(sys.argv[1]).read().split("\n"); \
  start = [n for n, line in enumerate(lines) if re.match(r"\s+DFF\w+ \\g_slice\[1\]\.partial\[24\]\$$", line)]; \
  assert len(start) == 1, "flop of g_slice[1].partial[24] not found"; \
  end = next(n for n in range(start[0], len(lines)) if lines[n].strip() == ");"); \
  open(sys.argv[2], "w").write("\n".join(lines[:start[0]] + lines[end + 1:]))'

c0-flops-check-bad: $(C0_RTL)/.swapped
	rm -rf $(C0_FLOPS_BAD) && mkdir -p $(C0_FLOPS_BAD)
	$(C0_FLOPS_BAD_EDIT) $(C0_FLOPS_NETLIST) $(C0_FLOPS_BAD)/netlist.v
	@if python3 eco/c0_flops.py --rtl $(C0_RTL) --netlist $(C0_FLOPS_BAD)/netlist.v --work $(C0_FLOPS_BAD)/work \
	    > $(C0_FLOPS_BAD)/check.log 2>&1; then \
	  cat $(C0_FLOPS_BAD)/check.log; echo "c0-flops-check-bad: the check passed on the bad input"; exit 1; fi
	@grep -E 'unexplained|FAIL' $(C0_FLOPS_BAD)/check.log
	@grep -q 'unexplained: u_basis.g_slice\[1\].partial\[24\]' $(C0_FLOPS_BAD)/check.log
	@echo "c0-flops-check-bad: the check fails on the bad input and names the bit, as it must"
