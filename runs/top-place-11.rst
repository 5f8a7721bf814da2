top-place-11: engine placement with local copies of far inputs
==============================================================

This run added to top-place-10: a synchronizer of its own for each port unit (front end,
covariance port, result unit), so that the reset of the port units no longer runs through a
tree across the spine; the sequencer takes its configuration on ``batch_start`` alone, since a
batch starts only while it is idle (an assertion checks this); a one-cycle-old copy of the H
column count in the product issuer; the K^T done bits of the gain issuer's D pairs looked up a
cycle ahead; and the Sinv column select written as an AND-OR of each word's eight entries.

=====================================  =============  =============
figure                                 top-place-10   top-place-11
=====================================  =============  =============
cells after placement                  78,645         79,367
cell area                              10,743.4 um2   10,816.7 um2
worst setup slack                      -154.6 ps      -196.2 ps
total negative slack                   -9,130.3 ps    -3,585.7 ps
failing endpoints                      212            89
=====================================  =============  =============

The reset, ``m_q``, ``pair_of`` and Sinv paths are gone or nearly so (Sinv select -44.8 ps).
The copy of the column count did not help: placement put it beside the front end, so the
wire across the spine still comes before the comparison (400 ps), and the action register
is reached at -196.2 ps through 43 endpoints. Outside the sequencer, the result unit's
``res_ready`` to ``res_data_q`` (-81.8 ps), the tiles' ``scan_out`` to the port (-67.2 ps) and
``scan_en`` to the flops' scan enable (-42.7 ps) fail. The batch took 9,764 cycles and all eight
testbench runs passed. Not run: routing, the clock tree and hold.
