Floorplan check on a wrong setting
==================================

``scripts/check_floorplan.py`` was run twice on the same placed lane (the last
placement in ``lane_pipelined_placement.rst``, core 163.0 x 116.6 um), once
with the lane's own settings and once with a copy in which
``MAX_ROUTING_LAYER`` was M7 and nothing else differed. The limit
of M6 comes from the lane's locked limits file, not from the settings, so the
copy must fail.

With ``flow/pimc_lane/config.mk`` (exit status 0)::

    check_floorplan: utilization 51.6% (target 53 +/- 2)
    check_floorplan: SLVT 0 of 72906 cells (0.0%)
    check_floorplan: scan chains [1712, 1712, 1712, 1712], 0 synchronizer first stages
    check_floorplan: spares 2874 of 72910 placed instances (3.94%)
    check_floorplan: spare tiles 6 x 4 of 30 um
    check_floorplan pimc_lane: PASS (0 problems)

With the copy (exit status 1)::

    check_floorplan FAIL: MAX_ROUTING_LAYER is M7, the specification's limit is M6
    check_floorplan pimc_lane: FAIL (1 problems)

Earlier runs of the script also caught real faults: a chain that looked broken
because the walk did not follow repair buffers on the scan path (the walk now
does), a BUFx2 that legalization pushed out of a 4 um high tile at the top of
a 124.2 um core, an update cluster placed at the centroid of a register
whose bits spread over 68 um (more than 10 um from every bit), and on the top
a BUFx2 pushed out of a 3 um strip of rows under a lane. The floorplan stage
now keeps strips of rows at least 3 um deep, spares are placed fixed, and the
cluster goes beside the register's medoid flop.

The top's placement passes the same script with its own settings (no
utilization target, chains 16 to 19, the synchronizer's first stage followed by
its second). Not covered: routed wires above the top layer, since nothing is
routed yet.
