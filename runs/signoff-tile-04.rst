signoff-tile-04: the tile's sign-off on a fresh build
=====================================================

``signoff run signoff/ekf_tile.toml -j 8`` on the tile rebuilt from an empty build folder at
commit 8008801, whose tile inputs are those of signoff-tile-03. The rebuild at 8 threads gave the
same layout (23,592 cells, final setup +14.3 ps at SS and hold +8.0 ps at FF in the flow's own
report), and the run ended in SIGNOFF PASS, 27 checks passed and 7 not applicable, in 17
minutes. Its figures lie within 2% of ``runs/signoff.csv`` (the record check). Lines from the
report::

    PASS  lvs          7 of 7 items passed, 165 s
    PASS  slack        30 of 30 items passed, 197 s
    PASS  clocks       10 of 10 items passed, 568 s
    PASS  gatesim      16 of 16 items passed, 838 s
    PASS  drc          3 of 3 items passed, 881 s
    PASS  mutants      2 of 2 items passed, 974 s
            note: survivor 11 (all): rtl/ekf_fma_multiplier.sv:58: '~(middle & low)' stuck at 1, in the logic of g_lane[1].u_lane.u_fma.u_multiplier.negative
            note: survivor 109 (control): rtl/ekf_tile.sv:203: 'element < ((step_shape == ekf_pkg::SHAPE_COLX) ? 5'd18 : 5'd16)' stuck at 1, in the logic of g_lane[0].u_lane.issue
    PASS  ir           2 of 2 items passed, 1037 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS ekf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Neither survivor can change an output, so no test can catch it, and both stay listed here.

- Survivor 11 sets the sign of Booth digit 8 when the multiplier's bits 17 to 15 are 111, a
  digit of zero. The row then holds the complement of zero, and the next row's correction bit
  adds the one back, so the sum of the rows is unchanged modulo 2^48. The FMA uses only the sum
  of the carry-save pair, so every product is the same. A SAT miter of the two partial-product
  sets and a simulation of all 2^24 multipliers with that bit pattern showed no changed product.
- Survivor 109 makes lane 0's element bound always true. At LANES = 2 the lane's element is twice
  its group, and the group never passes the step's last group (7, or 8 for COLX), so the element
  stays below 16 (18 for COLX) and the bound only matters at LANES = 3. An induction proof of the
  bound on the tile's RTL held; the same proof with the bound one lower failed, as it must.

The tile's own cases reach both patterns (137 and 121 lane-1 products with those multiplier
bits, 17 and 38 COLX issues of element 16), so the survivors are not from missing stimulus. The
proofs and simulations were run outside the repository and are not committed.
