handoff-01: hand-off views of both levels
=========================================

``make handoff`` now writes the views that chip integration takes, for each level, from its
finished routed database: the GDS, the LEF abstract, Liberty models at SS and FF (and TT for the
tile), the gate netlist with its scan chains, the parasitics at the slow and fast extraction
corners, and the constraints of each mode. The abstracts, models and constraints are committed in
``views/`` by ``make handoff-views``. The scripts were developed at 4 threads on the layouts of
top-route-09 and the tile as then rebuilt. The committed views were then written at the default
8 threads from the final layouts (top-route-10, +82.9 ps setup at SS and +10.5 ps hold at FF in
the flow's report, and tile-route-05, +20.7 ps and +8.3 ps), which signoff-top-07 and
signoff-tile-06 signed off, and a clean checkout of cfb825e built every text view equal to the
committed one, byte for byte (release-1.0). The engine's six router sessions took 38 s and the
tile's 15 s.

Constraints
-----------

The project's constraints count every port budget from the register nearest the mean clock
arrival, which they find when they are read, so they need the sign-off installation's helper. The
hand-off files hold that reference as numbers: a ``-max`` delay adds the late clock arrival at the
reference register and a ``-min`` delay the early one. The arrival differs by corner (394.6 ps
late at SS, 236.3 ps at FF in the engine), so each mode gets one file a corner.

The first files did not match the project's constraints in the timer. Written from one session
with both corners loaded, and read before the wires were extracted, they took another reference
register than the timer does, one corner at a time on extracted wires. Outputs also counted
their ``-max`` delay from the early arrival with a clock reconvergence credit, as the router times
a reference pin, where the timer takes the late arrival and no credit (``wb_data[3]`` read 27.2 ps
lower). Each corner is now written in a session of its own, which reads the constraints after
extraction, and every delay follows the timer. The comparison reads every port's worst setup and
hold slack in the timer under both files, with the netlist and parasitics of the hand-off:

=================================================  ==================  ==================
tile, func, SS, largest difference                 inputs setup, hold  outputs setup, hold
=================================================  ==================  ==================
both corners loaded, read before extraction        -3.39, +6.03 ps     +3.39, -6.03 ps
one corner a session, read before extraction       -2.95, +3.18 ps     +2.95, -3.18 ps
one corner a session, read after extraction        +0.10, -0.04 ps     -0.10, +0.04 ps
=================================================  ==================  ==================

The timer reads all eight files without a warning. The remaining difference comes from the
reference register: the router and the timer each pick the register nearest the mean by their own
delays, which differ by up to 0.5 ps at the engine, and in shift mode the two picks fell on
different registers. The check allows 10 ps::

    check: .../ekf_engine/ekf_engine_func_ss.sdc read without a warning
    check: meas_data      setup project   135.209 ps, hand-off   134.683 ps, difference -0.526 to -0.525 ps
    check: PASS, ss 312 ports

=============  ======  ======  ======  ======
largest        func    func    shift   shift
difference     SS      FF      SS      FF
=============  ======  ======  ======  ======
engine         0.53    0.11    8.01    1.86
tile           1.03    1.21    3.43    1.27
=============  ======  ======  ======  ======

The check failed as it should on a copy of the tile's file with the input delay of
``xbar_data[5]`` raised by 20 ps, and on a copy that still called the helper::

    check: xbar_data      setup project   111.676 ps, hand-off   111.779 ps, difference -19.897 to +0.103 ps
    check: FAIL, 1 slacks differ by more than 10.0 ps
    check: .../unresolved.sdc: Error: unresolved.sdc, 1280 invalid command name "at_mean_arrival"

Timing model
------------

``make check-timing-model`` times the engine's models at SS and FF as one instance in a wrapper,
and the routed engine with its extracted wires and the tiles' models, both with the func
constraints of the hand-off, so that the specification's port budgets count from the same clock
arrival. No port group's worst slack moved by more than 2.6 ps, and the tolerance is 10 ps (0.9%
of the period)::

    PASS meas_in  ss setup routed    134.60 ps, model    135.69 ps, difference +1.09 ps
    PASS res_out  ss setup routed    224.19 ps, model    221.77 ps, difference -2.42 ps
    PASS cov_in   ff hold  routed     11.92 ps, model     11.68 ps, difference -0.24 ps
    TIMING_MODEL PASS

=========  ==========  ==========  ==========  ==========
group      SS setup    SS hold     FF setup    FF hold
=========  ==========  ==========  ==========  ==========
meas_in    +1.09       -1.06       +1.52       -1.34
meas_out   -2.35       +1.20       -2.53       +1.69
res_in     +1.34       -1.58       +1.57       -1.86
res_out    -2.42       +0.90       -2.38       +1.61
cov_in     -0.32       -0.26       -0.10       -0.24
cov_out    -2.08       +0.97       -2.30       +1.66
scan_in    -0.22       -0.53       -0.38       -0.41
scan_out   -2.02       +0.95       -2.33       +1.67
=========  ==========  ==========  ==========  ==========

A copy of the SS model with the clock-to-output arc of ``res_valid`` scaled by 1.1 failed, as did a
missing FF model and one without its clock tree delay::

    FAIL res_out  ss setup routed    224.19 ps, model    205.00 ps, difference -19.18 ps
    TIMING_MODEL FAIL
    timing model: .../missing_ff.lib is missing
    timing model: .../ekf_engine_ff_cut.lib has no clock tree delay

Views and sign-off
------------------

Every committed view names its generator in its first line, in place of the router's own line. No
view holds a date. The sign-off command's rebuilt check passed on the tile, 8 of 8 items, and
failed on a built constraint file with its setup uncertainty changed. The engine's configuration
was only validated.

On the final layouts both checks passed again in ``make signoff-checks`` (signoff-top-07): every
hand-off constraint file within 10 ps of the project's, and the top's models within 2.83 ps of the
routed netlist. The sign-off command's rebuilt check passed at both levels in signoff-tile-06
and signoff-top-07.

Not run or not checked: the timing models' comparison in shift mode and on ``rst_n``, whose bound is a maximum
delay from the pin, and the GDS, which is copied. The kit has one set of extraction rules, so the
slow and fast SPEF hold the same parasitics.
