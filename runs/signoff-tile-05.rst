signoff-tile-05: the tile under the engine's new port rules
============================================================

The tile's RTL and layout did not change, but its bench is the engine's bench, and the engine
gained first-word flags, the claim of P, the result hand-off and a synchronous reset at the
ports. The tile was therefore signed off again, with ``signoff run signoff/ekf_tile.toml -j 8
--record``, on the layout of signoff-tile-04.

First run, at c8edd3a
---------------------

Every synchronizer had lost its asynchronous clear. Gate simulation failed in all 20 items, each
only from the all-ones start::

    FAIL  gatesim      0 of 20 items passed, 547 s
            fail synth/test=workload: fails from ones: %Error: ekf_result.sv:294: Assertion failed
            in ekf_engine_tb.dut.u_result: status_valid while a result packet is in progress

Started from all ones, a synchronizer without a clear holds 1 for two edges although the bench
drives ``rst_n`` low, so the sequencer, the result unit and the tiles ran two cycles from their
power-up state and their assertions fired at the first edge. The same start in the bench alone
also stopped the tiles' assertions (STEP while the previous step still issues). Commit 0b95ef6
gives the core back its asynchronous assertion, which reaches every unit and tile before the
first edge, and keeps the clear-less synchronizers only in the three port units, whose
handshakes are the reason for them. The port units' assertions also read ``rst_n`` itself, and
the bench judges the result and response ports only from the first reset's E2. The ten runs
then passed from all ones, from random starts and in four states.

A second run at 0b95ef6 stopped with errors in seven checks when the disk filled up (a scratch
log of a broken RTL copy outside the project); it judged nothing and is not counted.

Third run, at 2e63014
---------------------

The run ended in SIGNOFF PASS, 26 checks passed and 8 not applicable, in 11 minutes::

    PASS  bench        13 of 13 items passed, 178 s
    PASS  slack        30 of 30 items passed, 242 s
    PASS  gatesim      20 of 20 items passed, 557 s
    PASS  drc          3 of 3 items passed, 586 s
    PASS  mutants      2 of 2 items passed, 634 s
            note: survivor 11 (all): rtl/ekf_fma_multiplier.sv:58: '~(middle & low)' stuck at 1
    PASS  power        3 of 3 items passed, 652 s
    PASS  ir           2 of 2 items passed, 684 s
    SIGNOFF PASS ekf_tile: 26 passed

=======================  ================  ================
figure                   signoff-tile-04   signoff-tile-05
=======================  ================  ================
setup, SS                +35.7 ps          +35.7 ps
hold, FF                 +6.4 ps           +6.4 ps
power, engine workload   4.471 mW          4.470 mW
bench batch_cycles       9,765             9,764
bench status_cycles      not measured      5,703
mutant survivors         11, 109           11
=======================  ================  ================

The record check was not applicable, since ``--record`` rewrote the tile's rows of
``runs/signoff.csv``. Survivor 11 is the one argued in signoff-tile-04. Mutant 109, the other
survivor there, is now set down as equivalent in ``mutants.csv``: sign-off's own proof showed
that it changes no output.

Fourth run, at 664cfbc
----------------------

The engine's bench gained the check that the last three words of a packet are taken at once
(see signoff-top-05), and the tile is tested by that bench, so the tile was signed off once more
on the same layout. It ended in SIGNOFF PASS with 26 checks passed, the same figures as the third
run, and survivor 11 alone.
