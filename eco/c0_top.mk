# C0 top layout and the C0 sign-off runs: the Makefile's top stages on C0's settings, around the
# C0 lane's views, in C0's build folder. Run as make -f eco/c0_top.mk TARGET from the project root.

C0_TOP_CONFIG := flow/pimc_top_c0/config.mk
C0_BUILD := build/c0/flow
NUM_CORES ?= 2
C0_TOP = $(MAKE) -f Makefile -f eco/c0_flow.mk -f eco/c0_top.mk C0_LAYOUT=1 \
  CONFIG_lane=flow/pimc_lane_c0/config.mk CONFIG_top=$(C0_TOP_CONFIG) BUILD=$(C0_BUILD) NUM_CORES=$(NUM_CORES)

ifdef C0_LAYOUT

# Further stage inputs
# C0's config.mk and finish.mk take A0's by include, which the Makefile does not hash.
C0_TOP_STAGES := 2_1_floorplan 2_2_power 2_3_scan 3_1_gplace 3_2_spares 3_3_chains 3_4_resize 3_place
C0_TOP_LATE := 4_cts 5_1_grt 5_2_route 5_3_eco 6_final
$(patsubst %,$(HASHES)/top/%.sha,1_synth $(C0_TOP_STAGES) $(C0_TOP_LATE)): flow/pimc_top/config.mk
$(patsubst %,$(HASHES)/top/%.sha,$(C0_TOP_LATE)): flow/pimc_top_c0/finish.mk

# C0's post-route stage runs its own script, which sets the setup repair's margin and then runs
# A0's stage. This recipe replaces the Makefile's, so make warns that it overrides it.
$(RESULTS_top)/5_3_eco.odb: $(HASHES)/top/5_3_eco.sha
	$(call STAGE,top) SCRIPT=flow/pimc_top_c0/eco_repair.tcl STAGE=5_3_eco

$(HASHES)/top/5_3_eco.sha: flow/pimc_top_c0/eco_repair.tcl flow/pimc_top_c0/vt_swap.tcl

# The top's tree stage through clock.tcl, then its TX SRAM gates as at the lane
$(RESULTS_top)/4_cts.odb: $(HASHES)/top/4_cts.sha
	$(call STAGE,top) SCRIPT=flow/pimc_top_c0/clock.tcl STAGE=4_cts
	$(call STAGE,top) SCRIPT=flow/pimc_lane_c0/sram_gates.tcl STAGE=4_cts_sram_gates

$(HASHES)/top/4_cts.sha: flow/pimc_top_c0/clock.tcl flow/pimc_lane_c0/sram_gates.tcl

else

SIGNOFF := signoff run -j $(NUM_CORES)

.PHONY: c0-lane-views c0-top-synth c0-top-place c0-top-final c0-handoff c0-lane-signoff c0-top-signoff
c0-lane-views:
	$(C0_TOP) lane-views

c0-top-synth:
	$(C0_TOP) top-synth

c0-top-place:
	$(C0_TOP) top-place

c0-top-final:
	$(C0_TOP) top-final

# GDS, LEF, Liberty, netlist, SPEF and SDC of both C0 levels, in build/c0/flow/handoff
c0-handoff:
	$(C0_TOP) handoff

# Release runs of both levels. The top reads the lane's report, so the lane runs first.
c0-lane-signoff:
	$(MAKE) -f eco/c0.mk c0-cases
	$(SIGNOFF) signoff/pimc_lane_c0.toml --release --out build/signoff/pimc_lane_c0

c0-top-signoff:
	$(MAKE) -f eco/c0.mk c0-cases
	$(SIGNOFF) signoff/pimc_top_c0.toml --release --out build/signoff/pimc_top_c0

# Revision C0 from an empty build folder, with A0 and B1 shown unchanged (eco/c0_signoff.sh)
.PHONY: c0-signoff
c0-signoff:
	bash eco/c0_signoff.sh

# Own checks on C0, for what the sign-off command does not judge: the Makefile's own checks on
# C0's databases and reports. C0's flow settings take A0's utilization target and spare settings
# by include, and the checks read plain settings only, so they are given A0's files for those.
C0_LANE_RESULTS := $(C0_BUILD)/pimc_lane/results/asap7/pimc_lane/base
C0_TOP_RESULTS := $(C0_BUILD)/pimc_top/results/asap7/pimc_top/base
C0_FINAL := $(C0_LANE_RESULTS)/6_final.odb $(C0_TOP_RESULTS)/6_final.odb
C0_REPORTS := build/signoff/pimc_lane_c0/report.json build/signoff/pimc_top_c0/report.json
TARGETS := python3 scripts/check_targets.py
C0_OWN := c0-scan-lane c0-scan-top c0-four-state c0-slvt-share c0-utilization c0-utilization-placed \
  c0-channel-width c0-rails \
  c0-spare-report c0-ir-share c0-flat-timing c0-power-outside

.PHONY: c0-own $(C0_OWN)
c0-own:
	failed=0; for step in $(C0_OWN); do \
	  $(MAKE) -f eco/c0_top.mk --no-print-directory $$step NUM_CORES=$(NUM_CORES) || { echo "c0-own: $$step FAILED"; failed=1; }; \
	done; exit $$failed

c0-scan-lane:
	python3 scripts/scan_shift.py $(C0_LANE_RESULTS)/6_final.v pimc_lane --work build/c0/scan/pimc_lane

c0-scan-top:
	python3 scripts/scan_shift.py $(C0_TOP_RESULTS)/6_final.v pimc_top --work build/c0/scan/pimc_top

c0-four-state:
	$(MAKE) -f eco/c0.mk c0-four-state

c0-slvt-share:
	$(TARGETS) slvt_share $(addprefix --database ,$(C0_FINAL))

# Utilization twice: on the final database, as A0's own check judges it, and after placement with
# scan and spares, where the plan measures the figure.
c0-utilization:
	$(TARGETS) utilization --database $(C0_LANE_RESULTS)/6_final.odb --config flow/pimc_lane/config.mk

c0-utilization-placed:
	$(TARGETS) utilization --database $(C0_LANE_RESULTS)/3_place.odb --config flow/pimc_lane/config.mk

c0-channel-width:
	$(TARGETS) channel_width --database $(C0_TOP_RESULTS)/6_final.odb

c0-rails:
	for database in $(C0_LANE_RESULTS)/2_2_power.odb $(C0_TOP_RESULTS)/2_2_power.odb; do \
	  RAILS_DATABASE=$$database openroad -no_splash -exit flow/scripts/check_rails.tcl || exit 1; \
	done

c0-spare-report:
	@mkdir -p $(C0_BUILD)/handoff
	$(TARGETS) spare_report --database $(C0_LANE_RESULTS)/6_final.odb --config flow/pimc_lane/config.mk \
	  --revision C0 --database $(C0_TOP_RESULTS)/6_final.odb --config flow/pimc_top/config.mk --revision C0 \
	  --report $(C0_BUILD)/handoff/spare_report.rst

c0-ir-share:
	$(TARGETS) ir_share $(addprefix --report ,$(C0_REPORTS))

# The flop check and its bad input on the flow's synthesized lane
.PHONY: c0-flops-check c0-flops-check-bad
c0-flops-check c0-flops-check-bad:
	mkdir -p build/c0/synth_flow
	$(MAKE) -f eco/c0.mk $@ C0_SYNTH_NAME=flow C0_FLOPS_NETLIST=$(C0_LANE_RESULTS)/1_synth.v

# Power by group, unit and clock gate, regrouped from the sign-off runs' own power outputs
.PHONY: c0-power
c0-power:
	@mkdir -p $(C0_BUILD)/handoff
	python3 eco/c0_power.py --signoff build/signoff/pimc_lane_c0 --netlist $(C0_LANE_RESULTS)/6_final.v \
	  --adder fakeram7_64x28=1.2 > $(C0_BUILD)/handoff/power_lane.txt
	python3 eco/c0_power.py --signoff build/signoff/pimc_top_c0 --netlist $(C0_TOP_RESULTS)/6_final.v \
	  --adder fakeram7_256x32=2.0 --adder pimc_lane=build/signoff/pimc_lane_c0/report.json \
	  > $(C0_BUILD)/handoff/power_top.txt
	head -n 11 $(C0_BUILD)/handoff/power_lane.txt $(C0_BUILD)/handoff/power_top.txt

# Lane power outside the SRAM macros at least 10% below release 2.0's 19.765 mW (record C0 power
# breakdown). On release 2.0's own lane the check fails, as it must.
C0_OUTSIDE_MAX := 17.788
.PHONY: c0-power-outside
c0-power-outside:
	python3 eco/c0_power.py --signoff build/signoff/pimc_lane_c0 --netlist $(C0_LANE_RESULTS)/6_final.v \
	  --adder fakeram7_64x28=1.2 --outside-max $(C0_OUTSIDE_MAX) | tail -n 1

# A0 and B1 unchanged since release 1.1: the files that their builds and sign-off runs read,
# against the manifest that eco/c0_unchanged.py wrote from release 1.1's commit. The bad input is
# a copy of those files with one line added to the lane's RTL.
C0_MANIFEST := runs/release_1_1_inputs.sha256
.PHONY: c0-unchanged c0-unchanged-bad
c0-unchanged:
	python3 eco/c0_unchanged.py check --manifest $(C0_MANIFEST)

c0-unchanged-bad:
	rm -rf build/c0/unchanged_bad && mkdir -p build/c0/unchanged_bad
	tar -c --exclude=./build --exclude=./.git . | tar -x -C build/c0/unchanged_bad
	echo "// bad input of c0-unchanged" >> build/c0/unchanged_bad/rtl/pimc_lane.sv
	python3 eco/c0_unchanged.py check --manifest $(C0_MANIFEST) --root build/c0/unchanged_bad; [ $$? -eq 1 ]
	@echo "c0-unchanged-bad: the check failed on the changed copy, as it must"

c0-flat-timing:
	python3 scripts/flat_timing.py --top $(C0_TOP_RESULTS) --lane $(C0_LANE_RESULTS) \
	  --signoff build/signoff/pimc_top_c0/report.json --out build/c0/flat --jobs $(NUM_CORES)

endif
