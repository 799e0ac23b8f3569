Floorplan check on a wrong setting
==================================

``scripts/check_floorplan.py`` was run twice on the same placed lane (the
pipelined RTL's placement at 168.3 x 119.9 um), once with the lane's own
settings and once with a copy in which ``MAX_ROUTING_LAYER`` was M7. The limit
of M6 comes from the lane's locked limits file, not from the settings, so the
copy must fail.

With ``flow/pimc_lane/config.mk`` (exit status 0)::

    check_floorplan: utilization 53.2% (target 53 +/- 2)
    check_floorplan: scan chains [1719, 1719, 1718, 1719], 0 synchronizer first stages
    check_floorplan: spares 3050 of 81827 placed instances (3.73%)
    check_floorplan: spare tiles 6 x 4 of 30 um
    check_floorplan pimc_lane: PASS (0 problems)

With the copy (exit status 1)::

    check_floorplan FAIL: MAX_ROUTING_LAYER is M7, the specification's limit is M6
    check_floorplan pimc_lane: FAIL (1 problems)

Earlier runs of the script also caught real faults: a chain that looked broken
because the walk did not follow repair buffers on the scan path (the walk now
does), a tile at the east edge of a 92 um core that was too narrow for a spare
set, and a BUFx2 that legalization pushed out of a 4 um high tile at the top of
a 124.2 um core. The core height was changed to 119.88 um (four whole tiles)
for that.

Not covered by this script: routed wires above the top layer (nothing is
routed yet) and the top level, whose placement has not been checked with it.
