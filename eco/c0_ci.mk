# C0 lane in CI. Run as make -f eco/c0_ci.mk TARGET from the project root.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

NUM_CORES ?= 4
C0_CI_WORK ?= build/c0ci
C0_CI_RESULTS = $(C0_CI_WORK)/flow/pimc_lane/results/asap7/pimc_lane/base
SIGNOFF := signoff run -j $(NUM_CORES)

.PHONY: c0-ci-mutants c0-ci-place c0-ci-early

# Mutants of the units that C0 changes
# The bench reads the B1 cases in build/c0/cases, which the C0 design file names, so they are
# written first.
c0-ci-mutants:
	$(MAKE) -f eco/c0.mk --no-print-directory c0-cases
	$(SIGNOFF) signoff/pimc_lane_c0_ci.toml --only mutants --out $(C0_CI_WORK)/mutants

# Placement, as CI places A0's lane
# C0_BUILD moves eco/c0_flow.mk's stages out of build/c0/flow, where the C0 layouts are built.
c0-ci-place:
	$(MAKE) -f eco/c0_flow.mk --no-print-directory C0_BUILD=$(C0_CI_WORK)/flow NUM_CORES=$(NUM_CORES) \
	  TIMING_DRIVEN=0 PLACE_REPAIR_TIMING=0 c0-lane-place

# Early sign-off
c0-ci-early: c0-ci-place
	$(SIGNOFF) signoff/pimc_lane_c0.toml --early $(C0_CI_RESULTS)/3_place.odb --out $(C0_CI_WORK)/early
