top-route-01: first clock tree and routes of the engine
=======================================================

These runs took the engine's placement of the RTL of 01:00 UTC (76,152 cells, -113.8 ps at the
slow corner with ideal clocks) through the new clock tree, global route and detailed route
stages, with the routed tile's abstract and timing views. They were made to find the faults of
the stages before the RTL settled, and none of them went on to a GDS.

Clock tree
----------

The SRAMs' clock pins are taken off the clock before the tree is built and hung on a leaf of the
register tree afterwards. The first version picked the nearest net that drove any sequential cell,
and so hung ``u_hbank1`` behind the clock gate of one word of the factor's register file
(``u_factor.u_regfile.g_w[43].u_gate``), which would have stopped the bank's clock whenever that
word was idle. A leaf must now reach the clock port through buffers alone.

The tree builder reads the tiles' insertion delay from their timing models, so it drives their
clock pins about 140 ps (slow corner) ahead of the top's registers without further help. Without
a bound on skew it left the south tiles' registers up to 76 ps ahead of the top's mean, with a
spread of 121 ps over both levels. With the router's bound of 30 ps on skew the tiles came within
12 ps of the mean, and one small buffer ahead of four tiles' clock pins took the rest.

Routes
------

At global route the spread rose from 56 to 203 ps at the slow corner. The late registers were
all behind the clock gates of the factor's register file, in the crowded centre of the spine,
where the tree's nets with their doubled spacing detoured: one net of 132 um came out at 601 um
of guides. The tree's nets now get no wider spacing, and the trunk keeps to M5 to M7.

=============================================  ==================  ==================
figure                                         A: tree rule        B: no tree rule
=============================================  ==================  ==================
spread over both levels after the tree, SS/FF  55.6 / 46.9 ps      55.6 / 46.9 ps
spread at global route, SS/FF                  202.7 / 162.9 ps    117.7 / 90.9 ps
worst setup at global route, repaired, SS      -115.0 ps           -128.2 ps
worst hold at global route, repaired, FF       -38.9 ps            -14.5 ps
global route, total overflow                   51,690              52,227
die above what detailed routing can fill       13%                 13%
router violations after round 3                55,400              7,186
=============================================  ==================  ==================

The detailed router's violations fell from 187,072 after the first round to 55,400 after the
fourth with the tree rule, and from 85,064 to 7,186 without it.

After the tree the slow corner met setup by 5.7 ps and hold by 26.2 ps, and the fast corner
held by 9.4 ps. The run with the tree rule was stopped in its sixth round of detailed routing at
42,722 violations. Global route also repaired no slew or load limits: ``repair_design`` there
stood for over 15 minutes on its first row and was dropped, since the stage after the tree
mends those limits.

Rows top-route-01a (A) and top-route-01b (B) in the table of runs hold these figures. B's
detailed route was stopped in its tenth round at 610 violations, when the new RTL came.

Still open: the spread at global route is above the specification's 100 ps at the slow corner,
and the hold repair at global route leaves the fast corner short on scan inputs of the register
file, where the capture clock is the late one.
