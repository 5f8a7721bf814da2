signoff-top-05: full sign-off of the top with the new port logic
================================================================

``signoff run signoff/ekf_engine.toml -j 8 --record`` on the layout of top-route-09 (commit
0b95ef6, first-word flags, the claim of P, the result hand-off and the port units' own reset
synchronizers; bench of 2e63014) and the tile of signoff-tile-05 ended in SIGNOFF OPEN after 47
minutes: 28 checks passed, and the only miss is the size check, which stands in
``signoff/pending``. Its figures replace signoff-top-04's in ``runs/signoff.csv``. Lines from the
report::

    OPEN  size         1 of 2 items passed, 50 s
            fail cells: 51794 cells (at most 51000), buffers and ties aside; 34000 planned
    PASS  bench        13 of 13 items passed, 30 s
    PASS  crossings    4 of 4 items passed, 180 s
    PASS  coverage     19 of 19 items passed, 186 s
    PASS  equiv        6 of 6 items passed, 255 s
    PASS  rtl          6 of 6 items passed, 333 s
    PASS  lvs          7 of 7 items passed, 718 s
    PASS  gatesim      20 of 20 items passed, 804 s
    PASS  slack        42 of 42 items passed, 853 s
    PASS  power        3 of 3 items passed, 872 s
            note: each ekf_tile counts with the 4.47 mW of its own run
    PASS  clocks       10 of 10 items passed, 1380 s
    PASS  ir           2 of 2 items passed, 1489 s
    PASS  mutants      2 of 2 items passed, 2334 s
    PASS  drc          3 of 3 items passed, 2501 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN ekf_engine (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  =====================  =====================
figure                                 signoff-top-04         signoff-top-05
=====================================  =====================  =====================
setup slack, func SS / TT / FF         +102.1 / +229.4 /      +91.1 / +253.2 /
                                       +294.8 ps              +316.3 ps
hold slack, func SS / TT / FF          +29.8 / +19.0 / +9.6   +32.2 / +20.2 / +9.2
clock latency, skew, clock-pin slew    409.6, 26.1, 40.0 ps   365.4, 46.0, 39.1 ps
port register skew                     12.9 ps                24.4 ps
static IR drop, VDD / VSS              0.21%                  0.195% / 0.210%
power at the workload                  101.9 mW               102.2 mW
of which macros (SRAMs and tiles)      84.5 mW                84.5 mW
top's own logic cells                  52,082                 51,794
cells, all levels                      213,930                213,642
mutants caught                         27 of 30, 18 of 20     27 of 30, 17 of 20
router violations, DRC                 0, 0                   0, 0
=====================================  =====================  =====================

The worst setup path at SS stays inside the factor unit's multiply-add (``stage3_magnitude`` to
``stage4_sticky``). The worst VDD drop lies at ``u_tile7`` (1.37 mV). In this run's power the
eight tiles carry 8 x 4.47 mW beside the twelve SRAMs. A power-only run on the HEAD layout of
signoff-top-04 with no passed tile run beside it gave 66.1 mW with the tiles at zero. The levels
check fails a top whose tile run has not passed, so the top cannot pass without the tiles' loads.

Mutant survivors
----------------

The bars pass (90% of all, 85% of control). Six mutants survived. One of them could change an
output, and it now has a test:

- 103 holds the front end's ``word_two`` at 1. The ready register then falls after every
  residual word, so the last words of a measurement packet go at half rate. No output word
  changes, and the bench accepted any ready pattern. The interface document now says that the
  last three words of a packet are each taken at the first edge that offers them, and the bench
  checks it (664cfbc). Every bench run fails on a copy of the RTL with this mutant.

The other five cannot change an output:

- 6, 19 and 23 are survivors argued in signoff-top-03. Their arguments still hold with this
  RTL.
- 104 makes the factor unit's finiteness test of a reciprocal always true. A reciprocal of a root
  of a pivot that passed its check is always finite, which is the reason of the coverage
  exclusion on the same line. signoff-top-03 argued the same change.
- 106 inverts the reset value of the front end's ``ended_q``. That flag is read only in the wait
  state after a measurement packet, and the packet's header clears it before the front end gets
  there, so its reset value never reaches an output.

No proof of these arguments was run here, so they stay listed as argued.

signoff-top-06: the same layout with the bench's new check
----------------------------------------------------------

After 664cfbc the tile (fourth run of signoff-tile-05) and then the top were signed off again on
the same layouts, with the bench that times the last words of a packet. The top ended in SIGNOFF
OPEN, 28 checks passed and size open, in 45 minutes, with every layout figure of signoff-top-05.
The mutants check caught 27 of 30 and 18 of 20 in control (90% and 90%)::

    PASS  mutants      2 of 2 items passed, 2200 s
            note: survivor 6 (all): rtl/ekf_tile_operands.sv:134: u_tile6.u_operands.lane_enable[0] ...
            note: survivor 19 (all): rtl/ekf_frontend.sv:333: u_frontend.cfg_r_q[244] inverted ...
            note: survivor 23 (all): rtl/ekf_broadcast.sv:99: u_reset_sync_units.rst_n_sync stuck at 1 ...
            note: survivor 104 (control): rtl/ekf_factor_issue.sv:406: 'value[30:23] != 8'hFF' stuck at 1 ...
            note: survivor 106 (control): rtl/ekf_frontend.sv:503: the value after 'if (!rst_n) begin' inverted ...
    SIGNOFF OPEN ekf_engine (not signed off): 28 passed; open: size

Mutant 103 is caught, and the five survivors are the ones argued above.
