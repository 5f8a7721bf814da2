top-place-01: engine through detailed placement
===============================================

The engine was placed for the first time on its designed floorplan: eight tiles (views written
from the placed tile) in two rows around the spine, the twelve SRAMs in six facing pairs, ports
on their edges, taps, the power grid up to M9, the scan swap of 11,136 flops, timing-driven global
placement, sixteen scan chains stitched by location, repair of slew and load, and detailed
placement. The netlist was synthesized with the tiles as black boxes timed by the placed tile's
slow-corner model. Timing is at the slow corner with ideal clocks, 5% OCV and 33 ps of setup
uncertainty, on estimated wires.

The first grid used the tile's strap pitches (5.4 um on M5 and M6, 10.8 um on M7 and 21.6 um on
M8 and M9). The spine's own cells then dropped 5.7% at the activity of placement, with the
supplies fed at the M9 straps. The worst rails lay in the pin channels between facing SRAMs and
beside the front end. The grid was rebuilt on the same placement with other pitches:

=====================================================  =====================
pitches, M5 / M6 / M7 / M8 and M9 (um)                 drop, worse supply
=====================================================  =====================
5.4 / 5.4 / 10.8 / 21.6                                5.73%
2.7 / 5.4 / 10.8 / 21.6                                3.34%
2.7 / 2.7 / 10.8 / 21.6                                3.02%
1.8 / 5.4 / 10.8 / 21.6                                2.59%
2.7 / 5.4 / 5.4 / 10.8 (taken for this run)            2.34%
=====================================================  =====================

The rails need an M5 strap of each net every 2.7 um. These figures leave out the tiles' own
current, which the hardened tiles draw through the M7 straps, and so the M7 to M9 straps were set
twice as close as in the tile.

=====================================  =====================
figure                                 value
=====================================  =====================
die                                    332.91 x 249.75 um
utilization of the spine's rows        55.3% (cells, taps)
cells (taps aside)                     80,769 (53,622 before placement)
cell area                              10,963.9 um2
overflow at the end of placement       0.0999
global route (trial)                   467 gcell edges short
worst setup slack                      -128.7 ps
total negative slack                   -33,815.7 ps
SRAM to spine register                 +70.0 ps
=====================================  =====================

The worst endpoints are the tiles' ``scan_en`` pins, which the flow leaves free (555 ps outside,
then the tile model's setup of 256 ps). Sign-off holds scan_en constant. The worst functional
paths are in the top's own logic: ``u_writeback`` from the tiles' ``wb_valid`` through some 30
gates (-126.2 ps), the factor unit's issue logic and ``u_frontend``. Of 986 failing endpoints,
309 are in the sequencer, 255 in the factor unit, 205 in the front end and 112 in write-back.

A trial global route on M2 to M7 left 467 gcell edges short, 14% of the die above what detailed
routing can fill, mostly horizontal and around P banks 2 and 3 beside the centre region. M6 is
the busiest horizontal layer there. The clock tree, hold and routing were not run.
