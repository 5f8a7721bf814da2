top-place-10: engine placement with the sequencer's decision gated last
=======================================================================

This run took commit 6f175b9 with changes to the sequencer, the write-back and the broadcast
bus through ``make place-top`` in a folder of its own. Before the change, every failing
endpoint of top-place-08 was listed from its placed database. Most of them come from three
causes in the spine's control:

=========================================================================  ========  =====
endpoints, from the start register                                          worst ps  count
=========================================================================  ========  =====
``u_sequencer.action`` from the product issuer's window register            -157.8    127
``u_broadcast.sinv_q`` from ``u_broadcast.column_pipe``                     -123.5    2
``u_sequencer.action`` from ``u_writeback.granted``                         -105.3    15
``u_frontend.config_bad_q``, ``cfg_r_q`` from the reset synchronizer        -97.0     16
product issuer's counters and window from its window register               -92.0     85
=========================================================================  ========  =====

The product issuer decided whether a window may start (H columns present, HP pairs written,
drains free) and then ran the load selection behind that decision. Its serve logic now assumes
an open window, and the action, the drain pushes and their descriptors are gated last. The gain
issuer read ``drain_nearly_free``, which the write-back computed from its grant counters. That
flag is now registered from the descriptors' next state, so it keeps its value cycle for cycle.
The Sinv column select ran through the factor unit's multiplexer and back across the spine in
one cycle. The select now comes a cycle earlier and the column is registered twice.

=====================================  =============  =============
figure                                 top-place-08   top-place-10
=====================================  =============  =============
cells after placement                  77,060         78,645
cell area                              10,555.8 um2   10,743.4 um2
worst setup slack                      -157.8 ps      -154.6 ps
total negative slack                   -14,224.4 ps   -9,130.3 ps
failing endpoints                      289            212
=====================================  =============  =============

The total fell by a third, but the worst path stayed. It now starts at the front end's
``h_columns_q`` at the west end of the spine and crosses to the product issuer at the east end
(430 ps of wire) before the comparison with the window's column. Synthesis folded the late
window gate back into the load selection, so about seven gates still follow it. The next
worst paths are the sequencer's ``m_q`` behind the front end's ``batch_start`` (-79.4 ps) and
the Sinv select into the first new register (-66.1 ps). Timing is at the slow corner with ideal
clocks on estimated wires. All eight testbench runs passed on this RTL (batch 9,764 cycles).
Not run: routing, the clock tree and hold.
