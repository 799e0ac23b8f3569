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
