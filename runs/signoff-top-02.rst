signoff-top-02: sign-off of the first clean top route, stopped in DRC
=====================================================================

``signoff run signoff/ekf_engine.toml -j 6`` on the layout of top-route-06 (commit 8008801: the
360 x 270 um die, port buffers, chains through the tiles first), with the tile of
signoff-tile-04. The run was stopped after 57 minutes, in DRC (65 of 195 windows) and the
mutants check, once the clock changes of top-route-07 were ready. Lines from the report::

    FAIL  size         1 of 2 items passed, 74 s
            fail cells: 52082 cells (at most 51000), buffers and ties aside; 34000 planned
    PASS  coverage     19 of 19 items passed, 205 s
    PASS  crossings    4 of 4 items passed, 240 s
    FAIL  equiv        6 of 7 items passed, 346 s
            fail pending/*: nothing fails under the pending row ekf_engine:equiv: remove the row
    FAIL  rtl          6 of 7 items passed, 704 s
            fail pending/*: nothing fails under the pending row ekf_engine:rtl: remove the row
    OPEN  lvs          1 of 3 items passed, 739 s
            fail gds/cells: 1 cells differ between the GDS and the database: ekf_tile is not drawn as in its library
    FAIL  gatesim      16 of 17 items passed, 1179 s
            fail pending/*: nothing fails under the pending row ekf_engine:gatesim: remove the row
    FAIL  electrical   13 of 14 items passed, 1221 s
            fail pending/*: nothing fails under the pending row ekf_engine:electrical: remove the row
    PASS  slack        42 of 42 items passed, 1227 s
    PASS  ir           2 of 2 items passed, 1787 s
    OPEN  clocks       8 of 10 items passed, 2044 s
            fail slew/func/TT: 85.969 ps (at most 60), u_broadcast.repeater_data[201]$_DFF_P_/CLK; 217 of 11694 pins over
    FAIL  routing      6 of 7 items passed, 2864 s
            fail pending/*: nothing fails under the pending row ekf_engine:routing: remove the row

Equivalence, the rtl check, gate simulation, the electrical checks and routing now pass; their
FAIL lines only ask for the old pending rows to go. Three faults remained:

- LVS: the GDS merge read the kit's cell layouts and the tile's GDS, which holds the same cells,
  into one layout, where cells of one name add up, so every kit cell inside the tile was drawn
  twice. The merge now reads a copy of the tile's GDS with its kit cells emptied and its vias
  renamed (commit 8cab93f).
- Clock slew: the tree was built to the libraries' own slew limit. It now aims at 70 ps at the
  slow corner (commit d7308d0).
- Size: the top's own logic is 52,082 cells, 2.1% over the 51,000 that the check allows (1.5
  times the 34,000 that the specification's limits plan). It stays open (see signoff/pending).

The flat timing check on this run's netlists and parasitics passed setup and hold at SS and FF
in both modes, but found the clock's arrival spread over 131.4 ps at the slow corner (356.3 ps
at tile 4's registers to 487.8 ps at ``u_dbank1``'s clock pin), since the SRAMs hung on the
register tree's leaves came last; 83.6 ps at the fast corner.
