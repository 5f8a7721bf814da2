grade-tile-01: the tile at 1,000 ps
===================================

The 1.0 GHz grade builds the tile again from the grade's tree, at 1,000 ps, in release 1.0's
outline (``make gds-tile-2.0 views-tile-2.0``, commit 489b3e8, 8 threads). The plan expected the
lanes' Booth array, from ``b_operand`` to ``stage1_sum``, to miss by about 72 ps on 1.0's layout.

Synthesis at the grade's period
-------------------------------

Both efforts of synthesis gave the same layout estimate at 1,000 ps, and high effort the smaller
netlist:

==============  ======  ===========  ====================================================
effort          cells   area (um2)   worst path of the layout estimate
==============  ======  ===========  ====================================================
medium          20,528  3,019.7      -5.9 ps, ``scan_en`` to a clock gate's SE
high            20,028  2,969.5      -4.6 ps, ``b_operand[9]`` to ``stage1_sum[15]``
==============  ======  ===========  ====================================================

The first placement gave -44.4 ps after repair, and every failing path started at ``scan_en``:
with 700 ps outside the tile, the enables of 4,737 scan flops had 267 ps. Sign-off holds
``scan_en`` constant, so the grade's constraints give it the whole cycle in the flow, as the top's
always did. The next placement met +42.5 ps with ideal clocks.

Result
------

The tile met without any SLVT cell, so neither swap stage changed a cell:

=====================  ==========  ==========  ==========  ==========
stage                  SS setup    SS hold     FF hold     SLVT
=====================  ==========  ==========  ==========  ==========
placement (ideal)      +42.5 ps    --          --          0.0%
clock tree             +30.5 ps    +29.3 ps    +8.1 ps     0.0%
global route           +28.5 ps    +26.7 ps    +10.3 ps    0.0%
extracted (finish)     +37.5 ps    +24.5 ps    +8.6 ps     0.0%
=====================  ==========  ==========  ==========  ==========

The worst path is still a lane's Booth array, ``g_lane[0].u_lane.b_operand[5]`` to
``u_fma.stage1_sum[24]``, and the worst hold end a scan input of the operand registers. The
routed tile holds 22,827 cells of 3,631.7 um2, 66.8% of the core, with 0 routing violations and 0
antenna faults. Its insertion delay is 161.4 ps at SS and 94.2 ps at FF, and the views give
143.3, 106.7 and 86.7 ps at SS, TT and FF.

The 20 spare groups stand on a grid of four columns and five rows; each quadrant of the core
holds four whole groups. The tile's first whole sign-off run on this layout (signoff-tile-2.0-01)
passed every check but ``rebuilt``, since the 2.0 views were not yet built, and ``record``.

The tile draws 7.79 mW at its replay of the workload at 1.0 GHz, 0.006 mW of it leakage, against
6.86 mW at 900 MHz in release 1.0 (signoff-tile-2.0-02, signoff-tile-06).
