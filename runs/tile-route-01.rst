tile-route-01: tile from clock tree to fill
==========================================

The placed tile of tile-place-02 (22,039 cells) was taken through the back-end stages for the first
time: clock tree, repair at the slow and fast corners, global route with repair and antenna check,
detailed route and fillers. Every stage from the clock tree on is timed with the SS and FF
libraries loaded together, so that hold repair at FF is held to setup at SS.

The tree was built from LVT BUFx12 and BUFx12f on M5's wire values, with the skew bounded at
30 ps. It has 211 buffers in up to six levels over 4,737 sinks::

   Latency 166.0 - 178.7 ps, skew 12.7 ps, largest slew at a register 45.0 ps, wire 12569 um

Once the SDC was read again behind the tree, setup at SS failed by 190 ps. Every failing endpoint
was the test enable of a clock gate or the SE pin of a scan flop, reached from ``scan_en``::

   tree: ss setup -189.6 ps, tns -6036.8 ps, hold -46.6 ps
   0 | ... |  -189.635 |  -6036.8 | 194 | u_accumulator.g_element\[0\].u_gate.u_icg/SE

The flow leaves scan_en free and gives it the data ports' 778 ps outside the tile. The clock gates
are clocked about 110 ps ahead of the registers, so these paths have about 220 ps for the scan
enable's buffer tree. Sign-off holds scan_en constant in both modes, so these are paths of the
flow alone. Repair closed them (+10.7 ps) and added 906 hold buffers for a margin of 6 ps at FF,
most of them on the scan links and the input ports.

Detailed routing ended with no violation after six passes, and no net breaks an antenna rule (the
kit's technology LEF has no antenna rules).

=====================================  ==============  ==============
figure                                 SS              FF
=====================================  ==============  ==============
setup slack after the tree, repaired   +10.7 ps        +134.3 ps
hold slack after the tree, repaired    +23.0 ps        +5.6 ps
setup slack at global route            +12.0 ps        +135.9 ps
hold slack at global route             +24.5 ps        +6.2 ps
setup slack, extracted, after fill     +17.6 ps        +142.7 ps
hold slack, extracted, after fill      +23.6 ps        +4.0 ps
=====================================  ==============  ==============

The routed tile has 23,878 cells (3,678.7 um2) and fills 67.7% of the core with its taps. The wire
is 125,446 um long, with 238,012 vias. Nothing was checked by sign-off in this run.
