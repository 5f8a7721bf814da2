top-place-04: engine placement of the current RTL through make
==============================================================

This run took the current RTL through ``make place-top check-floorplan`` from a clean folder:
the tile views from the tile's placed database, top synthesis against the tile's timing model,
the floorplan stages and placement with the settings of top-place-03. It shows the make rules
working end to end, and it places the RTL as it stands after top-place-03.

=====================================  =====================
figure                                 value
=====================================  =====================
synthesis                              55,336 cells, 11,415 flops, worst slack -684.5 ps
utilization of the spine's rows        57.1% (cells, taps)
cells (taps aside)                     83,813
cell area                              11,323.9 um2
overflow at the end of placement       0.0995
global route (trial)                   25 gcell edges short, 18% above 100%
worst setup slack                      -494.6 ps
total negative slack                   -183,583.5 ps
failing endpoints                      1,778
SRAM read to spine register, worst     +154.2 ps
static drop, spine cells only          1.85% VDD, 2.78% VSS
=====================================  =====================

The worst paths lie inside the factor unit's multiply-add, into ``u_fma.stage2_product`` and
``u_fma.y`` (-494.6 ps), where synthesis had already missed the clock by 684 ps. Failing endpoints
are in the sequencer (750), the factor unit (539), write-back (285) and the front end (129). These
are paths of the RTL, which the floorplan can't mend. The floorplan and scan check passed on both
levels.
