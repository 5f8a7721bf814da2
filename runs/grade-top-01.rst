grade-top-01: the top at 1,000 ps
=================================

The 1.0 GHz grade builds the top again from the grade's tree at 1,000 ps, in 1.1's outline and
pins, with the grade's tile (grade-tile-01). The plan expected the factor unit's multiply-add to
miss by about 18 ps on 1.0's layout. The runs below went from synthesis to fill at 8 threads, each
judged at placement and global route before the next.

Placement and the SLVT swap
---------------------------

The first placement missed by 96.1 ps with ideal clocks. The worst ends were the tiles' scan_en
pins (-96.1 ps at ``u_tile3``) and the write data of the D banks:

::

    u_tile3/scan_en (ekf_tile)                 290.4  386.5  -96.1 (VIOLATED)
    u_dbank1.u_ram/wd_in[43] (fakeram_256x64)  917.0 1009.3  -92.3 (VIOLATED)

The D bank path runs from a tile's ``wb_data`` output through the write-back multiplexer, which
the placer puts at the middle of the eight tiles, and on to the D banks at the east end of the
spine, through 14 buffers. Placement wires came out about 100 ps slower than routed ones in
release 1.0, so the swap at placement aims at -40 ps and the tree swaps again.

The scan_en ends are not real: sign-off holds scan_en constant, and the flow times it only so that
hold repair sees the shift paths. The first swap still chased them, and swapped 6.0% of the cells.
A negative input delay on scan_en took them out of setup repair but moved the port's hold check
with it, 264.8 ps short at FF after global routing. The swap now holds scan_en at 0 while it runs,
as sign-off does in func:

===================================  ==============  ==============  ======
placement                            before swap     after swap      SLVT
===================================  ==============  ==============  ======
grade-top-place-01, scan_en free     -96.1 ps        -49.5 ps        6.0%
grade-top-place-02, scan_en -300 ps  -93.6 ps        -20.5 ps        6.9%
grade-top-place-03, scan_en held 0   -92.3 ps        -14.1 ps        5.7%
===================================  ==============  ==============  ======

The repair behind the tree, which may not use SLVT, sized most swapped cells back, and the tree's
own swap left 2.2% of the cells SLVT.

Clock tree and the tile clock pins
----------------------------------

After the tree the tiles' pins stood 199.0 to 215.2 ps at SS. The balance put a delay buffer on
six of them and left them 209.4 to 217.4 ps. Global routing moved them to 203.7 to 219.8 ps, and
the extracted detailed route to 196.6 to 214.9 ps, so the ECO stage trims them on the routed
wires: it resized two buffers, added two, and routed the eight nets with 0 violations.

=====================  ==================  =====================  ==================
stage                  tile pins at SS     spread, both levels    SS setup (flow)
=====================  ==================  =====================  ==================
clock tree             209.4 to 217.4 ps   34.6 ps                -64.1 ps
global route           203.7 to 219.8 ps   52.1 ps                -48.7 ps
detailed route         196.6 to 214.9 ps   --                     --
ECO and fill           205.4 to 212.6 ps   47.2 ps                +10.9 ps (func)
=====================  ==================  =====================  ==================

At global route the worst ends were ``u_broadcast.repeater_valid[0]`` (-48.7 ps),
``u_writeback.s_data[17]`` (-23.5 ps) and ``u_hbank0.u_ram/wd_in[24]`` (-21.0 ps), within the 5%
of the period that detailed routing may start from, with 23 tracks of overflow and no gcell edge
short. Detailed routing left 0 violations. The flow's last timing gives +0.2 ps at a tile's
scan_en, which sign-off does not time, +10.9 ps at ``u_hbank0.u_ram/wd_in[24]`` and +9.7 ps of
hold at FF. Sign-off's own timing of the same layout gave +24.2 ps at SS and +8.6 ps at FF.

The detailed route started from a global route with 23 tracks of overflow, where the project's
rule is none: the overflow should have been cleared at global route first. The detailed route
ended with 0 violations and sign-off passed, so the layout stands, but the run broke the rule.
Release 2.1's routing session runs its global route without leave for congestion, so that any
overflow stops it before a detailed route (eco2-01: 0 overflow).

The finished top holds 75,892 cells of 10,723.6 um2, 720 of them in 60 spare groups.

At the sustained workload and 1.0 GHz the top draws 133.8 mW in all, its tiles included, and
1.59 mW of leakage, against 121.2 mW and 1.57 mW for release 1.1 at 900 MHz (signoff-top-2.0-01,
signoff-eco1-02). The top's 60 spare groups (720 cells, 0.95%) stand along both logic bands, no
group more than 5.4 um from the next, and the SLVT share is 2.2% (1,651 of 75,892 cells).
