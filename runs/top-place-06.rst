top-place-06: pin channels half full, M6 straps back to 5.4 um, a smaller fence
===============================================================================

Three changes followed from placements of the RTL as it stood at 00:30 UTC (49,336 cells and
10,576 flops after synthesis, worst slack -184.4 ps by the synthesis estimate). All runs share
that netlist and the tile views of the same time.

The worst drop sat on the short rails of the pin channels between facing SRAMs, where the
bank logic crowded. Each pin channel's rows are now held to half full by a partial placement
blockage that stops short of the end caps. With the M6 straps every 10.8 um the drop was then
2.9% and 3.0%; with M6 straps every 5.4 um again it fell to 1.8% and 2.2%, and the trial global
route still left no gcell edge short.

The west-end region turned out to be a fence: no other cell enters it. Over the 55.7 um of
top-place-02 it held 467 cells on 3,339 um2 of rows and kept the rest of the logic out of them,
which may explain part of the overflow of the region runs in top-place-02. The region now takes
only the 10.9 um end gap beside the ``meas_`` pins.

===========================================  ==========  ==========  ==========  ==========
run                                          A           B           C           D
===========================================  ==========  ==========  ==========  ==========
pin channels held to half full               no          yes         yes         yes
M6 strap pitch (um)                          5.4         10.8        5.4         5.4
west-end region width (um)                   55.7        55.7        55.7        10.9
worst setup slack (ps)                       -153.7      -250.8      -185.5      -211.9
total negative slack (ps)                    -19,341.5   -70,263.9   -62,190.1   -10,823.8
trial global route, gcell edges short        454         0           0           0
tracks over 115% of what routing can fill    61,542      18,377      31,794      26,002
static drop, VDD / VSS                       1.30/1.50%  2.85/3.01%  1.82/2.22%  1.66/1.68%
SRAM read to spine register                  -48.2 ps    not kept    not kept    +99.1 ps
===========================================  ==========  ==========  ==========  ==========

Run A went through ``make place-top check-floorplan`` with the settings of top-place-05, and D
holds the settings now in the flow. Figures of D:

=====================================  =====================
figure                                 value
=====================================  =====================
utilization of the spine's rows        51.7% (cells, taps)
cells (taps aside)                     75,284
cell area                              10,236.3 um2
overflow at the end of placement       0.0987
failing endpoints                      302
=====================================  =====================

The worst path of D runs in the broadcast unit, from ``column_pipe`` through the factor unit's
column select to ``bus_data`` (-211.9 ps), with 300 ps of wire between them. The other failing
endpoints are in the sequencer (169), the front end (70) and the H/K bank 0 controller (26). The
worst slack moves by 50 to 100 ps from one placement to the next, so the choice rests on the
routing and drop figures. The drops leave out the tiles' own current. The floorplan and scan
check passed. Not run: routing, the clock tree and hold.
