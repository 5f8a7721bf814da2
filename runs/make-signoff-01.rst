make-signoff-01: the whole sign-off from a clean checkout
=========================================================

``make signoff`` ran in a fresh clone of c3fef06 whose ``build/`` was an empty folder, at the
default 8 threads, and ended with exit status 0 after 71 minutes. It rebuilt both levels from the
committed files, ran the sign-off command on each and then the project's own checks::

    SIGNOFF PASS ekf_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
    final: ss setup 78.8 ps, tns 0.0 ps, hold 32.9 ps
    final: ff setup 312.6 ps, tns 0.0 ps, hold 10.0 ps
    SIGNOFF OPEN ekf_engine (not signed off): 28 passed; open: size; not applicable: lock, frozen, antenna, rebuilt, faults
    signoff checks: PASS

The rebuilt layouts gave the figures of top-route-09, signoff-tile-05 and signoff-top-06. The
record check passed at both levels, within 2% of ``runs/signoff.csv``. The own checks gave the
same results as on the main build: flat setup +35.7 ps at SS and hold +5.5 ps at FF, a clock
spread of 75.1 ps at SS, 2 and 16 scan chains, the bank bound, the four-state run, SLVT 0%, and
the floorplan items. The lock check had nothing to compare in the clone and was not applicable.
The top stays open on its size alone, so the design is not signed off.
