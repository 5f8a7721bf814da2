top-place-16: engine placement with the window checks looked up ahead
====================================================================

This run added to top-place-15 two changes in the sequencer's issuers. The product issuer now
looks up the drains of the current and of the next window a cycle ahead, in the write-back's
next state (``drain_free_next``), as it already did for the H column count and the HP done bits.
Unlike those two, the drains are not monotonic, so the lookup uses the next state and holds
exactly. The gain issuer forms the eight row-word addresses of each tile's HP pair from the
pair register alone, so the pending word only selects one of them. The batch took 9,765 cycles
and all eight testbench runs passed.

=====================================  =============  =============
figure                                 top-place-15   top-place-16
=====================================  =============  =============
cells after placement                  77,972         78,858
cell area                              10,847.3 um2   10,931.5 um2
worst setup slack                      -110.2 ps      -40.5 ps
total negative slack                   -639.3 ps      -141.9 ps
failing endpoints                      12             11
=====================================  =============  =============

The worst endpoint is the action register behind the gain issuer's ``d_tiles`` (-40.5 ps, five
endpoints), then the tiles' ``scan_out`` to the port (-32.1 ps) and the gain's ``init_pending`` to
the action register (-21.9 ps). The rest fail by less than 4 ps. Across these runs unchanged
logic placed 60 to 100 ps apart on single paths (the factor unit's operand reads went from -16
to -132 ps between top-place-13 and -14 with no change to them), so a later change anywhere in
the spine can move these figures by as much. The RTL as left (one more assertion in the
write-back) synthesizes to the same netlist, so make kept this placement for it. Timing is at
the slow corner with ideal clocks, 5% OCV and 33 ps of uncertainty, on estimated wires.
Not run: routing, the clock tree and hold.
