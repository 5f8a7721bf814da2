top-place-08: engine placement after the sequencer and write-back fixes
=======================================================================

This run took commit 6f175b9 through ``make place-top check-floorplan`` in ``build/ekf_engine``.
The sequencer now decides its actions a cycle ahead, the write-back registers the tiles'
``wb_valid`` before its done logic, and the port units register their inputs first.
Synthesis (medium effort) gave 50,065 cells and missed the clock by 77 ps by its layout
estimate, with the factor unit's multiply-add (stage 3 to stage 4) as the latest path.

=====================================  =====================
figure                                 value
=====================================  =====================
cells after placement                  77,060
cell area                              10,555.8 um2
utilization of the spine's rows        53.3%
worst setup slack                      -157.8 ps
total negative slack                   -14,224.4 ps
=====================================  =====================

The H/K bank address paths of top-place-07 are gone. The worst endpoints are now the
sequencer's action register: ``u_sequencer.u_product.window[51]`` to ``u_sequencer.action[140]``
runs through about twenty gates (-157.8 ps), and ``action[204]``, ``[137]``, ``[154]`` and
``[139]`` follow at -135 to -147 ps. The window-to-action logic itself is too deep for one
cycle, so the next change splits it in the RTL. A trial synthesis at high effort met the clock
by the layout estimate everywhere except the sequencer's ``pair_of`` to ``action`` path, so the
top's synthesis now runs at high effort.
Not run: routing, the clock tree and hold.
