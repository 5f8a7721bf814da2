release-1.0: release runs and a rebuild from a clean checkout
=============================================================

Release 1.0 is commit cfb825e, tagged ``v1.0``. Both levels had ended in SIGNOFF PASS
(signoff-tile-06, signoff-top-07), so each was run with ``signoff run --release``, which judges
every check, counts no extra bench and compares the main figures with ``runs/signoff.csv``.

Release runs
------------

The first pair did not serve. The tile passed at dbd729e (signoff-tile-07), but its GDS was then
written again from an unchanged layout, since a make call with another thread count had redone
the finish stages and their stamps. The GDS holds the time it was written, so the top's first
release run (signoff-top-08-first) found no tile run that had judged the new file, left the
tiles out of the power and failed::

    FAIL  levels       0 of 1 items passed, 0 s
            fail ekf_tile: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       16 of 17 items passed, 0 s
            fail power_mw: 66.293, recorded as 121.18 (within 2.42)

The finish stages were redone at 8 threads, which gave the tile's DEF and the top's netlist
byte for byte and the top's DEF with only the order of its group members changed, and both
release runs were made again on those files, with the code of cfb825e:

==========  ===============  ==========  ==========================================
level       run              verdict     checks
==========  ===============  ==========  ==========================================
ekf_tile    signoff-tile-08  PASS        29 passed, record 14 of 14 within 2%
ekf_engine  signoff-top-08   PASS        31 passed, levels, rebuilt, record 17 of 17
==========  ===============  ==========  ==========================================

::

    SIGNOFF PASS ekf_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS ekf_engine: 31 passed; not applicable: frozen, antenna, faults

Clean checkout
--------------

A clone of cfb825e with an empty build folder first ran the flow targets (``make gds-tile
views-tile handoff-tile gds-top handoff-engine``, 8 minutes) while the top's release run went
on, so that only one whole sign-off run went at a time, and then ``make signoff`` and ``make
handoff``. Every layout stage ran from synthesis. The tile's and the top's final DEF and
netlist came out byte for byte equal to those that the release runs judged, and every text view
of ``make handoff`` equal to the committed one in ``views/``.

``make signoff`` ended with exit 0 after 69 minutes (4,163 s), ``make handoff`` after 1 s, since
its views had been built with the flow targets. The tile ended SIGNOFF PASS, 28 checks, and the
top SIGNOFF PASS, 30 checks, both with every recorded figure within 2% (14 of 14 and 17 of 17);
the lock check was not applicable, since the clone has no locked files beside it. Every project
check passed, with the figures of signoff-top-07::

    SIGNOFF PASS ekf_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    SIGNOFF PASS ekf_engine: 30 passed; not applicable: lock, frozen, antenna, faults
    PASS setup/func/SS: WNS 38.998 ps, TNS 0.000 ps
    PASS hold/func/FF: WNS 3.293 ps, TNS 0.000 ps
    TIMING_MODEL PASS
    signoff checks: PASS

=============================  ==========================  ==========================
figure                         README (signoff-top-07)     clean checkout
=============================  ==========================  ==========================
top setup SS, hold FF          +93.0 ps, +9.9 ps           +93.0 ps, +9.9 ps
tile setup SS, hold FF         +39.0 ps, +8.5 ps           +39.0 ps, +8.5 ps
top power, tile power          121.2 mW, 6.86 mW           121.2 mW, 6.86 mW
synthesized cells, top, tile   52,012, 20,337              52,012, 20,337
flat setup SS, hold FF         +39.0 ps, +3.3 ps           +39.0 ps, +3.3 ps
clock spread SS, FF            88.2 ps, 45.5 ps            88.2 ps, 45.5 ps
batch, status word             9,764, 5,703 cycles         9,764, 5,703 cycles
=============================  ==========================  ==========================

Nothing differed. The open items stay as the README lists them.

Continuous integration
----------------------

``.ci/run`` on a clean clone of cfb825e with an empty HOME passed in 814 s.
