n48-place-01: the first placement and global route of 3.0
==========================================================

The derivative's top went from synthesis to global route on commit 564cc74 with the derivative's
patch as 05e2f56 later committed it, the 2.0 tile's views, and 2.0's settings for everything but
the SRAM master, the outline and the SRAM row. A stand-in netlist made earlier, 2.1's RTL on the
new SRAM, placed the same way had overflowed by 32 tracks, 44 after the repair. Synthesis gave 48,457 cells (2.1: 52,347) and an estimate
of -211.8 ps. Placement put 71,839 cells of 10,225.0 um2 into 34.3% of the spine's rows at
-53.6 ps with ideal clocks, and -17.6 ps after the SLVT swap (6.0% SLVT).

Tracks across the spine
-----------------------

``scripts/spine_tracks.tcl`` counted the free level tracks between the tile rows at a cut through
the middle of each SRAM and each pin channel, with the supply straps and the SRAMs' obstructions
taken off, and the signal nets with pins on both sides of the cut. Over an SRAM the spine of 3.0
has 4,801 tracks against 2.0's 4,612, 4.1% more, as the plan expected; through a pin channel,
where no macro blocks M2 and M4, it has 5,726 against 6,415, since the spine is 12.15 um shorter.

=========================  =====  =====  =====  =====  ============  ============
cut (3.0 placement)        M2     M4     M6     all    nets, 3.0     nets, 2.0
=========================  =====  =====  =====  =====  ============  ============
third west pair, P2        1,782  1,657  1,362  4,801  2,079         1,991
its pin channel            2,256  2,108  1,362  5,726  2,481         2,378
third west pair, P3        1,782  1,657  1,362  4,801  2,788         2,782
first east pair, P4        1,782  1,657  1,362  4,801  2,206         2,624
=========================  =====  =====  =====  =====  ============  ============

2.0's counts over an SRAM are M2 1,599, M4 1,485 and M6 1,528, from its placed database.

Global route
------------

The first route ended 15 tracks over on 15 gcell edges, and after the repair 15 on 14, each one
track over its held-back share with free tracks beside it:

::

    [INFO GRT-9038] Overflow of the first routes: 34554 tracks on 20526 gcell edges, 7058 edges short of tracks.
    [INFO GRT-9010] 15 gcell edges exceed the adjusted capacity by 15 tracks; all have free tracks.
    [INFO GRT-9010] 14 gcell edges exceed the adjusted capacity by 15 tracks; all have free tracks.

All of them lie at the corners and pin channel mouths of the third west pair (P2 and P3, x = 118
to 144 um, y = 116 to 150 um) and of the first east pair, on M2 to M7. The nets there are the
read and write data of the west banks on their way to the crossbar and the bank multiplexers in
the centre, which leave the pin channel through its mouths or cross P3, where M6 is the only level
layer and carries a supply strap every 5.4 um. After the repair, setup at SS was -15.2 ps on the tiles' scan_en pins
alone, which sign-off holds constant, and hold at FF +11.0 ps.

The plan says to fix overflow there in placement, layer use and the bank logic's position, not in
the outline. The attempts are in n48-route-01.
