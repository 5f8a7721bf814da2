top-route-09: the top with first-word flags, the claim of P and the port reset synchronizers
===========================================================================================

The engine's RTL changed at its ports (``meas_first``, ``res_first``, the claim of P at
covariance address 2,047, the next packet held for the previous trailer, and the port units'
reset synchronizers without an asynchronous clear). The top was rebuilt from synthesis to GDS at
8 threads, first at c8edd3a, where every synchronizer had lost its clear, and then at 0b95ef6,
where the core's two kept it (see signoff-tile-05 for why). The tile's layout and views are
those of signoff-tile-04.

=============================================  ===============  ===============  ===============
figure, the flow's own extraction              top-route-08     c8edd3a          0b95ef6
=============================================  ===============  ===============  ===============
synthesis cells                                52,180           52,149           51,889
worst setup after placement, ideal clocks      -7.3 ps          -74.2 ps         -69.5 ps
SS setup / FF hold, global route repaired      not recorded     +73.2 / +10.4    +64.8 / +10.9
SS setup / FF hold, final                      +102.3 / +10.6   +89.0 / +10.1    +78.8 / +10.0
clock spread over both levels, SS / FF         not recorded     49.3 / 29.6 ps   48.7 / 28.3 ps
global route, tracks over the adjusted limit   13               not recorded     21
router violations                              0                0                0
cells, taps and fillers aside                  72,387           74,256           73,628
=============================================  ===============  ===============  ===============

The worst paths after placement run from a tile's ``wb_data`` to the write data of a D bank at
the east end of the spine (-69.5 ps at 0b95ef6, against the write data of ``u_dbank0`` from a bank
controller at c8edd3a), both of which repair met by global route. None of the late paths passes
through the new logic. The 311 ports grew to 313, and the floorplan check passes every item on
the placed top of 0b95ef6 (313 ports on their sides, 16 chains through 11,689 scan flops).
