n48-route-01: removing the global route's overflow at the third west pair
==========================================================================

Each attempt below started from the placement of n48-place-01 or placed again where its change
came before placement (the fence on the stand-in netlist), and was judged at the global route by the tracks over the held-back share
after the first route and after the repair. The experiments ran at 4 threads; the adopted settings
gave the same first route at 8 threads.

==========================================================  ============  ============  ======================
attempt                                                     first route   repaired      note
==========================================================  ============  ============  ======================
2.0's grid and shares (n48-place-01)                        15            15            corners of P2 and P3
factor unit's registers fenced in the centre region          359,212       --            -352.4 ps at SS
40% density blockages at the corners of the SRAM rows       --            --            legalizer failed
no M6 strap over the SRAMs                                  4             4             adopted
no M6 or M7 strap over the SRAMs                            4             5
no M6 strap, no spare groups in the pin channels            4             3             adopted
  and a placement density of 0.50                           5             6
  and M6 straps every 10.8 um in the bands                  4             6
  and SRAM keep-outs of 2.16 um above and below             16            15
  and the SRAM row 0.24 um lower, on the gcell grid         19            18
  and each pair's bank logic fenced in its pin channel      6             6             -37.6 ps at SS
  and every SRAM data net kept to M5 to M7                  6             6
  and 5% held back on M6                                    4             3
  and 20% held back on the upright layers                   1             2             adopted
    and the west P banks' read data kept to M5 to M7        2             2
    and global routing without timing weights               2             4
    and the SRAM row at 118.848 um                          5             10
    and 8% held back on M4                                  0             0             adopted
==========================================================  ============  ============  ======================

What decided it
---------------

- Over a macro M6 is the only level layer, and the wires between the west banks and tiles and the
  centre cross the SRAM row on it. 2.0's grid ran a 0.288 um M6 strap every 5.4 um over the
  SRAMs as over the logic, where the SRAMs need none: they take their supply from the M5 straps
  over their M4 pins, which join M6 in the logic bands. The power stage now cuts the M6 straps at
  each SRAM's keep-out (``clear_over_srams``), 9 straps and 1,138 vias, which took the overflow
  from 15 to 4.
- The five spare groups first planned in the pin channels served no register, since the channels
  hold no logic (the legalizer takes the channels' density blockage as full), and their tie and
  clock wires added to the mouths. They went; the spare check's reach item passes without them.
- The last edges stood at the south-east corner of P3 on M4 and at its north edge on the upright
  layers, where the gcell rows beside the macro are partly covered by its obstruction. The spine
  uses M3, M5 and M7 to 29%, 20% and 12%, and M4 carries no cell pin there, so global routing now
  holds back 20% of the upright layers and 8% of M4 instead of 25% and 10%. The detailed route then
  ended with 0 violations (n48-flow-01), so the smaller shares left the detailed router room.
- Fences and density limits moved logic or congestion elsewhere and cost timing; the SRAM row's
  height and halo and per-net layers moved the overflow without removing it.

Adopted: ``flow/ekf_engine/settings_n48.tcl`` at d6e983d. The route stage now fails when the
last global route reports any gcell edge over its share (``ROUTER_OVERFLOW_CHECK`` of the tool
include), which it did on the logs of n48-place-01 and of the 4-edge attempt.

Result
------

With the adopted settings (n48-flow-01, and n48-flow-02 on d6e983d, byte for byte the same DEF):

======================  ==============  ==============
stage                   SS setup        FF hold
======================  ==============  ==============
placement, SLVT swap    -20.2 ps        --
global route            -14.3 ps        -2.0 ps
  repaired              -5.5 ps         +11.4 ps
detailed route, eco     +10.2 ps        +8.4 ps
fill (final)            +10.2 ps        +8.4 ps
======================  ==============  ==============

The global route's worst setup ends are the tiles' scan_en pins, which sign-off holds constant.
The first route had 25,075 tracks over before the router's rounds against 34,554 in
n48-place-01, and no edge stayed over. The detailed route found 0 violations and 0 antenna
faults, and the eco stage nothing to repair. The clock spread over both levels was 37.8 ps at SS
and 22.1 ps at FF, with the tile clock pins 240.6 to 251.3 ps at SS.
