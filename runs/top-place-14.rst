top-place-14: engine placement with the job sizes taken from the sequencer's own copy
====================================================================================

This run added to top-place-13 two changes in the sequencer. The job sizes are loaded in the
setup cycle from ``n_q`` (taken on ``batch_start``), and the configuration check is formed from
``n_q`` and ``m_q``, so the sequencer no longer shares the front end's range check. The product
issuer's crossbar group is counted as settled by a small counter that is set at the edge that
changes the group, instead of comparing the group with a delayed copy. It waits the same three
cycles as before. The tile views are those of top-place-13, and the make call now keeps the
tile's own build folder untouched. The batch took 9,765 cycles and all eight testbench runs
passed, as did the smoke cases n = 5, 13, 44 and 88.

=====================================  =============  =============
figure                                 top-place-13   top-place-14
=====================================  =============  =============
cells after placement                  78,258         77,752
cell area                              10,790.6 um2   10,751.0 um2
worst setup slack                      -194.5 ps      -131.8 ps
total negative slack                   -3,136.7 ps    -1,210.5 ps
failing endpoints                      65             46
=====================================  =============  =============

No endpoint in the sequencer, the write-back or the front end fails. The failing endpoints are
the factor unit's operand registers (``fetch_member`` to ``operand_c``, -131.8 ps), the Sinv select
(-73.4 ps), the multiply-add's first stage behind ``operand_b`` (-43.5 ps) and the tiles' scan
chains to ``scan_out`` (-97.5 ps). The operand and Sinv paths both read the factor unit's
register file, which is spread over 150 um of the spine, and in both the one-hot select spends
about 400 ps in buffer chains before the AND-OR that reads the words. Not run: routing, the clock
tree and hold.
