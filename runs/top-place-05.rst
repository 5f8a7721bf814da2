top-place-05: M5 and M6 straps kept to the spine
================================================

The power grid generator ran the M5 and M6 straps through the three channels between the tiles (two
M5 straps of each supply in each channel, and 42 pieces of M6 strap a supply), so the ``cov_`` and
scan wires that run down the channels on M5 had to pass them. A keep-out on the tiles' grid that
covered the channels stopped the generator (its channel repair failed), so the power stage now cuts
the M5 straps back to a row past the spine and removes the M6 pieces and their vias outside it,
keeping the vias from the tiles' M6 pins to M7. ``check_power_grid`` finds both supplies connected.
The floorplan check now also counts M5 and M6 supply straps outside the spine; it failed on
top-place-04 (87) and passes here (0).

The netlist and tile views are those of top-place-04.

=====================================  ===============  ===============
figure                                 top-place-04     top-place-05
=====================================  ===============  ===============
M5 and M6 supply straps outside        87               0
global route (trial), edges short      25               22
static drop, VDD / VSS                 1.85% / 2.78%    1.99% / 2.64%
worst setup slack                      -494.6 ps        -484.3 ps
total negative slack                   -183,583.5 ps    -209,525.5 ps
cells (taps aside)                     83,813           83,689
=====================================  ===============  ===============

The slacks differ by placement noise: the worst paths are still inside the factor unit's
multiply-add. The drop on VSS stays above the top's 2.0% share and leaves out the tiles' own
current. Not checked: detailed routing of the channels, the clock tree and hold.
