eco2-01: bit 8 of the status word as a metal-only ECO of release 2.0's routed top
==================================================================================

Release 2.1 adds bit 8 of the status word, failed since read (design review R-10). The source
change is ``eco/status-failed.patch``, applied after ``eco/status-word.patch`` in
``build/ekf_engine_eco2/tree``. The layout change is ``make eco2``, four short router sessions at
8 threads on a copy of release 2.0's final DEF, which change nets and wires only: no cell is
added, removed, resized or moved.

The start
---------

The ECO starts from ``build/ekf_engine_1ghz/final.def``, whose SHA-256 is committed in
``eco/status-failed.sha256``::

    7b59806ff4497a2f6d492519ab074c40d0fa383b7cfb739b18d6bb3e8ab758c4  build/ekf_engine_1ghz/final.def

The build folder that signoff-top-2.0-01 read was not kept, so this is the sum of the DEF that a
clean checkout built again with ``make signoff-2.0`` (make-signoff-2.0-01, on 0b57d50). That run's
sign-off of the top gave signoff-top-2.0-01's figures to the last digit (setup +24.153 ps at SS,
hold +8.564 ps at FF, 133.83 mW), passed its record check 17 of 17, and found the committed
views of 2.0, which were written from the signed-off DEF, equal to the ones built from this DEF.
A second clean build in another folder gave the same sum. The stage stops on any other start; with
a line added to the end of the DEF it printed::

    eco2: build/ekf_engine_1ghz/final.def has SHA-256 a6dd991da69c66483c2ac2c12e572b148e6b89783a1b94988f82f507de899a2d, not 7b59806ff4497a2f6d492519ab074c40d0fa383b7cfb739b18d6bb3e8ab758c4, the start that release 2.0 was signed off on
    make: *** [eco/eco2.mk:48: build/ekf_engine_eco2/start.def] Error 1

The change on spare cells
-------------------------

``scripts/eco_verify.py`` compared the start's netlist with the synthesis of the patched RTL on
random words for every register, block output and port (the 120 unused spare flops aside), and
found exactly the two points of the change::

    eco verify: expected difference at reg:u_covport.cov_rsp_data_q[8]
    eco verify: expected difference at reg:u_covport.failed_q (not in the layout)
    eco verify: PASS, 15566 compare points, 2 differences, all expected

``scripts/eco_spares.py`` then mapped the change by the rules in
``eco/status-failed.rules.json``. Each input of the change is an existing net found by the
function it computes of named registers, over every value of them and with two random settings
of the rest: ``rst_n`` of the port unit's reset synchronizer, ``taken_q``, the decode of a read
of 2,046, the result unit's status load (inverted) and the four status code bits (inverted). The
gates form the register's next state, not reset and (set or (q and not clear)), and the response
bit as the response register's select input takes it. Before any layout work the script checks
that the gates give the rules' expressions for all 1,024 values of their ten inputs.

====================  ===========================================  ===========================
spare cell            serves as                                    group, distance
====================  ===========================================  ===========================
``spare_46_flop_0``   ``u_covport.failed_q``, the new register     46, 18.2 um from the change
``spare_46_nand2_0``  low while a read of 2,046 is captured        46
``spare_46_nor2_0``   the captured bit 8 of the response           46
``spare_46_mux_0``    the response register's bit 8 select input   46
``spare_46_nand2_1``  low when status code bits 0 and 1 are zero   46
``spare_46_nor2_1``   high for the code OK (zero)                  46
``spare_46_inv_0``    the register's true output                   46
``spare_46_inv_1``    the register's next state                    46
``spare_44_nand2_0``  low when status code bits 2 and 3 are zero   44, 28.0 um
``spare_44_nor2_0``   set: a status load with a failing code       44
``spare_44_mux_0``    set, or the bit held while no read captures  44
``spare_44_nand2_1``  the next state inverted, with the reset      44
====================  ===========================================  ===========================

All 27 inputs of these cells left their groups' tie nets. From ``spare_44_tie_lo``: ``spare_44_mux_0``
A1, A2, B1 and B2, ``spare_44_nand2_0`` A and B, ``spare_44_nand2_1`` A and B, ``spare_44_nor2_0``
A and B. From ``spare_46_tie_lo``: ``spare_46_flop_0`` D, SE and SI, ``spare_46_inv_0`` A,
``spare_46_inv_1`` A, ``spare_46_mux_0`` A1, A2, B1 and B2, ``spare_46_nand2_0`` A and B,
``spare_46_nand2_1`` A and B, ``spare_46_nor2_0`` A and B, ``spare_46_nor2_1`` A and B. Both groups keep their other cells,
two buffers, a flop and the rest of group 44, tied and open. The flop's clock pin stays on
``clknet_leaf_125_clk``.

The register joins scan chain 4 between ``u_writeback.stage1_tag[93]`` and
``u_writeback.switch_wait[5]``, 0.4 um away: its SI takes the former's output, its SE the leaf
``net21074`` of the scan enable tree, and the latter's SI now takes the new register's output.
The chain grows from 3,100 to 3,101 flops, so its parity of inversions changes, which the scan
shift check takes from the lengths that the stage prints.

The nets
--------

The edit session connected 41 pins on 26 nets, and ``scripts/eco_splice.py`` checked, before
any routing, that every other net and every section of the DEF still equalled the start. The
groups' member order is the only text that the router writes differently, and it is compared as a set.

===============  =====  ==================================================================
kind             count  nets
===============  =====  ==================================================================
new              12     ``eco2_*``: the gates' outputs and the register's output
read             9      the four status code outputs ``_000149_`` to ``_000152_``, the reset
                        ``_019653_``, ``taken_q`` true ``_020569_``, the read decode
                        ``_031569_``, the status load ``net15790`` and the scan enable
                        ``net21074``: each keeps all of its 2.0 wiring and gains a branch from
                        its driver's pin
cut              5      the scan link ``_000896_``, the select inputs ``net1395`` (taken_q
                        inverted) and ``_020587_`` (the read data bit), and the two tie nets:
                        each lost a pin, had nothing above M5, and was routed again on M2 to M5
===============  =====  ==================================================================

The routing session held the 77,178 other nets as special nets with their shapes, routed the 26
on M2 to M5 with 0 overflow in global routing, and took 10 s. The splice kept every held net
byte for byte, each read net's 2.0 statements ahead of its branch, and the layers from V5 up of
every changed net. No other net moved.

=======  ======================  ======================
mask     statements added        statements removed
=======  ======================  ======================
M2       60 wires, 28 patches    65 wires, 4 patches
M3       113 wires, 10 patches   44 wires
M4       248 wires, 6 patches    19 wires
M5       176 wires               4 wires
V1       58 vias                 38 vias
V2       89 vias                 47 vias
V3       125 vias                22 vias
V4       346 vias                7 vias
=======  ======================  ======================

The masks that change are M1 (only by the landing pads of new V1 vias) to M5 and V1 to V4.
V5 to Pad are unchanged. The wiring grew by 598 um to 1,109,708 um and by 504 vias (the sign-off
figures of signoff-eco2-01 against signoff-top-2.0-01).

Timing on the way
-----------------

The first mapping rewired the response register's data pin through an OR of the spare cells.
That pin sits on the covariance port's load-select path, the start's latest in the unit, and the
nearest groups lie 32 um or more away, because the spare bands run above and below the SRAM row
while the port logic sits between the SRAM pairs. By the finish session's extraction:

=======================================================  ==============  ===================
mapping                                                   setup at SS     worst path
=======================================================  ==============  ===================
OR of NOR2 and inverter, gates in the first free group    -175.3 ps       select tree to D
OR as one AO22 in the group nearest the register          -57.8 ps        select tree to D
the same, and a spare BUFx2 to drive the wire back        -45.4 ps        select tree to D
bit 8 through the response register's select inputs       +0.2 ps         the start's worst
=======================================================  ==============  ===================

The last mapping leaves the data pin and its late select alone. The response register's gate
(``AO32``) takes the read data bit and ``taken_q`` inverted on its A inputs; both now take one
new net, the read data bit when no read of 2,046 was taken and the held bit 8 when one was, so
the change only reaches early inputs. The finish session then found 0 routing violations, 0
antenna faults, +0.2 ps of setup at SS (a tile's scan_en, which sign-off does not time) and
+9.7 ps of hold at FF, all as at the start. The new register's scan path met hold without a
buffer, so no spare buffer or inverter pair was needed.

``scripts/eco_verify.py`` found the edited netlist equal to the synthesis at all 15,566 compare
points, with the spare flop standing for ``u_covport.failed_q``. The sign-off command's
equivalence check then proved it (signoff-eco2-01).

What was not checked here
-------------------------

The router's own count of 126 violations in the routing session comes from the read nets' pins
that the session detaches to route only their branches; the finish session's check of the whole
spliced layout counts 0, and so does the sign-off command's routing and DRC. The random
comparison of ``scripts/eco_verify.py`` is no proof; the equivalence check is.
