top-route-04: a taller spine routes clean
=========================================

The routes of the 93 um spine failed where the west half's wires cross to the centre: over
the SRAM row only M6 runs level, and over the tiles no level layer is free to the top. This
run took commit 8e6ae15, which grows the die from 332.9 x 249.8 um to 360.0 x 270.0 um (4:3
kept), through placement, clock tree, global route and detailed route with the routed tile's
views. The spine is now 113.4 um tall, each logic band beside the SRAM row about 36 um instead
of 25 um, and the centre region between the SRAM pairs 76 um wide instead of 49 um.

=============================================  ==============  ==============
figure                                         top-route-03    top-route-04
=============================================  ==============  ==============
die                                            332.9 x 249.8   360.0 x 270.0
global route, tracks over the adjusted limit   7,437           17 on 16 edges
die above what detailed routing can fill       13%             4.0%
placed setup at SS, ideal clocks               -103.6 ps       -24.2 ps
global route, SS setup / FF hold, repaired     -17.3 / +9.1    +81.5 / +10.1
router violations at the end                   26,135          0
=============================================  ==============  ==============

The detailed router finished in about three minutes with no violation and no antenna fault.
The first placement of the new outline (top-place-18) still had the north tiles' scan pins on
the south edge, and the wire from tile 0's scan output across the whole spine missed its
budget by 183 ps. Those pins now stand on the north edge (top-place-19).
