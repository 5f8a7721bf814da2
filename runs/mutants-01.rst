mutants-01: proofs of the mutant survivors
==========================================

The mutants check of signoff-top-06 left five survivors in the engine (6, 19, 23, 104 and 106)
and signoff-tile-05 one in the tile (11). Tile mutant 109, the other survivor of signoff-tile-04,
is set down as equivalent by sign-off's own proof and needs nothing more. Each survivor was read
against the specification again, and none can change an output, so no bench run can catch it and
the benches are unchanged. Two of them are now proved equal to the original design by
``make prove-survivors`` (``tools/mutants.mk``), and four stay argued.

Each mutant is a patch under ``tests/mutants/`` that applies by context to a copy of the RTL. The
proof takes the smallest cone that bounds every output the mutated logic reaches, with every other
input free, which can only add behaviour. Mutant 106 lies in the front end, whose outputs bound
it. Mutant 23 changes the broadcast valid bits, which a tile registers beside the command and reads
only in the product ``cmd_valid && cmd_op == LOAD_BUS && bcast_valid``. Its cone
(``tests/mutants/broadcast_load_cone.sv``) holds the two reset synchronizers, the sequencer and the
broadcast bus as the engine connects them, and gives that product for each tile in place of
``bcast_valid``. Each proof runs beside a control mutant that changes an output, and the target
fails unless the control is found.

The equivalence checker proved 106 in 11 s, from a reset of two edges with registers free. It gave
no proof for 23. Its netlist of the mutant takes power-up values for registers without a reset, and
the sequencer's command stages then differ from the RTL right after a reset of two edges
(``cmd_arg[117]``, one in the reference and zero in the netlist). With those registers kept and
unset registers alike in both designs, three searches ran out of their budget (564, 560 and 525 s)
with ``repeater_valid[0]`` unrelated. The checker's synthesis stages given as hints also stopped
106 from being proved (263 s without an answer, 2 s without them), so the target gives none. For 23
the target therefore takes a miter of open tools: Yosys reads both designs with ``read_slang``, and
``yosys-abc``'s ``dprove`` proves the miter's output low from a start of zeros with every input,
the reset included, free in every cycle. ``dsec`` passed a first miter that failed in frame 0,
since ``write_aiger -zinit`` had given each register without a start value an input of its own, so
the script now zeroes every start value and uses ``dprove``. ``make prove-survivors`` took 3
minutes 42 seconds with 4 threads. Lines from its log, of which the equivalence checker's own
stand in ``tools/logs/prove-survivors.txt``::

    engine-106-frontend-ended-reset: PASS (proved equal) in 11 s
    control-frontend-ended-set: PASS (difference found, as expected) in 11 s
      miter: 1878 inputs, 6185 registers, 110187 and-gates
      Networks are equivalent.  Time =    40.13 sec
    engine-23-broadcast-repeater-reset: PASS (proved equal) in 84 s
      Output 0 of miter ".../control-broadcast-valid-early/proof/miter" was asserted in frame 13.
    control-broadcast-valid-early: PASS (difference found, as expected) in 116 s
    mutant proofs: 4 passed, 0 failed

==========  ==========================================  ===================  =========================================
mutant      change                                      before               now
==========  ==========================================  ===================  =========================================
engine 6    lane 0 enable taken as 1 in P element 12's  survivor, argued     argued: the checker and the miter ran out
            bus hit, tile 6                                                  of 900 s on the sequencer and one tile
engine 19   R7 bit 20 inverted while configuration      survivor, argued     argued: the checker ran out of its 900 s
            words 0 to 2 are taken                                           on the top with tiles and SRAMs as boxes
engine 23   repeater valid bits lose their reset        survivor, argued     proved, miter, 84 s
engine 104  divider results never set the nonfinite     survivor, argued     argued: the checker ran out of its 900 s
            flag                                                             on the top with tiles and SRAMs as boxes
engine 106  ``ended_q`` resets to 1                     survivor, argued     proved, equivalence checker, 11 s
tile 11     Booth digit sign ignores ``middle & low``   survivor, argued     argued: no answer from the checker (ekf_fma)
                                                                             or ABC's ``cec`` in 600 s
tile 109    lane 0 element bound taken as true          equivalent           equivalent (sign-off's own proof)
==========  ==========================================  ===================  =========================================

The four that stay argued rest on these reasons. Mutant 6 loads element 12 of tile 6 from the bus
only for a command with bits 16 and 3 set and 2 to 0 equal to 6. The only P-mode bus load names
lanes 2 and 3, so no command of a running batch has that form. The proof needs the sequencer's
issuers never to meet on tile 6, which the checker's search did not find. Mutant 19 flips a bit
of R7 while configuration words 0 to 2 are taken, and word 3 overwrites it. R is read only in
step 3 of a batch, and no configuration packet is taken during a batch. Mutant 104 matters only
for a reciprocal of the root of a pivot that passed its check, and that reciprocal lies between
2^-64 and 2^63. Mutant 11 gives a Booth digit of zero the row of its complement, and the next
row's correction bit adds the one back, so ``sum + carry`` is the same modulo 2^48 and the
multiply-add reads only that sum. The last three need a proof of arithmetic or of the batch
order over the whole top, which no tool tried here gave within its budget.

The miter starts from zeros, as sign-off's own mutant proof does, and takes an unknown of the RTL
as zero in both designs. The bench was not changed, so ``signoff run --only design,bench`` was not
repeated. The checker's runs on 6, 19 and 104 were made by hand outside the target, as was a
miter of 6 with its clock gates turned into logic (21,570 registers), which had no answer in
900 s.
