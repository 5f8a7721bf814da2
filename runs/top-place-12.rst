top-place-12: engine placement with the product issuer's lookups a cycle ahead
=============================================================================

This run added to top-place-11 one change in the product issuer. A window may start only once
its H column has arrived and the HP pair that its S step loads has been written. Both facts
come from across the spine (the front end's column count, the write-back's done bits). They
are now looked up a cycle ahead into registers, once for the current window and once for the
window that follows it, and a register that notes whether the window changed at the last edge
picks one of the two. Both inputs only grow within a batch, so a lookup that is a cycle old can
delay a window but never starts one early. The batch took 9,765 cycles (one more than before)
and all eight testbench runs passed.

=====================================  =============  =============
figure                                 top-place-11   top-place-12
=====================================  =============  =============
cells after placement                  79,367         77,543
cell area                              10,816.7 um2   10,743.5 um2
worst setup slack                      -196.2 ps      -132.6 ps
total negative slack                   -3,585.7 ps    -1,402.3 ps
failing endpoints                      89             30
=====================================  =============  =============

No path into the sequencer's action register fails by more than 13 ps. The worst endpoints
are now the factor unit's operand registers, behind its scoreboard and issue decision
(``u_factor.u_issue.issue_word`` to ``operand_b``, -132.6 ps, 11 endpoints), which failed by
20 ps at most in the earlier runs, and whose last 200 ps here are wire. Next come the
sequencer's ``np``, ``nc`` and ``nb`` behind the front end's ``batch_start`` (-94.2 ps), the
tiles' ``scan_out`` to the port (-68.1 ps) and the Sinv select (-48.6 ps). Timing is at the
slow corner with ideal clocks on estimated wires. Not run: routing, the clock tree and hold.
