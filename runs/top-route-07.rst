top-route-07: clock slew bound and SRAM clock buffers
=====================================================

Sign-off of top-route-06 (signoff-top-02) found 217 register clock pins over the 60 ps slew
limit at the typical corner, and the flat timing check found the clock's arrival spread over
131.4 ps at the slow corner, with the twelve SRAM clock pins the latest. The SRAMs had been hung
on the nearest leaf of the register tree, up to 34 um from its driver, so each added a 25 fF pin
and a long branch to a leaf that also clocked registers.

Commit d7308d0 makes two changes in the clock tree stage. The tree aims at 70 ps of clock-pin
slew at the slow corner (``set_max_transition -clock_path``), and each SRAM takes its clock from
a BUFx12 beside its pin, fed from the net one level above its nearest leaf. A BUFx4 there
(tried first) left the SRAMs 20 ps after the registers. The rest of the flow is unchanged and
placement is the same as in top-route-06.

=============================================  ===============  ===============
figure, the flow's own extraction              top-route-06     top-route-07
=============================================  ===============  ===============
SS setup / FF hold, final                      +95.0 / +7.1 ps  +96.3 / +9.0 ps
SS clock: top registers                        397.9 to 446.8   393.6 to 431.5 ps
SS clock: SRAM pins                            415.9 to 454.4   394.2 to 429.3 ps
SS clock: tile registers                       390.3 to 428.1   391.5 to 437.9 ps
spread over both levels, SS / FF               64.1 / 42.5 ps   46.4 / 27.4 ps
global route, tracks over the adjusted limit   19               13
router violations                              0                0
cells, taps and fillers aside                  73,388           72,803
=============================================  ===============  ===============

The flow's spread counts the tiles' registers as their clock pin plus the insertion delay of
the tile's timing view. The flat check across both levels, on sign-off's own extraction, is in
signoff-top-03.

top-route-08: tile clock delays that do not overshoot
-----------------------------------------------------

Flat timing of signoff-top-03 put the clock's arrival over both levels within 82.8 ps at SS
without derates (124.4 ps with them), and the extremes were tiles: tile 0's registers the
earliest and tile 5's the latest. The tree stage had given tiles 2 to 6 one BUFx2 each ahead of
their clock pin, since they stood 12 to 15 ps ahead of the top's mean, and the buffer's step of
30 to 45 ps left them 17 to 33 ps behind. Commit e3d720f keeps a buffer only where it brings
the tile nearer to the mean, so only tile 3 keeps one.

=============================================  ===============  ===============
figure                                         top-route-07     top-route-08
=============================================  ===============  ===============
tiles from the mean, flow's view, SS, final    -22.3 to +24.1   -27.2 to +15.8
flat spread over both levels, SS / FF          82.8 / 47.6 ps   75.9 / 36.6 ps
the same with 5% derates, SS / FF              124.4 / 72.1 ps  116.4 / 60.3 ps
SS setup / FF hold, final                      +96.3 / +9.0 ps  +102.3 / +10.6 ps
cells, taps and fillers aside                  72,803           72,387
=============================================  ===============  ===============

The flat figures of top-route-08 come from sign-off's parasitics of a trial build in its own
folder (``-D engine_build``), which is the same layout as the main build's, file for file.
