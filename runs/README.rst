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
lane, pipelined RTL             placement    -49.0           -38.9      -11.3                      10,716     ``lane_pipelined_placement.rst``
==============================  ===========  ==============  =========  ==========  ========  ===  =========  ================================

``check_floorplan.rst`` shows the floorplan check failing on a wrong setting.
