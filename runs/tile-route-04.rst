tile-route-04: hold margin for flat timing
==========================================

tile-route-03 passed sign-off's slack and electrical checks with 3.9 ps of hold slack at FF, on a
scan link::

   hold/func/FF | 0.003911 ns (at least 0), u_drain.words[1][50]$_DFF_P_/QN to
                  u_accumulator.g_element[11].value[9]$_DFF_P_/SI

Hold inside a block reads 4 to 6 ps worse when the top is timed flat, so that margin would be
spent at the top. The repair after the tree and at global route now aims at 10 ps of hold slack,
against 6 before. The tree is unchanged (238 buffers, latency 163.8 to 179.6 ps, skew 15.8 ps).

==========================================  ===============  ===============
figure                                      tile-route-03    tile-route-04
==========================================  ===============  ===============
hold margin of repair                       6 ps             10 ps
hold buffers (tree stage, global route)     970, 330         1,217, 344
sign-off setup slack (func, SS)             +27.2 ps         +26.0 ps
sign-off hold slack (FF)                    +3.9 ps          +7.3 ps
sign-off hold slack (SS)                    +22.8 ps         +32.6 ps
flow setup slack, extracted (SS)            +7.8 ps          +6.3 ps
flow hold slack, extracted (FF)             +4.2 ps          +9.1 ps
global route overflow                       0                0 (1 track before the last round)
routing violations, antenna faults          0, 0             0, 0
cells (taps and fillers aside)              23,098           23,348
cell area                                   3,638.6 um2      3,659.3 um2
utilization (cells and taps)                66.9%            67.3%
wire length                                 117,815 um       117,912 um
==========================================  ===============  ===============

The margin costs 20.7 um2 (0.6%) and 1.2 ps of setup. The worst hold path at FF is now the port
``xbar_data[52]`` to its port register, which the top's budget covers, and the worst setup path at
SS runs through the Booth array of lane 0 (``b_operand[19]`` to ``stage1_sum[26]``).

The tree's insertion delay is recorded in the timing views (max_clock_tree_path and
min_clock_tree_path of ``clk``). Their mean, with the clock port undriven as in the views, is
139.3 ps at SS, 103.5 ps at TT and 83.7 ps at FF. With the BUFx4 that the SDC puts on the clock
port it is 158.6 ps at SS and 91.6 ps at FF.

Not run here: sign-off's clocks, routing, antenna, grid, DRC and LVS checks, and the flat timing
of the top.
