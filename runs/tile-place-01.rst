tile-place-01: tile through detailed placement
==============================================

The tile from tile-syn-02 was placed in the fixed outline: ports on M5 along the south edge, taps,
the power grid, the scan swap of all 4,728 flops, timing-driven global placement, two scan chains of
2,364 flops stitched by location, repair of slew and load, and detailed placement. Timing is at the
slow corner with ideal clocks, 5% OCV and 33 ps of setup uncertainty, on estimated wires.

================================  ===================
figure                            value
================================  ===================
utilization after the floorplan   61.6% (cells, taps)
utilization after repair          64.6%
cells (taps aside)                21,848
cell area                         3,514.1 um2
overflow at the end of placement  0.099
worst setup slack                 +17.9 ps
total negative slack              0
worst register to register slack  +23.1 ps
================================  ===================

The worst endpoints are the SE pins of scan flops, reached by ``scan_en``. The flow leaves scan_en
free, with the ports' 778 ps outside, so the repair builds its tree within the 333 ps left. Sign-off
holds scan_en constant in both modes, so these paths are the flow's own. The worst functional path
runs inside the multiply-add lane, from the normalization shift (``stage3_magnitude``) to the sticky
bit of stage 4, at +23.1 ps::

   g_lane[0].u_lane.u_fma.stage4_sticky/D   required 1048.2   arrival 1025.1   slack 23.1
   g_lane[1].u_lane.u_fma.stage1_sum[17]/D  required 1040.2   arrival 1014.0   slack 26.2

The target for this stage was a slack no worse than -56 ps, so no change to the RTL was asked for.
Not checked here: hold (there is no clock tree yet), routing congestion and the fast corner.

Later run
---------

tile-place-02 placed the tile's next RTL (tile-syn-03, 20,155 cells, 2,974.7 um2) with the pins in
the order of the floorplan (write-back, crossbar and broadcast west of the clock), the scan swap
stopping at any flop without a scan twin, and a check that every scan flop is on a chain. A global
route was tried on the placed design, to see whether the multiplier arrays crowd the six layers.

====================================  =============  =======================
figure                                tile-place-01  tile-place-02
====================================  =============  =======================
cells (taps aside)                    21,848         22,039
cell area                             3,514.1 um2    3,484.5 um2
utilization after repair              64.6%          64.1%
worst setup slack after placement     +17.9 ps       +14.1 ps
total negative slack                  0              0
overflow of the global route          not run        0 (21.7% of the tracks)
worst setup slack after global route  not run        +18.6 ps
====================================  =============  =======================

The placed netlist, with its scan flops and chains, was proved equal to the tile's RTL with scan_en
held at 0 (``make equiv-tile``). The same check failed, as it should, once one scan flop's data
input was moved to another bus bit.

On the committed RTL of the night's end (tile-syn-05, 20,234 cells, 2,987.2 um2), tile-place-04 gave
a worst setup slack of +21.5 ps and no negative slack, with 22,168 cells of 3,494.7 um2 at 64.3% of
the core, and its netlist was again proved equal to the RTL.
