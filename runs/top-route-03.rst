top-route-03: the current RTL through the top's route with a time limit
========================================================================

This run took the placement of top-place-17 (commit fe6eb9e) through ``make route-top`` with
the router's detailed-route time limit of 2,400 s from the tool include.

=========================================  ==================
figure                                     value
=========================================  ==================
after the tree, SS setup / FF hold         +29.6 ps / +9.2 ps
global route, SS setup after repair        -17.3 ps (TNS -31.2 ps)
global route, FF hold after repair         +9.1 ps
router violations when the limit ended it  26,135
=========================================  ==================

Timing holds up through global route, but detailed routing cannot finish in the spine: with
the same floorplan as top-route-02, whose hand-stopped route left 3,386 violations at
x = 100 to 150 um, the time-limited route leaves 26,135. This confirms that the cause is the
floorplan, not the route's settings: everything between the west banks and tiles and the
centre crosses the spine on M2, M4 and M6, since no horizontal layer is free over the tiles.
The next floorplan must give that crossing more horizontal tracks (a wider gap before the
centre region, or the H/K banks moved beside the centre).
