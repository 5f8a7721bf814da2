ports-01: transfers lost at a reset, and the last residual word taken late
===========================================================================

Two faults of the ports stand in the RTL of every release up to 2.1 and 3.0.

- The core's reset synchronizers cleared asynchronously, so the sequencer, the bank control, the
  write-back, the factor unit and the tiles were in reset as soon as ``rst_n`` fell, while each
  port unit's own synchronizer closed its port only after E2 and reset the unit at E3. A
  covariance write taken at E2 was still in the covariance port's request registers at E3 and was
  cleared there before it reached its bank, so P kept the old word. A read taken at E1 met a bank
  control that was already in reset and got no response.
- In the front end's residual state the ready register's next value assumed that a beat was taken
  at every edge at which ``meas_ready`` was high. After a pause ahead of the last residual word it
  fell, learned a cycle later that no beat had come, rose again, and so on, so the last word was
  taken one edge after it was first offered.

The mend
--------

The change is ``eco/port-transfers.patch``, applied after 2.1's patches for release 2.2 and after
the derivative's patch for release 3.1. ``rtl/`` stays at release 1.0.

- One synchronizer of plain flops, ``ekf_reset_sync``, samples ``rst_n`` for every unit but the
  tiles. Its second flop closes the ports after E2, as before. A third flop holds the units'
  synchronous reset back by one edge, so every unit, the port units among them, applies the
  reset from E4, and a covariance write taken at E2 reaches its bank at E4. Both release at R2,
  and the ports take transfers from R3, as before. The port units' wrapper
  ``ekf_port_reset_sync`` is gone.
- The tiles keep a reset that asserts as soon as ``rst_n`` falls, from a synchronizer of their own
  (``ekf_tile_reset_sync``, the former core synchronizer), and release with the other units at
  R2. No transfer that a port takes needs the tiles. The first sign-off run of 2.2, with the
  tiles on the units' reset, failed its gate simulations from all-ones and seeded power-up states
  (signoff-2.2-01): before a first reset the core runs for three edges on its power-up state, and
  the tiles' port assertions, which hold off only while the tile's reset input is low, fired on
  the commands it sent. The 2.0 tile cannot change, so its reset asserts at once again.
- The factor unit's clock enable follows the port gate, and the tiles' their own reset, so that
  each is clocked at every edge at which its reset is applied.
- The front end counts the beat at the present edge from ``meas_valid && meas_ready`` in place of
  ``meas_ready`` alone, in the residual state and in a configuration payload under a claim, which
  used the same term. ``meas_valid`` already reached the covariance port's ready register through
  ``batch_start_next``.
- Every unit's assertions hold off until the unit's reset is known to be high
  (``disable iff (rst_n !== 1'b1)``), since the units' reset is unknown in a four-state
  simulation until ``rst_n`` has reached the synchronizer's flops. This came at 84f5433, after
  the project's four-state reset check failed on the first mended trees (release-2.2).

Tests
-----

The unit benches in the trees' ``tests/unit`` carry the new tests. They were run on copies of the
trees of releases 2.1 and 3.0, without the mend, and on the mended trees (``make unit-test-2.2``,
``make unit-test-3.1``).

=====================================  ============  ============  ============  ============
bench                                  2.1's tree    2.2's tree    3.0's tree    3.1's tree
=====================================  ============  ============  ============  ============
``ekf_reset_tb`` (``run_reset.sh``)    FAIL, 4       PASS          FAIL, 4       PASS
``ekf_frontend_tb``                    FAIL, 9       PASS          FAIL, 9       PASS
``ekf_wrapper_tb``                     no build      PASS          no build      PASS
=====================================  ============  ============  ============  ============

``ekf_reset_tb`` writes 192 known words of P, then offers a covariance write of a new word for E1
or for E2, with ``rst_n`` falling 250 ps before E1 or 20 ps after the edge before it, low for two
or three edges, and reads the word and the other 191 back after the reset. It names each edge from
``rst_n`` and ``clk`` and checks that the write was taken at the edge it was offered for. On the
trees without the mend only the writes taken at E2 failed, in both halves of the cycle::

    ERROR 3660000: rst_n falls just after the edge before E1, write offered for E2, 2 edges low: word 42 reads f259c46ebf82f6ff after the reset, expected 6cc48d8cde8b3059 (write taken at E2)
    ERROR 6665000: rst_n falls 250 ps before E1, write offered for E2, 2 edges low: word 101 reads 1d6d914e87ae4fdf after the reset, expected 210b59434508d625 (write taken at E2)

The bench also checks that a write offered for E3 is not taken, that a waiting response, a read
taken at E1 and a held result are dropped, that the four gated outputs are low from E3 to R2 and
change only at rising edges, and that the first access after the reset is taken at R3.

``ekf_frontend_tb`` pauses one, two and three cycles before each of the last three words of a
configuration packet and of measurement packets with n = 0 and n = 4, and once with n just past
the state limit. It checks that ``meas_ready`` is high in every cycle of a pause and that the word
is taken at the first edge that offers it. Without the mend only the last residual word failed::

    ERROR 27886000: word 4 of 5 first offered at edge 2787 after a 1-cycle pause, taken at edge 2788
    ERROR 28050000: meas_ready low in cycle 2 of a 2-cycle pause before word 4 of 5
    ERROR 29956000: word 20 of 21 first offered at edge 2994 after a 1-cycle pause, taken at edge 2995

``ekf_wrapper_tb`` checks the new synchronizer alone: the ports close after E2, the units reset
from E4, both release so that the ports accept from R3, with ``rst_n`` changing 250 ps before an
edge and just after one, for pulses of two and three edges and a gap of one edge. It does not build
against the old wrapper's ports. Each check of the three benches was also seen to fail on a copy
of the mended tree with one fault planted (ports closing an edge late or early or between edges,
units reset at E3 or never, writes to the neighbouring word, an ungated response, a unit left out
of the reset).

The engine testbench (``+test=reset`` among its eleven runs) passed unchanged on both mended trees
before layout: 9,764 and 3,817 cycles for the workload, as in 2.1 and 3.0.

What was not run or stays open
------------------------------

- The covariance port's and the result stream's unit benches (``ekf_covport_tb``,
  ``ekf_result_tb``) were written for release 1.0's ports. On the trees of 1.1 onwards the first
  fails on the status word at address 2,046, and both fail on the derivative's sizes, so they are
  not run there.
- Only the ready and valid outputs are gated. Between E2 and E4 a port unit's own ready register
  can still take a beat or request that the port shows as refused. The units' reset at E4 clears
  it, and a write offered for E3 did not reach P in the bench, but the bench does not look inside
  the units.
