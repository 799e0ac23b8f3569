Runs
====

One row per layout run that decided something. Timing is setup at the slow
corner and hold at both corners, from the flow SDC with 5% OCV and the locked
uncertainty, on placement wire estimates and an ideal clock. Overflow and DRC
are empty until the flow routes. Area is placed cell, tap and macro area.

==============================  ===========  ==============  =========  ==========  ========  ===  =========  ================================
run                             stage        WNS (ps)        TNS (ns)   hold (ps)   overflow  DRC  area um2   record
==============================  ===========  ==============  =========  ==========  ========  ===  =========  ================================
lane, first RTL                 synthesis                                                          9,343      ``lane_first_synthesis.rst``
lane, first RTL                 placement    -282.7          -471.5     -13.5                      11,443     ``lane_first_placement.rst``
lane, first RTL, plain gpl      placement    -361.1          -759.8     -14.1                      10,559     ``lane_first_placement.rst``
lane, second RTL                placement    -49.0           -38.9      -11.3                      10,716     ``lane_pipelined_placement.rst``
lane, third RTL                 placement    -51.9           -33.3      -12.5                      10,728     ``lane_pipelined_placement.rst``
lane, fourth RTL                placement    -13.8           -1.6       -11.6                      9,388      ``lane_pipelined_placement.rst``
lane, fifth RTL (M = 3)         placement    -10.6           -0.05      -14.2                      9,674      ``lane_pipelined_placement.rst``
lane, sixth RTL                 placement    -1.3            -0.001     -12.9                      9,803      ``lane_pipelined_placement.rst``
top, on the fifth lane          placement    -4.9            -0.005     -10.5                      81,074     ``top_first_placement.rst``
top, on the sixth lane          placement    +83.2           0          -10.5                      82,279     ``top_first_placement.rst``
==============================  ===========  ==============  =========  ==========  ========  ===  =========  ================================

``check_floorplan.rst`` shows the floorplan check failing on a wrong setting.
``pimc_lane_place.png`` is the sixth lane placement: logic grey, flops dark,
spares red, the SRAM column blue and the signal pins green.

CI (``bash .ci/run`` in a fresh clone, empty build) took 2,402 s and passed
7 of 7 steps: about 10 minutes of design, bench and mutant checks, 6.5 of lane
synthesis, 18.5 of lane layout (15 of them timing-driven global placement), 2.5
of the two lane checks and 2.5 of the early sign-off runs with the top's
synthesis. That is twice the 20 minutes aimed at.
