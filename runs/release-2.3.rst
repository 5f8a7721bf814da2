release-2.3: the release runs of 2.3 and 3.2 and their project checks
=====================================================================

Releases 2.3 and 3.2 are the tops of r23-flow-04 and n48-flow-07 on the 2.0 tile, with the port
transfer mend and the tile reset mend (tile-reset-01). Their configurations are
``signoff/ekf_engine_2.3.toml`` and ``signoff/ekf_engine_n48.toml``; each levels check reads the
2.0 tile's own run. Layout stages ran at 8 threads in this repository's build folder.

The tile's run
--------------

This checkout's date-based view rules wrote the 2.0 tile's LEF, Liberty and GDS again on their
first run. The LEF and both Liberty views came out byte for byte as the copies of the previous
session's build, but the GDS has a new header, so the first record run of 2.3 (signoff-2.3-03)
failed its levels check::

    FAIL  levels       0 of 1 items passed, 0 s
            fail ekf_tile: no run of its own has judged this GDS; see 'signoff help levels'

The tile's run on the written GDS (signoff-tile-2.0-11) ended::

    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS ekf_tile_1ghz: 29 passed; not applicable: frozen, macros, antenna, levels, faults

Record runs
-----------

Both record runs judged the layouts and the sources that f375785 commits, before its comments in
the two sign-off configurations were rewrapped and before the reset benches' harness was shared.
Neither file is read by a check of the runs.

==========================  ==================  ==================
figure                      signoff-2.3-04      signoff-n48-10
==========================  ==================  ==================
checks passed               30                  30
setup at SS                 +31.1 ps            +45.9 ps
hold at FF                  +9.4 ps             +9.0 ps
IR drop                     0.34%               1.69%
power                       134.4 mW            133.4 mW
synthesized cells           52,221              48,623
batch, status word          9,764, 5,703        3,817, 2,572
==========================  ==================  ==================

Release runs
------------

``signoff run --release`` at 2aff68a, which commits the views and the record, ended SIGNOFF PASS on
both tops, each with the record at 17 of 17 and the figures of its record run::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ekf_engine_2.3: 31 passed; not applicable: frozen, antenna, faults

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ekf_engine_n48: 31 passed; not applicable: frozen, antenna, faults

(signoff-2.3-05, signoff-n48-11). Both runs read the tile's signoff-tile-2.0-11, and the project's
own row in ``signoff/pending`` (2.3's global route overflow) stood as it does in the release.

The project's checks
--------------------

``make signoff-checks-2.3`` on signoff-2.3-04 (checks-2.3-01) and ``make signoff-checks-3.2`` on
signoff-n48-10 (checks-3.2-01) passed all ten checks each. Flat timing across both levels, 2.3::

    PASS setup/func/SS: WNS 21.200 ps, TNS 0.000 ps
    PASS skew/func/SS: clock arrival from 322.3 ps (u_tile5/spare_13_flop_0/CLK) to 384.1 ps (u_factor.u_regfile.g_w[53].value[3]$_DFF_P_/CLK), 61.8 ps across both levels, at most 100 ps
    PASS skew_derated/func/SS: latest 384.1 ps x 1.05 = 403.3 ps, earliest 322.3 ps x 0.95 = 306.2 ps, 97.2 ps across both levels, at most 100 ps
    PASS tile_pins/func/SS: 8 tile clock pins from 206.8 ps (u_tile5) to 219.7 ps (u_tile2) late, 12.9 ps apart late and 12.9 ps early, at most 15 ps
    PASS hold/func/FF: WNS 8.583 ps, TNS 0.000 ps

and 3.2::

    PASS setup/func/SS: WNS 43.797 ps, TNS 0.000 ps
    PASS skew/func/SS: clock arrival from 371.1 ps (u_tile5/spare_13_flop_0/CLK) to 423.2 ps (u_pbank2.u_ram/clk), 52.1 ps across both levels, at most 100 ps
    PASS skew_derated/func/SS: latest 423.2 ps x 1.05 = 444.4 ps, earliest 371.1 ps x 0.95 = 352.6 ps, 91.8 ps across both levels, at most 100 ps
    PASS tile_pins/func/SS: 8 tile clock pins from 251.5 ps (u_tile7) to 257.2 ps (u_tile6) late, 5.7 ps apart late and 5.1 ps early, at most 15 ps
    PASS hold/func/FF: WNS 8.579 ps, TNS 0.000 ps

The SLVT share was 4.5% of 2.3's cells and 5.9% of 3.2's, all 16 chains shifted on both, and the
bank bound, the four-state reset check, the floorplan, the hand-off constraints, the timing models
and the 60 and 65 spare groups passed. 3.1's latest registers, the factor's register file, are
again 2.3's latest at SS; in 3.2 the latest clock pin is an SRAM's.

Unit benches and hand-off views
-------------------------------

``make unit-test-2.3`` and ``make unit-test-3.2`` passed on the built trees of f375785 (unit-2.3-01,
unit-3.2-01): the wrapper and front end benches, the reset bench and the four sweeps of the batch
reset bench.

``make compare-lef-2.3`` found 0 pin or outline differences in 315 pins against 2.2's abstract, and
``scripts/compare_lef.py --pins-and-outline`` the same for 3.2 against 3.1's; the obstructions are
equal. ``make compare-lef-3.2``, which holds 3.2 to 2.0's ports, sides and order, passed. Against
2.2's and 2.0's models every one of the 627 arcs moved, the most an output transition at the
largest load (2.3: 1,170.9 ps at SS on ``cov_rsp_data[57]``), as for every rebuilt top.
``make check-timing-model-2.3`` passed.

CI
--

``.ci/run`` in a clean clone of 2aff68a, with an empty HOME and nothing in the build folder, passed
all 24 steps in 932 s (ci-2.3-01), with the unit benches of both trees (129 s for 2.3's, with the
batch reset sweeps)::

    ci: all steps took 932 s
    ci: PASS

After the release
-----------------

The trees' integration notes cited r23-flow-03 for 2.3's reset bound of 593.6 ps of slack; the
released layout is r23-flow-04, whose final report gives the same figure, and the patch now cites
it. Only that line of the patch changed, so the trees' RTL, the netlists and both layouts stay
those of 2aff68a (``make gds-top-2.3 gds-top-3.2`` rebuilt nothing, and the lock, design and bench
checks of both configurations passed on the new trees).
