top-place-13: engine placement with the configuration taken in every idle cycle
==============================================================================

This run added to top-place-12 one change in the sequencer. The job sizes (``nb``, ``nc``,
``np``, rounds, the S co-run and its start) and the configuration check followed the
configuration in every idle cycle instead of loading on ``batch_start``, so that the late
``batch_start`` no longer reached them. The make call also rebuilt the tile (synthesis, route,
views) in the tile's own build folder, because the tile's stamp had changed, so this run places
against tile views newer than those of the earlier runs. The batch took 9,765 cycles and all
eight testbench runs passed.

=====================================  =============  =============
figure                                 top-place-12   top-place-13
=====================================  =============  =============
cells after placement                  77,543         78,258
cell area                              10,743.5 um2   10,790.6 um2
worst setup slack                      -132.6 ps      -194.5 ps
total negative slack                   -1,402.3 ps    -3,136.7 ps
failing endpoints                      30             65
=====================================  =============  =============

The ``np``/``nc``/``nb`` paths are gone, and the factor unit's operand paths fail by 16 ps at
most. The front end now fails inside itself: ``cfg_m_q`` to ``config_bad_q`` (-194.5 ps), and to
``y_q``, ``cfg_r_q`` and ``h_wr_data_q`` (-81 to -106 ps). The front end checks the same ranges
of n and m as the sequencer did, so synthesis shared the check between the two units, which sit
at opposite ends of the spine. The next change takes the job sizes and the check from the
sequencer's own ``n_q`` and ``m_q`` in the setup cycle, so the sequencer reads the front end's
configuration registers only at ``batch_start``. The product issuer's ``load_group`` to the action
register failed by 56 ps through the comparison that decides whether the crossbar group has
settled. Not run: routing, the clock tree and hold.
