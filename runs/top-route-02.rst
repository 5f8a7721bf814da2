top-route-02: the engine to GDS, detailed route stopped with violations
=======================================================================

This run took the RTL of 01:55 UTC from synthesis to a merged GDS in build/ekf_engine, with
the tile's routed views of 00:48 UTC for placement, tree and routes. Synthesis at high effort gave
51,019 cells, and placement 77,955 cells at 54.3% of the spine's rows, -63.9 ps with ideal
clocks. The tile was routed again at 01:56 UTC while this run went on. Its abstract did not
change, and the final timing, the GDS and sign-off read its new views and layout.

Global route
------------

With a quarter of every layer held back, global route stopped with an error:

    [WARNING GRT-1285] 3002 nets must cross the edge of the area from (0.0, 0.0) to
    (137.4, 249.8) um, but at these settings the router counts 2409 tracks across it

No level layer is free over the tiles, so every wire between the west banks and tiles and the
centre region crosses the spine on M2, M4 and M6, beside the SRAM row. Those three layers now lose
a tenth of their tracks and the upright layers a quarter, and the route is kept where gcells stay
over. The total overflow fell from 59,364 to 7,437.

Detailed route
--------------

The router brought the violations from 83,485 after its first round to about 3,200 in 23
minutes, and then slowed, as it did on the earlier placement (top-route-01, run B, which stood at
610 after 27 minutes). A second copy of the route with a stop file was stopped after 35 minutes,
at 3,392 violations, to leave time for the GDS. Of the 3,386 that the final check counts, 3,015
lie between x = 100 and 150 um, at the cut above. The kinds are end-of-line keep-out (1,407),
shorts (809), end-of-line spacing (599), cut spacing (285) and metal spacing (190), on M2, M4 and
M6 most of all.

Results
-------

Timing is on extracted wires, the slow corner for setup and both for hold, with the tile's
views of 01:56 UTC. The spread is over the top's registers, the SRAMs' clock pins and the tiles'
registers (clock pin plus the tile's own insertion delay, about 154 ps at SS).

=============================================  ===============  ===============  ===============
figure                                         after the tree   global route     final
=============================================  ===============  ===============  ===============
worst setup slack, SS                          +43.9 ps         -11.2 ps         +44.3 ps
total negative slack, SS                       0                -13.3 ps         0
worst hold slack, SS                           +27.5 ps         +32.7 ps         +27.2 ps
worst hold slack, FF                           +9.0 ps          +9.5 ps          +9.4 ps
clock spread over both levels, SS              69.7 ps          84.7 ps          80.0 ps
clock spread over both levels, FF              67.3 ps          64.8 ps          54.0 ps
tiles' registers from the top's mean, SS       -11 to +23 ps    -34 to +7 ps     -12 to +20 ps
global route, total overflow                                    7,437
router violations                                                                3,386
cells (taps and fillers aside)                                                   75,175
cell area                                                                        10,994.3 um2
=============================================  ===============  ===============  ===============

The tree holds 718 buffers, and four tiles got one delay buffer ahead of their clock pin. One
buffer overshoots the 12 ps window by up to 20 ps, since its step is about 30 ps. Repair added
2,349 hold buffers after the tree and 1,708 at global route.

Sign-off's own timing (``--only slack,electrical``, func mode, its own extraction) read setup
+54.9 ps at SS, +198.6 ps at TT and +271.6 ps at FF, and hold +29.8, +18.0 and +6.9 ps. Its
slew report at SS lists two input pins over the 320 ps limit (``rebuffer28836/A`` at 412 ps and
``max_length31220/A`` at 357 ps), since nothing is repaired after detailed routing. Its verdict
had not come when this record was written.

Not done: a clean detailed route, which needs more horizontal room at x = 100 to 150 um (a wider
gap between the third west SRAM pair and the centre region, or the crossbar's wires spread over
more of the spine); sign-off beyond slack and electrical; the flat timing across both levels.
