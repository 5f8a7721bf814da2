top-place-17: engine placement of the RTL with the units' own reset synchronizer
=================================================================================

This run took commit fe6eb9e (the tiles, the factor unit and the data path now take their reset
from a synchronizer of their own) through ``make place-top`` in a separate folder, with the
routed tile's views. Synthesis at high effort gave 52,142 cells.

===================================  =====================
figure                               value
===================================  =====================
cells after placement                79,482
worst setup slack at SS              -103.6 ps
total negative slack                 -479.6 ps
===================================  =====================

The worst endpoint is inside the front end, ``u_frontend.port_state`` to ``meas_ready_q``
(-103.6 ps), then ``scan_out[5]`` (-78.4 ps, a path that only the flow times, since sign-off
holds scan_en constant), ``cov_req_ready`` (-57.0 ps) and the factor unit's N word writer
(-47.5 ps). None of these paths changed since top-place-16 (-40.5 ps): the front end's path
depends on where the placer puts the port unit's registers, and the placement of the same
logic moved by 60 to 100 ps between runs in top-place-10 to -16. The front end's port state
decode is the next RTL change to make, so that its figure no longer rests on placement.
Not run: routing, since this run started while the top's first sign-off ran.
