top-place-07: engine placement with the flow as it stands
=========================================================

This run took the RTL of 00:50 UTC through ``make place-top check-floorplan`` from an empty folder,
with every setting of top-place-06 (run D there). Synthesis gave 49,370 cells and 10,576 flops,
with a worst slack of -134.8 ps by its estimate. The floorplan and scan check passed on both
levels.

=====================================  =====================
figure                                 value
=====================================  =====================
die                                    332.91 x 249.75 um (4:3)
utilization of the spine's rows        51.8% (cells, taps)
cells (taps aside)                     75,678
cell area                              10,256.2 um2
overflow at the end of placement       0.1000
trial global route                     28 gcell edges short, 0.7 tracks each
worst setup slack                      -133.8 ps
total negative slack                   -2,036.6 ps
failing endpoints                      53
SRAM read to register, worst           +84.1 ps
static drop, VDD / VSS                 1.89% / 1.82% (spine cells only)
=====================================  =====================

The worst endpoints are the address pins of H/K bank 0 (-133.8 ps). Their path starts at
``u_writeback.stage2_valid`` and runs through the write-back arbitration and the bank select
straight to the SRAM's ``addr_in``, which ends on a net of 26 fF with a 150 ps slew. The other
failing endpoints are in the sequencer (20), the factor unit (16) and the controllers of both
H/K banks (13). Timing is at the slow corner with ideal clocks, 5% OCV, 10% more on the SRAMs
and 33 ps of setup uncertainty, on estimated wires. The drop leaves out the tiles' own current.
Not run: routing, the clock tree and hold.
