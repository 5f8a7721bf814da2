eco1-01: the status word as a functional ECO on release 1.0's routed top
=======================================================================

Release 1.1 adds the status word at covariance address 2,046 (design review R-07). The source
change is ``eco/status-word.patch``, which make applies to a copy of the tree in
``build/ekf_engine_eco1/tree``. The layout change is ``make eco1``, a stage on a copy of 1.0's
finished database ``build/ekf_engine/13_finish.odb``, at 8 threads.

What the stage changed
----------------------

``scripts/eco_diff.py`` simulated 1.0's routed netlist and the patched RTL's synthesis on the
same random words for every register, block output and port, at even odds and biased to ones and
to zeros, and compared every register's data input::

    eco diff: old 61533 gates, 15560 compare points; new 41140 gates, 15565 compare points
    eco diff: 26 compare points differ, 5 registers added
    eco diff: 88 gates to add, 26 data inputs to rewire, 5 registers to add, 26 old gates left without a load

The 26 points are exactly the bits of ``u_covport.cov_rsp_data_q`` that the status word sets (0
to 7, 32 to 47, 62 and 63), and the five registers are ``u_result.status_seen_q`` and
``u_result.status_last_q[3:0]``. The stage then made these changes:

=========================================  ===========================================================
change                                     count
=========================================  ===========================================================
gates copied from the new synthesis        88, of which 10 sized up for their loads
scan registers added                       5, each beside a register of ``u_result`` on its clock leaf,
                                           in its scan chain after it (chain 4 gains 4, chain 5 gains 1)
buffers on start nets that new gates read  103, each beside the net's driver
gates removed                              26, which fed only the rewired data inputs
cells moved or resized                     0
nets routed again                          370, then 10 after repair
cells resized by repair                    2 new gates
stage run time                             57 s (detailed route 37 s)
=========================================  ===========================================================

The router left 0 violations and 0 antenna faults. By the stage's own extraction, setup is
+82.8 ps at SS and hold +10.5 ps at FF, on the same start paths as in 1.0's finish stage (+82.9 ps
and +10.5 ps). The worst paths through new cells meet setup by 100.0 ps
(``u_covport.request_addr_q[3]`` to ``cov_rsp_data_q[6]``) and hold by 32.8 ps (a new scan
register into its successor).

How the stage came to its form
------------------------------

Each try ran the whole stage on the same start in under two minutes, and was judged by its slack,
its changed cells and the compare of its timing model with 1.0's:

=====================================  =============  ===========================================
try                                    SS setup       what it showed
=====================================  =============  ===========================================
copied gates as synthesized, fillers   -100.0 ps      a copied INVx1 drove 26 loads (216 ps), and
freed in a window around each                         15 cells landed up to 47 um away
repair_design and repair_timing,       stopped        82 start cells resized and 3,722 buffers put
start cells set dont_touch                            on 3,533 start nets; the stage's check that
                                                      no start cell changes stopped it
sizing by load, gates settled between  +81.0 ps       ``cov_rsp_data[32]`` to ``[47]`` 137 ps later
their ends, all fillers freed                         from the clock at SS: the new hold muxes read
                                                      the port path's inverter (0.5 fF to 19.8 fF)
the last gate weighted to its register +80.8 ps       still 67 ps later at FF, since the legalizer
                                                      found no free site beside the register
a buffer of its own on each start net  -35.8 ps,      running bit from the front end's state to the
that the new gates read                +82.8 after    covariance port on two x1 gates over long
                                       repair         wires, mended by resizing 2 new gates
=====================================  =============  ===========================================

The last form keeps every start net's timing: a start net gains only one buffer's input beside
its driver. The timing model of 1.1 differs from 1.0's by at most 27.9 ps at SS and 14.1 ps at FF
(``cov_rsp_data[39]`` at the table's largest load), against 137 ps before the buffers.

The first sign-off run of the 1.1 configuration (signoff-eco1-00, not recorded) passed slack,
equivalence, frozen, gate simulation, LVS and electrical, but found 17 nets without full
parasitics and could not read the power workload's parasitics::

    FAIL  parasitics   0 of 3 items passed, 862 s
            fail SS: 17 of 75456 loaded nets have no or partial parasitics (unrouted or open?): _011015_, _011016_, _011017_, _011484_, clknet_leaf_66_clk and 12 more
    ERROR power        0 of 1 items passed, 988 s
            error run: the parasitics do not fit the layout (instance u_result.status_last_q\[1\]$_DFFE_PP_:SI not found)

The netlist reader keeps the brackets of an escaped register name escaped in the database
(``u_result.batch_q\[0\]$_DFFE_PP_``), and the stage had created the five new registers with
plain brackets, so the extracted parasitics named their pins in a form that the netlist lacks.
The stage now escapes them as the reader does. Its power workload had also been named as in 1.0
(``test=workload``), where 1.1's bench runs carry the patched tree's cases in their plusargs, so
the 1.1 configuration names it ``test=workload,cases=bench``.


At d4b9d27 the stage gave its fill, checks, layout writing and timing reports to the top's
finish stage, which make runs after it in the same session, in place of its own copy of them.
``make eco1 gds-eco1 handoff-1.1`` then rebuilt the patch, the final DEF and netlist, the chain
report and all seven text views byte for byte as signoff-eco1-02 judged them, and
``check-floorplan-1.1`` and ``check-scan-top-1.1`` passed again (eco1-03).
