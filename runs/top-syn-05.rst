top-syn-05: port budgets from the registers' clock in synthesis
================================================================

Once the tiles' timing model from their placed database was given to synthesis of the top
(top-syn-04), synthesis estimated a deep clock tree behind the tiles and the SRAMs and counted the
output ports from the clock's source, so each output lost the whole estimated tree. The reset gate
of ``meas_ready`` then missed its 555 ps budget by 212 ps. Synthesis treats a clock that is missed
this far as out of reach and stops spending area on speed everywhere, so the final adder of the
factor unit's multiply-add came out as a ripple of full adders (1,375 ps against 1,079 ps)::

   u_factor.u_fma.stage1_carry[0] -> u_factor.u_fma.stage2_product[47]   slack -295.8 ps
   u_reset_sync.rst_n_sync -> meas_ready                                slack -212.4 ps

The port budgets are meant to count from the mean clock arrival at the registers, as sign-off reads
them once the tree exists. The synthesis script now sets a zero clock latency, so that ports count
from the registers' edge there too.

=============================  ==========  ==========
figure                         top-syn-04  top-syn-05
=============================  ==========  ==========
cells                          55,733      55,670
cell area, tiles and SRAMs in  44,087 um2  44,100 um2
slack by the estimate          -296 ps     -36 ps
worst path                     FMA adder   sequencer
=============================  ==========  ==========

The tile's own synthesis moved little (20,155 to 20,118 cells, placed slack +14.1 to +9.9 ps),
since its inputs had gained the tree's depth before and no longer do. The remaining misses of the
top are long logic in the RTL: the sequencer's ``n_q`` decode into ``action``, the factor unit's
multiply-add stage 1 and its divide and square-root step, each about 30 ps by the estimate.
