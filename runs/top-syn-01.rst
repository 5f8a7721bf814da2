top-syn-01: first synthesis of the top
======================================

The first synthesis of ``ekf_engine`` kept the eight tiles as hard blocks and the twelve SRAMs as
macros, at the slow corner with the functional constraints.

=========================  ======================
figure                     value
=========================  ======================
cells                      56,710
flops                      11,263
clock gates                81
cell area                  16,393.0 um2
of which SRAM macros       8,424.3 um2 (12)
slack by the estimate      -11 ps
=========================  ======================

The cell count is 3.3 times the plan's 17,000 for the top's own logic, and above 1.5 times the
specification's ceiling of 34,000 (51,000). The flops alone are 11,263, each followed by an inverter:

==========  =====
unit        flops
==========  =====
factor      3,519
sequencer   2,116
write-back  1,418
broadcast   1,309
crossbar    1,216
front end     898
bank ports    334
result        246
cov port      144
==========  =====

The worst path by the estimate runs from the synchronized reset to the ``meas_ready`` gate at the
port (-11 ps against the 555 ps outside), then from the sequencer's ``n_q`` to its ``action``
registers and inside the factor unit's multiply-add (-8 ps). No timing figure of a layout exists yet.

Later runs
----------

The top's RTL changed through the night, and synthesis followed it. From top-syn-04 on, the tiles
are timed by their model from the placed tile, and their area is counted. From top-syn-05 on, the
port budgets count from the registers' clock in synthesis (see top-syn-05).

==========  =======  ========  ==================  =========================================
run         cells    flops     slack by estimate   worst path
==========  =======  ========  ==================  =========================================
top-syn-01  56,710   11,263    -11 ps              reset synchronizer to meas_ready
top-syn-02  53,333   11,138    -132 ps             sequencer n_q to action
top-syn-03  55,446   11,417    -48 ps              factor multiply-add, stage 1 to 2
top-syn-06  54,486   11,422    -394 ps             sequencer n_q to action
top-syn-07  50,759   11,118    -77 ps              factor multiply-add, stage 3 to 4
==========  =======  ========  ==================  =========================================

top-syn-07 holds 20 macros (12 SRAMs, 8 tiles) and 76 buffers and tie cells, so about 50,660 logic
cells stand against the ceiling of 51,000 (1.5 times the specification's 34,000). Its other late
paths are the sequencer's ``u_update.round`` to ``pending_blocks_q`` (-77 ps), the reset gate of
``meas_ready`` (-57 ps) and a path from the front end's ``beat_q`` to ``cov_req_ready`` (-50 ps).
