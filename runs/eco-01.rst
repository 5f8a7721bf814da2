eco-01: a post-route repair stage at both levels
================================================

Both levels now repair timing once more on the routed database, ahead of fill: the stage eco
extracts the routed wires, reads setup at SS and hold at FF, and changes nothing unless one of
them is negative. Otherwise it repairs with the route stages' hold margin of 10 ps, legalizes the
new and resized cells while every other cell is locked, unroutes each net whose pins changed or
moved, and routes those nets again, within an incremental global route. It saves ``11_eco`` in
the tile and ``12_eco`` in the top, which finish then loads.

No routed database with a miss was left from earlier runs: the build folders on this machine hold only routed layouts of
the present design, and since top-route-04 every routed layout of either level met setup at SS and
hold at FF in the flow's extraction. Two stand-ins were therefore routed from the present
databases with the constraints unchanged, at 8 threads:

* Top: ``10_cts`` through the global route stage without its incremental repair, then the
  detailed route stage as it is. The flow's own repair at global route mends exactly such misses,
  so this is the case the stage is for.
* Tile: the same left the tile clean (SS setup +13.9 ps, FF hold +6.0 ps), so the tile was taken
  from ``8_detail_place`` with the repair left out of both the tree and the global route stages.
  Its misses are far larger than the stage should ever meet, and it serves as a stress case.

The top missed hold at FF by 4.4 ps on four scan inputs of the factor unit's register file, and
155 endpoints lay within the margin::

    eco: setup +48.4 ps SS, hold -4.4 ps FF before
    [INFO RSZ-0046] Found 155 endpoints with hold violations.
    eco: 1965 cells added, 424 resized, 0 moved, 0 removed, 4279 nets rerouted
    eco: 0 routing violations, 0 nets break the antenna rules
    eco: setup +48.4 ps SS, hold +13.1 ps FF after

About 13 buffers an endpoint is close to the rate of the flow's own repair at global route, which
put 1,202 hold buffers on 121 endpoints. Finish on the repaired top reports no routing violation and the
same slack as the stage.

================================  ==============  ==============  ==============  ==============
figure                            top, before     top, after      tile, before    tile, after
================================  ==============  ==============  ==============  ==============
SS setup                          +48.4 ps        +48.4 ps        -35.8 ps        -17.4 ps
FF hold                           -4.4 ps         +13.1 ps        -28.9 ps        +10.3 ps
routing violations, antennas      0, 0            0, 0            0, 0            0, 0
cells added, resized, moved                       1,965, 424, 0                   1,552, 15, 2
nets routed again                                 4,279                           2,667
cells, taps and fillers aside     72,418          74,383          22,381          23,933
stage run time, 8 threads                         39 s                            10 s
================================  ==============  ==============  ==============  ==============

In the tile, hold was mended, but setup at SS stays 17.4 ps short. The late endpoints are the
scan enable pins of clock gates (``u_accumulator.g_element[10].u_gate.u_icg/SE``), which sizing alone
cannot mend on fixed wires. The tree stage's repair, which this stand-in left out, meets them.
Two cells that the repair moved were legalized with the new ones and their nets routed again.

On the present routed layouts the stage finds nothing and passes the database on byte for byte::

    eco: setup +14.3 ps SS, hold +8.0 ps FF before
    eco: no violation found, nothing changed
    eco: setup +78.8 ps SS, hold +10.0 ps FF before
    eco: no violation found, nothing changed

``make gds-tile`` and ``make gds-top``, run from the commit of the present build with the new
stage, rebuilt both levels from the floorplan, and every database up to the routed one, the final
DEF and the final netlist came out identical to those of the present build.

Not run: sign-off on either repaired stand-in, and a stand-in with a setup miss at the top.
