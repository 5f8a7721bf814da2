signoff-top-07: the top at RTL freeze, signed off
=================================================

The top was rebuilt from synthesis on the tile of signoff-tile-06, with the RTL of the closure
review (93ae0f5), the shared flow procedures and the eco stage, and signed off with ``signoff
run signoff/ekf_engine.toml -j 10 --record`` at 76cbd3b. The corrected limits set the top's
ceiling at 104,000 cells and fix each level's outline as a goal on its die area.

The layout routed with no violation (top-route-10). The eco stage found nothing to repair::

    detailed route: 0 violations, 0 nets break the antenna rules
    eco: setup +82.9 ps SS, hold +10.5 ps FF before
    eco: no violation found, nothing changed
    final: 0 routing violations, 0 nets break the antenna rules

The run ended in SIGNOFF PASS, 30 checks passed and 4 not applicable, in 34 minutes::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  bench        13 of 13 items passed, 20 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  gatesim      20 of 20 items passed, 481 s
    PASS  power        3 of 3 items passed, 720 s
            note: each ekf_tile counts with the 6.861 mW of its own run
    PASS  slack        42 of 42 items passed, 740 s
    PASS  ir           2 of 2 items passed, 1106 s
    PASS  mutants      2 of 2 items passed, 1643 s
    PASS  drc          3 of 3 items passed, 2024 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS ekf_engine: 30 passed

=================================  =========================  =========================
figure                             signoff-top-06             signoff-top-07
=================================  =========================  =========================
verdict                            OPEN (size)                PASS
synthesized cells, ceiling         51,869 of 51,000           52,012 of 104,000
setup, SS                          +91.1 ps                   +93.0 ps
hold, FF                           +9.2 ps                    +9.9 ps
output setup, SS; hold, FF         +185.6 ps; +73.1 ps        +162.7 ps; +77.6 ps
rst_n bound, SS                    +174 ps                    +260 ps
port registers from the mean, SS   24.4 ps                    22.3 ps
power, workload                    102.2 mW                   121.2 mW
IR drop, limit 2.0%                0.21%                      0.30%
die area, goal 97,200 um2          97,190 um2                 97,190 um2
all levels, cells                  213,642                    214,600
mutants caught                     27 of 30, 18 of 20         27 of 30, 18 of 20
=================================  =========================  =========================

Every slack margin held or grew. The power and IR drop rose because each tile now counts with its
power during back-to-back batches, 6.86 mW in place of the 4.47 mW averaged over the engine
bench's whole run (signoff-tile-06), which adds 19.1 mW over the eight tiles. The worst drop on
VDD is 2.1 mV at ``u_tile7``, 0.30% against the top's 2.0% share, and 0.28% on VSS at
``u_tile2``.

The mutant survivors are the same five as in signoff-top-06. Mutants 23 and 106 are now proved
equal to the RTL by ``make prove-survivors``, and 6, 19 and 104 stay argued (mutants-01). The
record check was not applicable, since ``--record`` rewrote the top's rows of
``runs/signoff.csv``.

The project's own checks (``make signoff-checks``, run on a copy of this run's outputs) all
passed. Flat timing across both levels, with each tile's parasitics, gives setup +39.0 ps at SS
and hold +3.3 ps at FF, and the clock arrives at every register and SRAM clock pin of both levels
within 88.2 ps at SS and 45.5 ps at FF::

    PASS setup/func/SS: WNS 38.998 ps, TNS 0.000 ps
    PASS hold/func/FF: WNS 3.293 ps, TNS 0.000 ps
    PASS skew/func/SS: clock arrival from 311.3 ps (u_tile5/xbar_data_q[5]$_DFF_P_/CLK) to 399.5 ps
      (u_tile1/u_operands.g_row_slot[1].a_slot[38]$_DFF_P_/CLK), 88.2 ps across both levels, at most 100 ps
    flat timing: with the derates, 295.8 to 419.5 ps, 123.7 ps across both levels

Two of these margins shrank against signoff-top-06 (flat setup +35.7 ps, hold +5.5 ps, spread
75.1 ps at SS and 44.8 ps at FF). The spread at SS grew by 13.1 ps because the top's tree, which
balances each tile by its model's mean insertion delay, placed the tile clock pins from 190.5 to
231.1 ps where they lay from 194.9 to 216.6 ps, and the spread's ends are the earliest register
of ``u_tile5`` and the latest of ``u_tile1``. The flat hold slack fell by 2.2 ps on the input
``meas_data[31]`` to the front end's ``beat_q[31]``. The flat check reads the project's
constraints on the flat netlist, so the port budgets count from a reference register chosen over
the registers of both levels, whose early arrival there is 198.6 ps at FF. Sign-off times the
ports at the top alone, from the top's own registers (mean 220.7 ps), and finds +9.9 ps. Both stay within
their bars, and neither was repaired.

