top-place-02: spine grid and end regions
========================================

The trial global route of top-place-01 overflowed along the spine, on its horizontal layers
beside the centre region, where the SRAM row leaves only M6 to run along the spine. The M6
straps were moved from 5.4 to 10.8 um apart and the M5 straps widened from 0.12 to 0.216 um to
keep the drop. On the same placement the global route then left 1 gcell edge short instead of
467, and the spine's cells dropped 2.70% (VDD) and 2.50% (VSS).

The placement of that run put the front end's registers in the middle of the spine, about
150 um from the ``meas_`` pins. The measurement stream leaves 555 ps of the cycle outside, and
``meas_valid`` reaches the R and y registers through logic, so the worst path ran from
``meas_valid`` to ``u_frontend.cfg_r_q`` at -325.0 ps. The plan puts the front end at the west
end of the spine, so its registers were held there by a region, and the result stream's at the
east end:

=========================================  ==========  ===========  ==================
registers held at the spine's ends         WNS (ps)    TNS (ps)     gcell edges short
=========================================  ==========  ===========  ==================
none                                       -325.0      -127,477.7   1
front end (767) and result stream (246)    -186.6      -16,572.3    2,103
front end without R and y (255), result    -142.7      -26,151.6    577
front end without R and y (255) alone      -176.7      -31,639.2    60
=========================================  ==========  ===========  ==================

R and y feed the factor unit and the broadcast in the centre, so holding them at the west end
adds 512 wires across the west half of the spine. The result stream reads dx from the H/K banks
at the west end, so holding it at the east end moved the overflow beside P banks 4 and 5. The
flow keeps the last row: the front end's port registers in a region at the west end, and R, y
and the result stream free. A placement without the timing-driven repair of global placement
was also tried: repair of slew and load then added 11,712 buffers, and the worst slack fell to
-479.5 ps.

The worst slacks are on estimated wires before the clock tree and vary by about 100 ps from one
placement to the next, while the global route counts are steadier. Not checked: routing, the
clock tree, hold, and the drop with the tiles' own current.
