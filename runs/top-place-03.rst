top-place-03: engine placement with the final floorplan settings
================================================================

This run used the settings that top-place-01 and top-place-02 decided: M5 straps every 2.7 um,
M6 every 10.8 um, M7 every 5.4 um, M8 and M9 every 10.8 um, and the front end's port registers
(255) held at the west end of the spine. It ran through make from the synthesized netlist of
top-place-01, with the tile views written from the tile's current placed database. The
floorplan and scan check passed on both levels.

=====================================  =====================
figure                                 value
=====================================  =====================
die                                    332.91 x 249.75 um (4:3)
spine                                  93.15 um, bands 25.38 and 25.77 um
channels                               8.004 um
utilization of the spine's rows        56.2% (cells, taps)
cells (taps aside)                     82,783 (53,622 before placement)
cell area                              11,143.1 um2
taps and end caps                      4,578
overflow at the end of placement       0.0989
global route (trial)                   44 gcell edges short, 18% above 100%
worst setup slack                      -197.0 ps
total negative slack                   -34,647.3 ps
failing endpoints                      670
SRAM read to register, worst           +57.0 ps
static drop, spine cells only          2.07% VDD, 2.84% VSS
=====================================  =====================

The worst paths start at the ports and end in registers that placement puts in the centre:
``meas_valid`` to ``u_frontend.y_q`` (-197.0 ps) and ``res_data_q`` of the result stream
(-187.5 ps), both combinational from a port with most of the cycle spent outside. Next come the
write-back's ``kt_done`` flags behind the tiles' ``wb_valid`` (-194.5 ps). The failing endpoints
are in the factor unit (159), the sequencer (156), the front end (119), write-back (107) and the
covariance port (48). The slowest SRAM read, ``u_pbank0`` to the covariance port's response
register, meets timing by 57 ps with nine repeaters on the wire.

The drop exceeds the top's 2.0% share on VSS, worst in the south band below the D banks, where
the cells crowd. With M5 straps of 0.312 um it fell to 2.48%, which was not taken because M5
also carries the SRAM pins out of the pin channels. The figures leave out the tiles' current,
which the M7 to M9 straps also carry. The trial global route suggests that the spine routes, but
routing, the clock tree and hold were not run.
