signoff-top-01: first full sign-off run of the top
==================================================

``signoff run signoff/ekf_engine.toml -j 4`` on the layout of top-route-02 (synthesized from the
RTL of 01:55 UTC, routed with 3,386 router violations left) and the signed-off tile of
signoff-tile-03. The run was made so that every check meets the real design once; the layout
is older than the RTL and is not clean. Lines from the report as the checks finished::

    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  bench        11 of 11 items passed
    PASS  placement    4 of 4 items passed
    PASS  coverage     19 of 19 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    4 of 4 items passed
    FAIL  lvs          1 of 3 items passed
            fail gds/cells: 1 cells differ between the GDS and the database: ekf_tile is not drawn as in its library
    FAIL  electrical   6 of 13 items passed
            fail slew/func/SS: 2 pins over; worst rebuffer28836/A 0.4123 ns (at most 0.32), max_length31220/A 0.3565 ns (at most 0.32)
            fail port_buffers: 66 ports meet logic with no buffer or pad between: cov_req_data[0], ...
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    FAIL  equiv        5 of 6 items passed
            fail macros: 16 of 3724 macro inputs differ from the synthesised netlist: u_tile7/scan_in[0], ...
    PASS  power        3 of 3 items passed
    PASS  macros       11 of 11 items passed
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 71.992 ps (at most 60), u_crossbar.spine_data[8]$_DFF_P_/CLK; 53 of 11418 pins over
    PASS  ir           2 of 2 items passed

Diagnosis and next steps, each in signoff/pending with its figure:

- LVS: the merged GDS holds the tile as it was drawn before the tile's last route; the next top
  build merges the signed-off tile.
- Electrical: two slew misses remain because no repair runs after detailed routing, and the top's
  flow puts no buffer at its ports. Both belong in the top's back end (a port buffer stage as the
  tile has, and a repair round after the route).
- Equivalence: the scan stitching rewires the tiles' scan inputs after synthesis, and the
  configuration names only the top's own scan ports as inserted.
- Clock slew at TT: 53 register clock pins in the spine's centre, where the tree's nets detour.
- Slack passed at SS, TT and FF in both modes on this older layout.

The routing, DRC, gate-simulation, mutants, rtl and levels checks were still running when this
record was committed.
