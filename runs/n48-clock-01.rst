n48-clock-01: the clock's derated spread across both levels of 3.0
===================================================================

The project's checks on the first recorded sign-off of 3.0 (checks-3.0-01, on signoff-n48-02,
commit 9be602d) passed every item but one. Flat timing across both levels, with each tile's
parasitics, found the clock's spread at SS 61.5 ps without derates and 100.8 ps with the 5%
derates on its two ends, over the 100 ps that the specification allows::

    PASS skew/func/SS: clock arrival from 362.8 ps (u_tile1/spare_13_flop_0/CLK) to 424.3 ps (u_factor.u_nwriter.n_wr_data[21]$_DFFE_PP_/CLK), 61.5 ps across both levels, at most 100 ps
    FAIL skew_derated/func/SS: latest 424.3 ps x 1.05 = 445.5 ps, earliest 362.8 ps x 0.95 = 344.6 ps, 100.8 ps across both levels, at most 100 ps

At FF it was 35.3 ps raw and 58.7 ps derated, within the limit.

What set it
-----------

===========================  =====================  ==========================================
sinks at SS                  arrival                note
===========================  =====================  ==========================================
top registers                374.9 to 424.3 ps      the latest, ``u_factor.u_nwriter``
SRAM clock pins              383.3 to 419.5 ps
tile registers               362.8 to 415.9 ps      the earliest, a spare flop of ``u_tile1``
tile clock pins              246.1 to 257.2 ps      ``u_tile1`` 5 ps ahead of the others
===========================  =====================  ==========================================

- A tile's registers reach from 116.7 to 158.7 ps after its clock pin, a range of 42 ps whose
  early end lies further from its mean than the top's does. The tree stage set the pins at the
  top's register mean less the tiles' mean insertion (review finding R-09), so each tile's
  earliest register stood about 12 ps ahead of the top's earliest.
- ``u_tile1`` stood 5.1 ps ahead of the routed top's target: it had no delay buffer, and every
  cell of the list would have passed the target by more than that.
- The whole tree is about 40 ps later than 2.0's (tile pins 211 to 219 ps there), and the
  derates scale with the arrival, which takes about 4 ps more of the limit than in 2.0.

Attempts
--------

Each attempt ran the whole flow of 3.0 at 8 threads in a folder of its own and was judged at the
global route and on the routed top.

==========================================  ==========================  ==========================================
attempt (run)                               global route                result
==========================================  ==========================  ==========================================
the tree stage's target 10 ps later         1 gcell edge over by one    stopped before detailed routing; the
(n48-clock-01a)                             track, at the north mouth   tree's buffers moved the placement, and
                                            of P2 and P3's pin channel  the edge is one the base route just met
  and 5% held back on M6 in place of 10%    the same edge, the same     the share changed M6's resources by 0.06%;
  (n48-clock-01b)                           slack                       not kept
the routed top's trim 10 ps past the        as the base (placement and  adopted: pins 253.8 to 257.6 ps in the
middle of the eight pins (n48-clock-01)     global route unchanged)     flow, ``u_tile1`` given a ``BUFx6f``
==========================================  ==========================  ==========================================

Adopted: ``tile_clock_offset`` of 10 ps in ``flow/ekf_engine/settings_n48.tcl``, read by the
routed top's trim (``flow/ekf_engine/tile_clocks_eco.tcl``, where it is 0 for 2.0), at 093d836.
The trim resized seven delay buffers, added one to ``u_tile1``, rerouted 16 nets with 0
violations, and the eco stage found nothing to repair: final setup +10.2 ps at SS and hold
+8.4 ps at FF in the flow's extraction, as before. 1.0 to 2.1 rebuilt to the recorded sums.

On the parasitics of a sign-off run of the new layout (``--only parasitics``), flat timing gave:

==============================  ================  ================
figure                          before, 9be602d   after, 093d836
==============================  ================  ================
spread at SS, raw               61.5 ps           49.4 ps
spread at SS, derated           100.8 ps          89.3 ps
spread at FF, raw               35.3 ps           30.2 ps
spread at FF, derated           58.7 ps           53.9 ps
tile clock pins at SS           11.1 ps apart     4.7 ps apart
flat setup at SS                +18.4 ps          +18.4 ps
flat hold at FF                 +8.6 ps           +8.6 ps
==============================  ================  ================

The earliest sink at SS is now the top's spare flop ``spare_26_flop_1`` (374.9 ps), and the
earliest tile register, also a spare flop, is at 378.1 ps. Leaving the spare flops out could only
narrow the range, so the 10.7 ps left under the limit do not rest on an unused cell.
