# C0 lane layout: the Makefile's lane stages on C0's settings, in a build folder of their own.
# Run as make -f eco/c0_flow.mk TARGET from the project root.

C0_CONFIG := flow/pimc_lane_c0/config.mk
C0_BUILD := build/c0/flow
NUM_CORES ?= 2
C0_LANE = $(MAKE) -f Makefile -f eco/c0_flow.mk C0_LAYOUT=1 CONFIG_lane=$(C0_CONFIG) BUILD=$(C0_BUILD) \
  NUM_CORES=$(NUM_CORES)

ifdef C0_LAYOUT

# Further stage inputs
# C0's config.mk takes A0's settings and finish.mk by include, and synthesis reads the flop map.
# The Makefile hashes only the named config, so these files are added here.
C0_PLACE_STAGES := 1_synth 2_1_floorplan 2_2_power 2_3_scan 3_1_gplace 3_2_spares 3_3_chains 3_4_resize 3_place
C0_LATE_STAGES := 4_cts 5_1_grt 5_2_route 5_3_eco 6_final
$(patsubst %,$(HASHES)/lane/%.sha,$(C0_PLACE_STAGES) $(C0_LATE_STAGES)): flow/pimc_lane/config.mk
$(patsubst %,$(HASHES)/lane/%.sha,$(C0_LATE_STAGES)): flow/pimc_lane_c0/finish.mk
$(HASHES)/lane/1_synth.sha: flow/pimc_lane_c0/flop_map.v

# C0's power stage runs its own script, which takes the M6 strap offset as a setting. This
# recipe replaces the Makefile's, so make warns that it overrides it.
$(RESULTS_lane)/2_2_power.odb: $(HASHES)/lane/2_2_power.sha
	$(call STAGE,lane) SCRIPT=flow/pimc_lane_c0/power.tcl STAGE=2_2_power

$(HASHES)/lane/2_2_power.sha: flow/pimc_lane_c0/power.tcl

# C0's tree stage runs A0's, then puts each SRAM's clock gate between the SRAM's own buffer and
# its clock pin (sram_gates.tcl). This recipe replaces the Makefile's.
$(RESULTS_lane)/4_cts.odb: $(HASHES)/lane/4_cts.sha
	$(call STAGE,lane) SCRIPT=flow/scripts/cts.tcl STAGE=4_cts
	$(call STAGE,lane) SCRIPT=flow/pimc_lane_c0/sram_gates.tcl STAGE=4_cts_sram_gates

$(HASHES)/lane/4_cts.sha: flow/pimc_lane_c0/sram_gates.tcl

else

C0_RESULTS := $(C0_BUILD)/pimc_lane/results/asap7/pimc_lane/base

.PHONY: c0-lane-synth c0-lane-place c0-lane-final c0-lane-early
c0-lane-synth:
	$(C0_LANE) lane-synth

c0-lane-place:
	$(C0_LANE) lane-place

c0-lane-final:
	$(C0_LANE) lane-final

c0-lane-early: c0-lane-place
	signoff run -j $(NUM_CORES) signoff/pimc_lane_c0.toml --early $(C0_RESULTS)/3_place.odb --out build/c0/early

# Cells, area and the energy sum's slack of one stage's database, on one thread. A routed stage
# is read with its extracted wires.
C0_STAGE ?= 3_place
C0_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: c0-stage-report
c0-stage-report:
	$(MAKE) -f flow/scripts/stage.mk DESIGN_CONFIG=$(abspath $(C0_CONFIG)) NUM_CORES=1 \
	  WORK_HOME=$(abspath $(C0_BUILD))/pimc_lane "DONT_USE_CELLS=$(C0_DONT_USE)" C0_DATABASE=$(C0_STAGE).odb \
	  $(if $(wildcard $(C0_RESULTS)/$(C0_STAGE).spef),C0_SPEF=$(C0_STAGE).spef) \
	  run SCRIPT=eco/c0_stage_report.tcl STAGE=c0_report_$(C0_STAGE)

endif
