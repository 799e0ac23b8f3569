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

# The top reads the lane's report, so the lane runs first.
c0-lane-signoff:
	$(MAKE) -f eco/c0.mk c0-cases
	$(SIGNOFF) signoff/pimc_lane_c0.toml --out build/signoff/pimc_lane_c0

c0-top-signoff:
	$(MAKE) -f eco/c0.mk c0-cases
	$(SIGNOFF) signoff/pimc_top_c0.toml --out build/signoff/pimc_top_c0

endif
