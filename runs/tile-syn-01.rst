tile-syn-01: first synthesis of the tile
=========================================

The first synthesis of ``ekf_tile`` at LANES = 2 fixes the tile's outline. It ran at the slow corner
(SS, 0.63 V, 100 C) with the LVT and RVT cells, the functional constraints and a late derate 5% above
the layout's. Registers were kept as written, and every instantiated clock gate was kept.

=====================  ===========
figure                 value
=====================  ===========
cells                  19,991
flops                  4,728
clock gates            50
cell area              3,012.1 um2
slack by the estimate  +5 ps
=====================  ===========

About as many inverters (4,382) as flops were built. Every flop of the kit without an inverted
output lacks a scan twin, so flops store the RTL's value and an inverter follows each one.

The outline comes from this cell area, as the design review asked (DR-12). The scan swap adds
0.0729 um2 a flop (344.7 um2) and the taps about 27.8 um2, 3,384.6 um2 in all. At 62% of the core
that is a square of 73.9 um, rounded up to 274 rows: a core of 73.98 um and a die of 76.14 um, 1.08 um
of margin on each side. The architecture's estimate was 74 um. The layout settings hold the figure.

The tile's RTL changed within the hour (tile-syn-02, 20,056 cells, 3,014.3 um2). The outline was
kept, since 2 um2 moves the utilization by less than 0.1%.
