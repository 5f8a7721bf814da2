Shiyan-EKF integration notes
============================

``ekf_engine`` is handed to chip integration as one hard macro in the ASAP7 kit. It contains
twelve ``fakeram_256x64`` SRAMs, the top's own logic and eight copies of the hardened tile
``ekf_tile``, and it runs on one clock, ``clk``, at 900 MHz (1,111 ps). The ports and their
behaviour are given in the interface specification, and the floorplan and clocking in the engine
specification.

Each figure below names the run that gave it. Both levels are signed off, the tile at
signoff-tile-06 and the top at signoff-top-07, on the layouts that the hand-off views come from.

Outline and pins
----------------

The macro is a rectangle of 359.964 x 270.000 um (97,190 um2) with its origin at the lower left
corner. Positions below are given for the macro placed R0. It has 313 signal pins and two supply
pins. Each signal pin is a rectangle of 0.024 x 0.192 um on M5 (0.192 x 0.024 um on M4) that
touches the die edge, so your wires reach a pin from outside the outline on the pin's layer.

======  ====  =====  ============================================  ==========================================
Edge    Pins  Layer  Ports                                         Placement
======  ====  =====  ============================================  ==========================================
north   161   M5     ``cov_`` (144), ``clk``, scan chains 0 to 7   three groups, 0.144 um apart (three tracks)
south   18    M5     ``rst_n``, ``scan_en``, scan chains 8 to 15   three groups, 0.144 um apart
west    67    M4     ``meas_``                                     y = 80.220 to 189.804 um, 1.632 or 1.680 um apart
east    67    M4     ``res_``                                      y = 80.220 to 189.804 um, as on the west
======  ====  =====  ============================================  ==========================================

The north and south groups are centred on the three 8 um channels between the tile columns, at
x = 95.838, 179.982 and 264.126 um. Within a group the pins run west to east in the order below.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Group
     - Span in x (um)
     - Pins, west to east
   * - north, west
     - 92.172 to 99.516
     - ``cov_req_addr[0]`` to ``[10]``, ``cov_req_data[0]`` to ``[36]``, then
       ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]``, ``scan_out[1]``
   * - north, centre
     - 176.220 to 183.708
     - ``cov_req_data[37]`` to ``[60]``, ``clk`` (x = 179.676 um), ``cov_req_data[61]`` to
       ``[63]``, ``cov_req_ready``, ``cov_req_valid``, ``cov_req_write``, ``cov_rsp_data[0]``
       to ``[17]``, then the scan pins of chains 2 and 3
   * - north, east
     - 260.172 to 268.092
     - ``cov_rsp_data[18]`` to ``[63]``, ``cov_rsp_ready``, ``cov_rsp_valid``, then the scan
       pins of chains 4 to 7
   * - south, west
     - 95.628 to 96.060
     - the scan pins of chains 8 and 9
   * - south, centre
     - 179.340 to 180.636
     - ``rst_n``, ``scan_en``, then the scan pins of chains 10 to 13
   * - south, east
     - 263.916 to 264.348
     - the scan pins of chains 14 and 15

The scan pins of each chain stand as ``scan_in[k]`` followed by ``scan_out[k]``, in rising k.
On the west edge the pins run from south to north as ``meas_data[0]`` to ``meas_data[63]``,
``meas_first``, ``meas_ready`` and ``meas_valid``. The east edge holds ``res_data[0]`` to
``res_data[63]``, ``res_first``, ``res_ready`` and ``res_valid`` in the same order. The port
budgets below assume that the state manager abuts the east edge and the propagation block the
north edge, and that the tracker's wires cross the die to the west edge.

Power
-----

The macro has one supply net, ``VDD``, and one ground net, ``VSS``. Their pins are the top
straps of its grid on M9, which run north to south over the whole height. Each net has 33 straps,
1.6 um wide and 10.8 um apart, from y = 1.071 to 268.929 um. The ``VDD`` straps are centred at
x = 11.88 + 10.8 i um and the ``VSS`` straps at x = 6.48 + 10.8 i um, for i = 0 to 32, so the
two nets alternate every 5.4 um. Below them the grid has M8 straps across the die, M7 straps that
drop onto the tiles' M6 supply pins, and rails with M5 and M6 straps in the spine.

Your chip grid must connect to all 33 straps of each net. Sign-off fed each net over all its
M9 pin shapes as ideal supplies, so feed each strap at points spread along it. The drop of your
grid up to the M9 pins is not part of the macro's budget below, and you must count it in the
chip's budget.

The static IR-drop limit of 3% a rail is shared between the levels, because their drops add. The
top may drop 2.0% from its M9 pins to its cells, its SRAMs and the tiles' M6 pins, and the tile
1.0% from its M6 pins to its cells. Sign-off computes the drop at TT (0.70 V) with the power of
the sustained workload (``+test=workload`` on the final netlist in mode ``func``). Each tile
draws the power of its sign-off run, and each SRAM the power of its Liberty view plus the 1.5 mW that
the limits add.

=====================================  ======================  ===============
Power at the workload, TT              Value                   Run
=====================================  ======================  ===============
engine in all                          121.2 mW                signoff-top-07
eight tiles (8 x 6.86 mW)              54.9 mW                 signoff-top-07
twelve SRAMs (12 x (2.56 + 1.5) mW)    48.7 mW                 signoff-top-07
the top's own cells                    17.6 mW                 signoff-top-07
leakage, included above                1.6 mW                  signoff-top-07
one tile                               6.86 mW                 signoff-tile-06
=====================================  ======================  ===============

===========  =====  ===============================  ===============================  ===============
Level        Limit  Static drop on VDD               Static drop on VSS               Run
===========  =====  ===============================  ===============================  ===============
ekf_engine   2.0%   0.300%, 2.10 mV (at u_tile7)     0.277%, 1.94 mV (at u_tile2)     signoff-top-07
ekf_tile     1.0%   0.287%, 2.01 mV                  0.237%, 1.66 mV                  signoff-tile-06
===========  =====  ===============================  ===============================  ===============

The drops of the two levels add to at most 0.59% (0.30% + 0.29%) against 3%. The tile's power is
that of back-to-back batches, with its clock running in every cycle, so these drops hold for the
sustained workload.

Clock
-----

``clk`` is one M5 pin on the north edge at x = 179.676 um. The macro's tree runs from it down the
centre channel to a trunk along the spine. It balances the top's registers, the SRAM clock pins
and, through each tile's tree, the tile registers within 100 ps across both levels. The tile
clock pins are therefore reached earlier than the top's registers by the tile's insertion
delay.

The constraints take the last buffer of your clock tree to be a ``BUFx4_ASAP7_75t_R`` or
smaller, and time the pin as driven by a ``BUFx4_ASAP7_75t_R``. The Liberty models leave this
driver out, because a model would count it into each arc, so your timing adds the buffer that
you place.

The port budgets count from the mean clock arrival at the engine's registers, not from the
``clk`` pin. Your tree should therefore reach ``clk`` earlier than the neighbours' registers by
the insertion delay below, so that the engine's port registers and the neighbours' registers
are clocked together.

==============================================  ==================  ==================  ============================
Clock arrival after the ``clk`` pin             SS                  FF                  Run
==============================================  ==================  ==================  ============================
mean at the top's registers                     357.9 ps            220.7 ps            signoff-top-07
largest offset of a port register from it       22.3 ps             10.9 ps             signoff-top-07
all registers and SRAMs of both levels          311.3 to 399.5 ps   194.6 to 240.1 ps   flat timing, signoff-top-07
tile clock pins                                 190.5 to 231.1 ps   119.5 to 133.7 ps   top-route-10
mean at a tile's registers after its clk pin    160.6 ps            93.5 ps             signoff-tile-06
==============================================  ==================  ==================  ============================

The mean at TT is 269.8 ps (signoff-top-07). The range over both levels is taken without
derates. With 5% derates on its two ends it widens to 123.7 ps at SS and 67.2 ps at FF.

Reset
-----

``rst_n`` is active low and asynchronous to ``clk``. It is one M5 pin in the south centre group
at x = 179.340 um. You may assert and release it at any time, but it must stay low across at
least two rising edges of ``clk``, and ``clk`` must run meanwhile.

The core enters reset as soon as ``rst_n`` falls. Each of the three port units passes both edges of
``rst_n`` through a two-flop synchronizer, so the port outputs change only at a rising edge of
``clk``. No transfer is accepted from the third rising edge after ``rst_n`` falls, and the ports
accept transfers again from the third rising edge after it rises. Where ``rst_n`` changes close to
an edge, the ports may differ from each other by one edge. The interface specification, section
Reset, gives these edges and what a reset drops.

Because ``rst_n`` is synchronized inside, your reset network need not be timed against
``clk``. The constraints bound the delay from the pin to each synchronizer at 800 ps instead,
most of a cycle, and cut its hold check, since a sample that misses an edge is taken at the next
one. The bound is met with 260 ps of slack at SS (signoff-top-07). Sign-off assumes that a
``BUFx2_ASAP7_75t_R`` drives the pin. Hold ``rst_n`` high while the scan chains shift.

Scan
----

The macro has sixteen scan chains and one enable, ``scan_en``. Chain k runs from ``scan_in[k]``
through chain k mod 2 of tile k div 2 (``u_tile0`` to ``u_tile7``), and then through a segment of
the top's flops to ``scan_out[k]``. Tiles 0 to 3 stand in the north row, so chains 0 to 7 have
their pins on the north edge, and chains 8 to 15 on the south edge. A tile's chain 0 holds 2,369
flops and its chain 1 holds 2,368. The top's 11,689 scan flops are cut into segments that lie
beside their tiles. The ten flops of the reset synchronizers stay out of the chains.

=====  ======  =============  ==========  =========  ======
Chain  Pins    Tile, chain    Tile flops  Top flops  Length
=====  ======  =============  ==========  =========  ======
0      north   u_tile0, 0     2,369       730        3,099
1      north   u_tile0, 1     2,368       731        3,099
2      north   u_tile1, 0     2,369       730        3,099
3      north   u_tile1, 1     2,368       731        3,099
4      north   u_tile2, 0     2,369       731        3,100
5      north   u_tile2, 1     2,368       730        3,098
6      north   u_tile3, 0     2,369       731        3,100
7      north   u_tile3, 1     2,368       731        3,099
8      south   u_tile4, 0     2,369       730        3,099
9      south   u_tile4, 1     2,368       731        3,099
10     south   u_tile5, 0     2,369       730        3,099
11     south   u_tile5, 1     2,368       731        3,099
12     south   u_tile6, 0     2,369       730        3,099
13     south   u_tile6, 1     2,368       731        3,099
14     south   u_tile7, 0     2,369       730        3,099
15     south   u_tile7, 1     2,368       731        3,099
=====  ======  =============  ==========  =========  ======

The lengths are those of the layout of top-route-10, which signoff-top-07 judged, and a
simulated shift through each chain of its routed netlist passed. The scan flops have only an
inverted output, and each one feeds the next flop's scan input from it, so a chain of odd length
returns its pattern inverted. The gate netlist
holds the chains as stitched, and your test tool reads their order and inversions from it.

The chains shift in mode ``shift`` at 100 MHz (10 ns) with ``scan_en`` high. ``scan_en`` also
drives the test enable of the clock gates, so gated registers shift too. Capture runs in mode
``func`` with ``scan_en`` low. Sign-off holds ``scan_en`` constant in each mode, so none of its
transitions is timed. The layout built its network to settle within one 1,111 ps cycle, which
sign-off does not check, so change it only while ``clk`` is stopped.

Port budgets
------------

Each budget is the delay outside the macro, counted from the mean clock arrival at the engine's
registers. An input must arrive within its maximum and stay stable until that arrival (minimum
0 ps). An output leaves the receiver its maximum and changes no earlier than that arrival.
Inputs are timed as driven by the cell in the last column and outputs with the load given there.

.. list-table::
   :header-rows: 1
   :widths: 38 8 18 14 22

   * - Ports
     - Dir
     - ``func``, max / min
     - ``shift``, max / min
     - Driver or load
   * - ``meas_valid``, ``meas_data``, ``meas_first``
     - in
     - 555 / 0 ps
     - 5,000 / 0 ps
     - ``BUFx2_ASAP7_75t_R``
   * - ``meas_ready``
     - out
     - 555 / 0 ps
     - 5,000 / 0 ps
     - 5 fF
   * - ``res_ready``
     - in
     - 445 / 0 ps
     - 5,000 / 0 ps
     - ``BUFx2_ASAP7_75t_R``
   * - ``res_valid``, ``res_data``, ``res_first``
     - out
     - 445 / 0 ps
     - 5,000 / 0 ps
     - 5 fF
   * - ``cov_req_valid``, ``cov_req_write``, ``cov_req_addr``, ``cov_req_data``,
       ``cov_rsp_ready``
     - in
     - 445 / 0 ps
     - 5,000 / 0 ps
     - ``BUFx2_ASAP7_75t_R``
   * - ``cov_req_ready``, ``cov_rsp_valid``, ``cov_rsp_data``
     - out
     - 445 / 0 ps
     - 5,000 / 0 ps
     - 5 fF
   * - ``scan_in``
     - in
     - 555 / 0 ps
     - 5,000 / 0 ps
     - ``BUFx2_ASAP7_75t_R``
   * - ``scan_out``
     - out
     - 555 / 0 ps
     - 5,000 / 0 ps
     - 5 fF
   * - ``scan_en``
     - in
     - held at 0
     - held at 1
     - ``BUFx2_ASAP7_75t_R``
   * - ``rst_n``
     - in
     - asynchronous, 800 ps from the pin to the synchronizers
     - as ``func``
     - ``BUFx2_ASAP7_75t_R``
   * - ``clk``
     - in
     - 1,111 ps period
     - 10 ns period
     - ``BUFx4_ASAP7_75t_R``

The clock uncertainty is 33 ps for setup and 8 ps for hold in both modes, and the macro is timed
with 5% on-chip variation. The table below gives the slack that these budgets left.

========================================  ===================  ===========================
Slack                                     Value                Run
========================================  ===================  ===========================
setup, ``func``, SS                       +93.0 ps             signoff-top-07
hold, ``func`` and ``shift``, FF          +9.9 ps              signoff-top-07
output setup at a port, ``func``, SS      +162.7 ps            signoff-top-07
output hold at a port, FF                 +77.6 ps             signoff-top-07
setup at SS across both levels            +39.0 ps             flat timing, signoff-top-07
hold at FF across both levels             +3.3 ps              flat timing, signoff-top-07
tile setup at SS, hold at FF              +39.0 ps, +8.5 ps    signoff-tile-06
========================================  ===================  ===========================

Routing over the macro
----------------------

The macro routes its signals on M2 to M7 and has no signal wire on M8 or M9. Its grid uses M1,
M2 and M5 to M9, and its M7, M8 and M9 straps cover the whole outline. Route no chip signal over
the macro on any layer up to M9, and place no chip cell inside the outline. M8 and M9 over the
macro carry power only, and your grid reaches the macro only through the M9 pins.

SRAM timing
-----------

The kit gives ``fakeram_256x64`` a Liberty view at the typical corner only. The constraints
derate its cell delays by 10% (0.90 early, 1.10 late) in place of the 5% on-chip variation, to
stand for the missing slow and fast views. Each timing figure that includes an SRAM path is
therefore an estimate, and so are the SRAMs' share of the power and the IR drop. The kit's SRAM
has no layout, so its cell is empty in the merged GDS. When the production memory is chosen,
you must merge its layout, time the macro again with its slow and fast views, and drop the 10%
derate.

Hand-off views
--------------

``make handoff`` builds the views of both levels into ``build/handoff/ekf_engine/`` and
``build/handoff/ekf_tile/``. The constraints in the hand-off stand alone and need no file of the
sign-off command. Each mode has one file for each corner, because the port budgets count from the
mean clock arrival at the level's registers, which differs by corner, and the files hold it as
numbers.

==================================  =================================  =================================
View                                ``ekf_engine``                     ``ekf_tile``
==================================  =================================  =================================
GDS                                 merged with the tile's GDS         the tile alone
LEF abstract                        yes                                yes
Liberty timing model                SS and FF                          SS, TT and FF
gate netlist with the scan chains   yes                                yes
SPEF                                slow and fast extraction corners   slow and fast extraction corners
SDC                                 ``func`` and ``shift``, each at    ``func`` and ``shift``, each at
                                    SS and at FF                       SS and at FF
==================================  =================================  =================================

The corners are SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, and FF at 0.77 V and 0 C. The kit
has one set of extraction rules, so sign-off found the same wire capacitance at the slow and fast
corners (204.2 pF, signoff-top-07), and the two SPEF files can be expected to agree. The text views
of both levels (LEF, Liberty and SDC) are kept under ``views/`` in the repository, and ``make
handoff-views`` refreshes them from a new build. ``make check-timing-model`` compares the top's
Liberty model with timing on the routed netlist.

The tile is 76.14 x 76.14 um with its 420 signal pins on M5 along its south edge, 0.096 um apart.
Its supply pins are horizontal M6 straps, 0.288 um wide, 13 of ``VDD`` and 14 of ``VSS``. Its
budgets leave 778 ps outside on each port in ``func`` and 5,000 ps in ``shift``, with a
``BUFx2_ASAP7_75t_R`` driver, a 3 fF load and a ``BUFx4_ASAP7_75t_R`` on ``clk``, because the
top's registers sit at the tile's edge.

Release 1.1
-----------

Release 1.1 adds the engine status word at covariance address 2,046 (interface specification of
release 1.1, section Status word). The macro keeps the outline, pins, pin order, supply straps and
routing layers of release 1.0, so your floorplan and pin planning stand as they are:
``make compare-lef-1.1`` found the abstract of 1.1 equal to 1.0's in every pin, the outline and
the obstructions. Scan chain 4 gains four registers and chain 5 one, so chain 4 holds 3,104 flops
and chain 5 3,099, and your scan patterns must be generated from the netlist of 1.1.

``make handoff-1.1`` builds the engine's views of 1.1 into ``build/handoff/1.1/ekf_engine/``, and
the text views are kept under ``views/1.1/ekf_engine/``. Use the tile's views of 1.0 with them.
The timing models moved against 1.0's by up to 27.9 ps at SS and 14.1 ps at FF, on the
``cov_rsp_data`` outputs at the largest load of their tables, and by 2 ps or less on 551 of the
627 arcs at SS (handoff-02). Sign-off of 1.1 gave setup +92.3 ps at SS and hold +9.0 ps at FF,
IR drop 0.30% and 121.2 mW at the workload (signoff-eco1-01).

Release 2.0
-----------

Release 2.0 is the 1.0 GHz grade of the engine. It has the function of release 1.1, status word
included, and both levels are built again from 1.1's sources at 1,000 ps. The grade adds spare
cells for metal-only changes at both levels, brings the eight tile clock pins to one arrival, and
puts SLVT cells on the paths of the top that missed setup. The tile is signed off at
signoff-tile-2.0-02 and the top at signoff-top-2.0-01, both at commit 477837e, on the layouts
that the views of 2.0 come from.

Slot and constraints
~~~~~~~~~~~~~~~~~~~~

The macro drops into 1.1's slot. ``make compare-lef-2.0`` found the abstract of 2.0 equal to 1.1's
in the outline and in all 315 pins, each with its layer, its shapes and its place along its edge
(handoff-03, output in ``build/handoff/2.0/compare/lef.txt``). Your floorplan, pin planning,
supply straps and routing blockage therefore stand as they are. The obstructions add the SLVT
implant layers ``SLVTN`` and ``SLVTP``, which carry no wires.

``clk`` runs at 1,000 ps in ``func`` and at 10 ns in ``shift``. Every other entry of the table in
section Port budgets stands. The budgets outside the ports keep their picoseconds, and so do the
drivers, the loads, the uncertainties, the on-chip variation and the bound on ``rst_n``. Inside
the macro this leaves 412 ps on ``meas_`` and 522 ps on ``res_`` and ``cov_`` after the setup
uncertainty, and each port is registered at its edge.

========================================  ===================  ================================
Slack                                     Value                Run
========================================  ===================  ================================
setup, ``func``, SS                       +24.2 ps             signoff-top-2.0-01
hold, ``func`` and ``shift``, FF          +8.6 ps              signoff-top-2.0-01
setup at SS across both levels            +24.3 ps             flat timing, signoff-top-2.0-01
hold at FF across both levels             +8.6 ps              flat timing, signoff-top-2.0-01
tile setup at SS, hold at FF              +48.1 ps, +6.1 ps    signoff-tile-2.0-02
========================================  ===================  ================================

The scan chains are stitched again as in 1.0. Each chain holds 730 or 731 top flops after its
tile chain, 11,694 top flops in all, so every chain holds 3,098 to 3,100 flops (placement logs of
grade-tile-01 and grade-top-01). Generate your scan patterns from the netlist of 2.0. The spare
flops below are in no chain.

Timing views
~~~~~~~~~~~~

``make handoff-2.0`` builds the views of both levels into ``build/handoff/2.0/ekf_engine/`` and
``build/handoff/2.0/ekf_tile/``, and their text views are kept under ``views/2.0/``. Use the
tile's views of 2.0 with them, not those of 1.0. The engine contains SLVT cells, so your timer
must read the kit's SLVT libraries of each corner beside the LVT and RVT ones. As in 1.0, each
model leaves out the driver of its clock pin, and the pin carries the level's insertion delay.
The tile's constraints leave 700 ps outside each of its ports in ``func``, 70% of the period as
in 1.0.

======================================================  =========================================  =====================
Files under ``views/2.0/``                              Contents                                   Clock insertion
======================================================  =========================================  =====================
``ekf_engine/ekf_engine_ss.lib``, ``_ff.lib``           the engine's timing models at SS and FF    320.6 ps, 203.0 ps
``ekf_engine/ekf_engine_MODE_CORNER.sdc``               ``func`` and ``shift``, each at SS and FF
``ekf_engine/ekf_engine.lef``                           the engine's abstract
``ekf_tile/ekf_tile_ss.lib``, ``_tt.lib``, ``_ff.lib``  the tile's timing models at SS, TT and FF  143.3, 106.7, 86.7 ps
``ekf_tile/ekf_tile_MODE_CORNER.sdc``                   ``func`` and ``shift``, each at SS and FF
``ekf_tile/ekf_tile.lef``                               the tile's abstract
======================================================  =========================================  =====================

The insertion delays are those that the hand-off sessions wrote into the models (handoff-03).
``make compare-liberty-2.0`` compared the engine's models arc by arc with 1.1's, into
``build/handoff/2.0/compare/liberty_ss.txt`` and ``liberty_ff.txt`` (handoff-03). All 627 arcs
moved at both corners, no arc is in one model only, and the capacitance of each of the 313
signal pins changed, because both levels were placed and routed again. The largest move is
845.3 ps at SS and 825.6 ps at FF, both in the output transition of ``cov_rsp_data[52]`` at the
largest load of its table (368.64 fF). The comparison sets only entries of equal loads and slews
side by side. You must time the engine of 2.0 with its own models, not with 1.1's.

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells for metal-only changes. Every group holds the twelve cells
below, named ``spare_NN_NAME`` for group NN (for example ``spare_07_nor2_1``).

========================  ==========================  =============================================
Cells                     Names                       Cell
========================  ==========================  =============================================
two two-input NAND gates  ``nand2_0``, ``nand2_1``    ``NAND2x1_ASAP7_75t_R``
two two-input NOR gates   ``nor2_0``, ``nor2_1``      ``NOR2x1_ASAP7_75t_R``
two inverters             ``inv_0``, ``inv_1``        ``INVx1_ASAP7_75t_R``
two buffers               ``buf_0``, ``buf_1``        ``BUFx2_ASAP7_75t_R``
one AND-OR gate           ``mux_0``                   ``AO22x1_ASAP7_75t_R``, a 2:1 multiplexer with
                                                      one of the group's inverters on its select
two scan flops            ``flop_0``, ``flop_1``      ``SDFHx1_ASAP7_75t_R``
one tie cell              ``tie``                     ``TIELOx1_ASAP7_75t_R``
========================  ==========================  =============================================

The 22 inputs of a group, the flops' data, scan and enable inputs among them, are tied low to its
tie cell's net ``spare_NN_tie_lo``, and its 11 outputs are left open. The flops' clock pins sit on
leaf nets of the clock tree, so a flop that a change takes into use is already clocked. ``make
check-spares-2.0``, which reads both final DEFs, found every group complete, tied and open in this
way:

===============  ======  =====  ==========================
Level            Groups  Cells  Share of the level's cells
===============  ======  =====  ==========================
``ekf_tile``     20      240    1.05% of 22,827
``ekf_engine``   60      720    0.95% of 75,892
===============  ======  =====  ==========================

In the tile the groups stand on a grid of four columns and five rows, at the places below. Each
group starts within 0.9 um of its place, and its cells lie within 9.5 um to the east and 1.4 um
in height. Each quadrant of the core holds at least four whole groups, and the south row stands
about 8 um from the port edge.

========  ============  ============  ============  ============
y         x = 10.33 um  x = 28.82 um  x = 47.32 um  x = 65.81 um
========  ============  ============  ============  ============
67.66 um  ``spare_16``  ``spare_17``  ``spare_18``  ``spare_19``
52.87 um  ``spare_12``  ``spare_13``  ``spare_14``  ``spare_15``
38.07 um  ``spare_08``  ``spare_09``  ``spare_10``  ``spare_11``
23.27 um  ``spare_04``  ``spare_05``  ``spare_06``  ``spare_07``
8.48 um   ``spare_00``  ``spare_01``  ``spare_02``  ``spare_03``
========  ============  ============  ============  ============

At the top the groups stand in the two logic bands of the spine, 30 in each, every 11.5 um from
the west end to the east end, and they alternate between two heights in the band. Each group
starts within 0.8 um of its place, and its cells lie within 7.5 um to the east and 1.1 um in
height. The widest gap between groups along a band is 5.4 um.

============================  ============================  =========================  ======================
Band                          Groups                        x of group n               y, even and odd n
============================  ============================  =========================  ======================
south, y = 79.4 to 113.4 um   ``spare_00`` to ``spare_29``  14.0 + 11.5 n um           90.61 and 102.17 um
north, y = 157.6 to 190.6 um  ``spare_30`` to ``spare_59``  14.0 + 11.5 (n - 30) um    168.47 and 179.71 um
============================  ============================  =========================  ======================

The nearest group to each port group is ``spare_00``, 13.9 um from ``meas_data[6]`` on the west
edge, and ``spare_59``, 5.7 um from ``res_data[60]`` on the east edge. For the ``cov_`` and scan
pins of the north edge it is ``spare_37``, 11.6 um from the foot of the west channel, where
their wires enter the spine.

Clock
~~~~~

The top's tree drives each tile's clock pin earlier than the top's registers by the tile's
insertion delay, and the eight pins arrive together. The last cell before each pin is a delay
buffer (``u_tileN_clock_delay_*``), sized on the routed wires. The ranges below come from the
flat timing of both levels (``make check-flat-timing-2.0``) on the parasitics of the two sign-off
runs.

==============================================  ==================  ==================  ================================
Clock arrival after the ``clk`` pin             SS                  FF                  Run
==============================================  ==================  ==================  ================================
mean at the top's registers                     355.4 ps            217.0 ps            signoff-top-2.0-01
largest offset of a port register from it       26.1 ps                                 signoff-top-2.0-01
all registers and SRAMs of both levels          321.2 to 384.6 ps   196.3 to 236.4 ps   flat timing, signoff-top-2.0-01
tile clock pins                                 211.4 to 219.0 ps   124.9 to 134.5 ps   flat timing, signoff-top-2.0-01
mean at a tile's registers after its clk pin    159.7 ps            93.5 ps             signoff-tile-2.0-02
==============================================  ==================  ==================  ================================

The mean at TT is 266.1 ps (signoff-top-2.0-01). The tile clock pins lie within 7.6 ps of each
other at SS (6.5 ps on their early arrivals), against the 15 ps that the grade allows, and within
9.6 ps at FF. The range over both levels is 63.4 ps at SS and 40.1 ps at FF without derates. With
5% derates on its two ends it widens to 98.7 ps at SS and 61.8 ps at FF, against 100 ps, so the
derated range at SS has only 1.3 ps to spare. Its earliest sinks are spare flops
(``spare_01_flop_0`` of the top at 321.2 ps and ``spare_13_flop_0`` of ``u_tile2`` at 327.5 ps),
and its latest is a register of the factor unit at 384.6 ps.

Power and SLVT cells
~~~~~~~~~~~~~~~~~~~~

The power is that of the sustained workload at TT, as in 1.0, with the clock at 1,000 ps. Each
tile counts with the power of its own sign-off run. The SLVT share is measured on each level's
final netlist (``make check-slvt-tile-2.0`` and ``make check-slvt-top-2.0``).

=====================================  ==========  ==============================  ===================
Figure                                 1.1         2.0                             Run of 2.0
=====================================  ==========  ==============================  ===================
engine in all                          121.2 mW    133.8 mW                        signoff-top-2.0-01
leakage, included above                1.6 mW      1.59 mW                         signoff-top-2.0-01
one tile                               6.86 mW     7.79 mW                         signoff-tile-2.0-02
leakage of one tile, included above    --          0.006 mW                        signoff-tile-2.0-02
SLVT share, ``ekf_engine``             0%          2.2% (1,651 of 75,892 cells)    signoff-top-2.0-01
SLVT share, ``ekf_tile``               0%          0.0% (0 of 22,827 cells)        signoff-tile-2.0-02
=====================================  ==========  ==============================  ===================

The figures of 1.1 are those of signoff-eco1-01, with the tile of 1.0 (signoff-tile-06). The power
grows with the clock rate, while the workload's energy stays within 1% of 1.1's, 8,131 nJ against
8,181 nJ (signoff-top-2.0-01 and signoff-eco1-02). The tile met 1,000 ps without any SLVT cell,
and the top's SLVT cells are few, so the leakage stays at 1.6 mW. The static IR drop is 0.34% at
the top (2.38 mV on ``VDD`` at ``u_tile7``) and 0.31% in the tile (2.15 mV on ``VSS``), 0.65%
together against 3% (signoff-top-2.0-01 and signoff-tile-2.0-02).

Release 2.1
-----------

Release 2.1 is release 2.0 with bit 8 of the status word, failed since read (interface
specification, section Status word), made in metal only on 2.0's routed top. The macro keeps 2.0's
cells and their places, the fillers included, and its outline, pins, clock tree and layers from
V5 up, so it drops into 2.0's slot, and wafers of 2.0 finish with new masks of M1 to M5 and V1 to
V4. The tile is 2.0's, with its views. The engine is signed off at signoff-eco2-01, and passed
its release runs at signoff-eco2-02 (commit 9879f6c) and signoff-eco2-03 (commit 8c9050d, the
release).

Bit 8
~~~~~

A read of covariance address 2,046 returns bit 8 set when a batch has given a status other than
OK since the last read of 2,046 or since reset. The read clears it, so read the word once between
your propagations and treat bit 8 as a failure you did not see on the result stream, whatever
code bits 7:4 show. Writes to 2,046, claims and releases leave the bit alone, and every other bit
and address behaves as in 2.0.

Slot and timing
~~~~~~~~~~~~~~~

``make compare-lef-2.1`` found the abstract of 2.1 equal to 2.0's in the outline, in all 315
pins with their layers, shapes and order, and in the obstructions (handoff-2.1-01). The
constraints and budgets are 2.0's.

========================================  ===================  ================================
Slack                                     Value                Run
========================================  ===================  ================================
setup, ``func``, SS                       +24.152 ps           signoff-eco2-01 (2.0: +24.153 ps)
hold, ``func`` and ``shift``, FF          +8.564 ps            signoff-eco2-01 (2.0: +8.564 ps)
setup at SS across both levels            +24.3 ps             flat timing, checks-2.1-01
hold at FF across both levels             +8.6 ps              flat timing, checks-2.1-01
========================================  ===================  ================================

The power at the workload stays at 133.8 mW with 1.59 mW of leakage, and the static drop at
0.34% (signoff-eco2-01). The clock reaches the same sinks at the same arrivals as in 2.0, with the
same spreads over both levels.

Timing views
~~~~~~~~~~~~

``make handoff-2.1`` builds the engine's views into ``build/handoff/2.1/ekf_engine/``, and their
text views are kept under ``views/2.1/ekf_engine/``. Use them with the tile's views of 2.0.
``make compare-liberty-2.1`` compared the models arc by arc with 2.0's (handoff-2.1-01): all 627
arcs are in both models, and no pin's direction or capacitance changed. At SS 508 arcs moved, the
most by 5.29 ps in ``cov_rsp_data[63]``'s clock-to-output delay; at FF 464 moved, the most by
2.25 ps in the same arc. The models are within 2.70 ps of the routed netlist at every port group
(checks-2.1-01). Time the engine of 2.1 with its own models.

Scan
~~~~

The new register, the spare flop ``spare_46_flop_0``, is on scan chain 4 between
``u_writeback.stage1_tag[93]`` and ``u_writeback.switch_wait[5]``. Chain 4 now holds 3,101
flops, 732 of them top flops after its tile chain, so the pattern it shifts out is inverted once
more than in 2.0. Every other chain is 2.0's. Generate your scan patterns from the netlist of 2.1.

Spare cells
~~~~~~~~~~~

The change took 12 spare cells: in group 46 both NAND2s, both NOR2s, both inverters, the AO22
and ``flop_0``, and in group 44 both NAND2s, ``nor2_0`` and the AO22. ``make check-spares-2.1``
found every other cell of all 60 groups tied and open as in 2.0.

===============  ======================================  ==========================================
Group            In use in 2.1                           Left for a later change
===============  ======================================  ==========================================
``spare_46``     ``nand2_0``, ``nand2_1``, ``nor2_0``,   ``buf_0``, ``buf_1``, ``flop_1``
                 ``nor2_1``, ``inv_0``, ``inv_1``,
                 ``mux_0``, ``flop_0``
``spare_44``     ``nand2_0``, ``nand2_1``, ``nor2_0``,   ``nor2_1``, ``inv_0``, ``inv_1``,
                 ``mux_0``                               ``buf_0``, ``buf_1``, ``flop_0``, ``flop_1``
58 others        none                                    all twelve cells
===============  ======================================  ==========================================

The groups nearest the covariance port and result logic are 44 and 46 in the north band, 28 and
18 um from the change's centre. That logic sits between the SRAM pairs, at least 32 um from any
group, so a later change on its latest paths should reach them through early inputs, as 2.1 does.

Release 3.0
-----------

Release 3.0 is the engine for a filter of at most 48 states. It has the function of release 2.1,
status word and bit 8 included, with n from 1 to 48, on twelve ``fakeram7_128x64`` SRAMs of 128
words in place of the ``fakeram_256x64`` ones, in a smaller outline. The tiles are 2.0's,
unchanged, with their views. The clock, the constraints and the port budgets are 2.0's. The
engine is signed off at signoff-n48-03 and passed its release run at signoff-n48-04. Use the
interface specification's section Release 3.0, which the derivative's tree carries, with the
sections that it amends.

Address map
~~~~~~~~~~~

The covariance port keeps its ports and timing. The store holds the 78 tiles of P at n = 48,
addresses 0 to 623, and the port compares the whole 11-bit address with 624, so no address from
624 up reaches a bank, whatever its low bits.

==============  ===================================================  ====================================================
Address         Read                                                 Write
==============  ===================================================  ====================================================
0 to 623        the stored word, also for tiles past the current n   stores the word
624 to 2,045    zero                                                 ignored
2,046           the status word, as in 2.1                           ignored
2,047           zero                                                 bit 0 set claims P, bit 0 clear releases it
==============  ===================================================  ====================================================

After a request is taken, the next can be taken at the third edge at the earliest, or at the
second after a write to an address from 624 to 2,047. Reads of 624 to 2,046 answer at the same
edge. A configuration packet may carry any n from 0 to 127: under n from 1 to 48 and m from 1 to
8 the batch runs, and otherwise the packet is consumed in full and the batch ends with
BAD_CONFIG. A result packet carries ceil(n/2) dx words when n is in 1 to 48. A host that drives a
2.1 engine with n above 48 must stay within 48 here.

Outline and pins
~~~~~~~~~~~~~~~~

The macro is a rectangle of 359.964 x 257.850 um (92,817 um2), 12.15 um lower than 2.0's, with
the same width. It has the same 313 signal pins on the same sides, layers and in the same order
as 2.0, and the pins keep their shapes. ``make compare-lef-3.0`` held the ports, sides and order
to 2.0's abstract and listed each moved pin (handoff-3.0-01, list in
``build/handoff/3.0/compare/lef.txt``):

======  ====  =====  =============================================  =============================================
Edge    Pins  Layer  3.0                                            against 2.0
======  ====  =====  =============================================  =============================================
north   161   M5     y = 257.754 um (the pin's centre); x = 92.172  the same x, 12.15 um lower with the edge
                     to 268.092 um in three groups
south   18    M5     y = 0.096 um; x = 95.628 to 264.348 um         unchanged
west    67    M4     y = 80.124 to 177.708 um, 1.440 or 1.488 um    the same order over a span of 97.6 um in
                     apart                                          place of 109.6 um (y = 80.220 to 189.804 um)
east    67    M4     as on the west                                 as on the west
======  ====  =====  =============================================  =============================================

The north groups stay centred on the channels between the tile columns, at x = 95.838, 179.982
and 264.126 um, and ``clk`` stays at x = 179.676 um. A neighbour placed against 2.0's west or east
edge needs its wires to ``meas_`` and ``res_`` moved along the edge; one against the north or
south edge keeps its x positions.

The power pins are 33 M9 straps a net, as in 2.0, at the same x (``VDD`` at 11.88 + 10.8 i um,
``VSS`` at 6.48 + 10.8 i um, i = 0 to 32), 1.6 um wide, from y = 1.071 to 256.779 um.

Timing, power and clock
~~~~~~~~~~~~~~~~~~~~~~~

The constraints are 2.0's with the derivative's SRAM: ``clk`` at 1,000 ps in ``func`` and 10 ns
in ``shift``, and every port budget, driver, load and uncertainty of 2.0.

========================================  ===================  ================================
Figure                                    Value                Run
========================================  ===================  ================================
setup, ``func``, SS                       +24.6 ps             signoff-n48-03
hold, ``func`` and ``shift``, FF          +10.7 ps             signoff-n48-03
output setup at a port, ``func``, SS      +111.5 ps            signoff-n48-03
output hold at a port, FF                 +79.6 ps             signoff-n48-03
setup at SS across both levels            +18.4 ps             flat timing, checks-3.0-02
hold at FF across both levels             +8.6 ps              flat timing, checks-3.0-02
engine in all at the workload, TT         133.7 mW             signoff-n48-03
leakage, included above                   1.59 mW              signoff-n48-03
static drop on ``VDD``, on ``VSS``        1.68%, 1.30%         signoff-n48-03
========================================  ===================  ================================

The power counts each tile with the 7.79 mW of its own run (signoff-tile-2.0-04) and each SRAM
with its Liberty view and the 1.5 mW that the limits add. The drop of 1.68% (11.8 mV at
``u_pbank5``) is against the top's 2.0%, and the tile's own 0.31% comes on top of it, 1.99%
against the 3% of a rail.

The tree drives each tile's clock pin earlier than the top's registers, as in 2.0, but 10 ps
later than the tiles' insertion delay alone would give, so that each tile's registers lie within
the range of the top's.

==============================================  ==================  ==================  ================================
Clock arrival after the ``clk`` pin             SS                  FF                  Run
==============================================  ==================  ==================  ================================
mean at the top's registers                     397.4 ps            235.5 ps            signoff-n48-03
largest offset of a port register from it       19.7 ps             13.3 ps             signoff-n48-03
all registers and SRAMs of both levels          374.9 to 424.3 ps   221.9 to 252.1 ps   flat timing, checks-3.0-02
tile clock pins                                 258.5 to 263.2 ps   149.1 to 156.7 ps   flat timing, checks-3.0-02
==============================================  ==================  ==================  ================================

The mean at TT is 293.1 ps (signoff-n48-03). The range over both levels is 49.4 ps at SS and
30.2 ps at FF without derates, and 89.3 and 53.9 ps with 5% derates on its two ends, against
100 ps.

Scan
~~~~

The chains run through the tiles as in 2.0. Each chain holds the tile chain of 2,368 or 2,369
flops and 715 or 716 top flops, 3,084 or 3,085 flops in all, and 11,454 top flops are on the
chains (placement log of the layout of signoff-n48-03, and a shift through every chain of its
routed netlist). The top's 130 spare flops are on no chain. Generate your scan patterns from the
netlist of 3.0.

Views
~~~~~

``make handoff-3.0`` builds the engine's views into ``build/handoff/3.0/ekf_engine/``, and the
text views are kept under ``views/3.0/ekf_engine/``, under 2.0's names. Use them with the tile's
views of 2.0. The module keeps the name ``ekf_engine``, so a chip reads either the full engine's
views or the derivative's, never both. The models give clock insertion delays of 366.5 ps at SS
and 222.3 ps at FF, about 45 ps and 20 ps more than 2.0's, since the derivative's tree is later
as a whole; the port budgets count from the mean arrival at the engine's registers, so they stand
as they are.
