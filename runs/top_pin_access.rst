Top routing: no access point for the lanes' clock pins
======================================================

The first global route of the top stopped in pin access::

    [ERROR DRT-0073] No access point for u_lane0/clk (pimc_lane).

It ran on a top placed with lane views written from the lane's clock-tree
database. The lane's ``clk`` pin was then a 0.048 x 0.4 um M5 shape at the
middle of the lane's south edge (x = 82.548 to 82.596 um), placed by its own
``place_pin`` call, while every other south-edge pin is a 0.024 x 0.084 um M5
shape from ``place_pins``.

Diagnosis
---------

We ran ``pin_access`` alone on the top's placed database, changing one thing
at a time in the lane master's ``clk`` shape or in the lanes' placement. Each
run takes about two minutes.

=============================================  ==================
change                                         pin access
=============================================  ==================
none                                           DRT-0073
lanes on a 0.432 um grid (M5 tracks)           DRT-0073
clock tree built without the wide-spacing NDR  DRT-0073
all lanes moved by +0.432 or -0.432 um         DRT-0073
pin 0.048 x 0.084 at the middle                DRT-0073
pin 0.024 x 0.4 at the middle                  DRT-0073
pin 0.024 x 0.084 at the middle                DRT-0073
pin 0.024 x 0.084 at x = 81.600                passes
pin 0.048 x 0.4 at x = 81.588                  DRT-0073
pin 0.024 x 0.4 at x = 81.600                  passes
pin 0.024 x 0.084 at x = 79.824                passes
=============================================  ==================

Both the width and the place matter. A plain 0.024 um pin passes away from the
middle, and no pin passes right at the middle, which lies under one of the
lane's M5 VSS straps (x = 82.572 to 82.692 um, starting 0.68 um above the
pin). We did not find the router's reason. The abstract
covers every layer up to M6 with one obstruction and has no strap shapes, so
the difference is not visible in the LEF.

Fix
---

The lane's floorplan now puts ``clk`` on a plain M5 pin on the track midway
between the two M5 strap pairs west of the middle (x = 79.836 um), and the top
places the lanes on a 0.432 um grid so that their M5 pins stay on the top's
tracks. The lane was placed again from its floorplan with this pin. Changing
the pin costs the lane nothing else: it enters the same clock tree root.

The test database and scripts were scratch files and are not kept. Which pins
the router accepts was not checked beyond the table above.
