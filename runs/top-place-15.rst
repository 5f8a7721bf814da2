top-place-15: engine placement with the factor unit's register reads selected locally
===================================================================================

This run added to top-place-14 two changes to the reads of the factor unit's register file.
The issue stage decoded each operand's source into a group and a word within the group, and
both one-hot codes were spread over the whole register file through chains of buffers. The
fetch stage now keeps a one-hot select flop for every source (88 for each operand), which sits
beside the 32 bits it picks. The Sinv column is no longer selected inside the factor unit: the
unit hands its lower triangle of X to the broadcast bus, which keeps a decoded copy of the
column for each of the eight words. The column is taken from the same cycle as before. The
factor unit's own ``col_sel`` and ``sinv_col`` stay for its unit testbench, which passed. The batch
took 9,765 cycles and all eight testbench runs passed.

=====================================  =============  =============
figure                                 top-place-14   top-place-15
=====================================  =============  =============
cells after placement                  77,752         77,972
cell area                              10,751.0 um2   10,847.3 um2
worst setup slack                      -131.8 ps      -110.2 ps
total negative slack                   -1,210.5 ps    -639.3 ps
failing endpoints                      46             12
=====================================  =============  =============

No factor unit or Sinv endpoint fails. Left are the gain issuer's ``init_address`` (-110.2 ps), where
the pending HP word picked by a priority encoder ran through two slow full-adder cells of the
row-word address (22 x row + column), the product issuer's action behind the drains check of
its window (-83.0 ps), the tiles' ``scan_out`` (-96.7 ps) and the broadcast source select
(-34.2 ps). Not run: routing, the clock tree and hold.
