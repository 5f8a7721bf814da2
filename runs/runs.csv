run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,cell_area_um2
tile-syn-01,2026-12-19,66cd82a+,ekf_tile,synthesis,5,,,,,19991,3012.1
tile-syn-02,2026-12-19,66cd82a+,ekf_tile,synthesis,,,,,,20056,3014.3
tile-place-01,2026-12-19,66cd82a+,ekf_tile,detailed placement,17.9,0.0,,0.099,,21848,3514.1
top-syn-01,2026-12-19,66cd82a+,ekf_engine,synthesis,-11,,,,,56710,16393.0
top-syn-02,2026-12-19,66cd82a+,ekf_engine,synthesis,-132,,,,,53333,15900.6
tile-syn-03,2026-12-19,b524be7,ekf_tile,synthesis,1,,,,,20155,2974.7
tile-place-02,2026-12-19,b524be7,ekf_tile,global route trial,14.1,0.0,,0,,22039,3484.5
top-place-01,2026-12-19,427220c+,ekf_engine,detailed placement,-128.7,-33815.7,,0.0999,,80769,10963.9
top-place-02,2026-12-19,427220c+,ekf_engine,detailed placement,-325.0,-127477.7,,0.1000,,81557,11022.7
top-place-03,2026-12-19,427220c+,ekf_engine,detailed placement,-197.0,-34647.3,,0.0989,,82783,11143.1
top-syn-03,2026-12-19,b524be7+,ekf_engine,synthesis,-48,,,,,55446,16196.1
top-syn-04,2026-12-20,b524be7+,ekf_engine,synthesis,-296,,,,,55733,44087.4
top-syn-05,2026-12-20,b524be7+,ekf_engine,synthesis,-36,,,,,55670,44100.2
tile-syn-04,2026-12-20,b524be7,ekf_tile,synthesis,1,,,,,20118,2970.4
tile-place-03,2026-12-20,b524be7,ekf_tile,detailed placement,9.9,0.0,,,,22286,3485.5
top-place-04,2026-12-20,b524be7+,ekf_engine,detailed placement,-494.6,-183583.5,,0.0995,,83813,11323.9
top-place-05,2026-12-20,b524be7+,ekf_engine,detailed placement,-484.3,-209525.5,,0.0985,,83689,11314.6
top-syn-06,2026-12-20,b524be7+,ekf_engine,synthesis,-394,,,,,54486,43982.3
tile-route-01,2026-12-20,b524be7+,ekf_tile,fill,17.6,0.0,4.0,0,0,23878,3678.7
tile-route-02,2026-12-20,b524be7+,ekf_tile,fill,5.2,0.0,7.4,0,0,22721,3616.6
tile-route-03,2026-12-20,b524be7+,ekf_tile,fill,7.8,0.0,4.2,0,0,23098,3638.6
tile-route-04,2026-12-20,b524be7+,ekf_tile,fill,6.3,0.0,9.1,0,0,23348,3659.3
top-place-06,2026-12-20,b524be7+,ekf_engine,detailed placement,-211.9,-10823.8,,0.0987,,75284,10236.3
top-place-07,2026-12-20,8f9b61f+,ekf_engine,detailed placement,-133.8,-2036.6,,0.1000,,75678,10256.2
tile-syn-05,2026-12-20,6f175b9,ekf_tile,synthesis,-6,,,,,20234,2987.2
tile-place-04,2026-12-20,6f175b9,ekf_tile,detailed placement,21.5,0.0,,,,22168,3494.7
top-syn-07,2026-12-20,6f175b9,ekf_engine,synthesis,-77,,,,,50759,44902.5
top-place-08,2026-12-20,6f175b9,ekf_engine,detailed placement,-157.8,-14224.4,,,,77060,10555.8
tile-syn-lanes1,2026-12-19,a51eb5c,ekf_tile,synthesis,,,,,,15544,2389.0
tile-syn-lanes3,2026-12-19,a51eb5c,ekf_tile,synthesis,,,,,,25188,3607.0
top-place-10,2026-12-20,6f175b9+,ekf_engine,detailed placement,-154.6,-9130.3,,,,78645,10743.4
top-place-11,2026-12-20,6f175b9+,ekf_engine,detailed placement,-196.2,-3585.7,,,,79367,10816.7
top-place-12,2026-12-20,6f175b9+,ekf_engine,detailed placement,-132.6,-1402.3,,,,77543,10743.5
top-place-13,2026-12-20,6f175b9+,ekf_engine,detailed placement,-194.5,-3136.7,,,,78258,10790.6
top-place-14,2026-12-20,6f175b9+,ekf_engine,detailed placement,-131.8,-1210.5,,,,77752,10751.0
top-place-15,2026-12-20,6f175b9+,ekf_engine,detailed placement,-110.2,-639.3,,,,77972,10847.3
top-place-16,2026-12-20,6f175b9+,ekf_engine,detailed placement,-40.5,-141.9,,,,78858,10931.5
top-route-01a,2026-12-20,8f9b61f+,ekf_engine,global route,-115.0,-2391.2,-38.9,51690,42722,,
top-route-01b,2026-12-20,8f9b61f+,ekf_engine,global route,-128.2,-1996.4,-14.5,52227,610,,
top-route-02,2026-12-20,bf4ce0f+,ekf_engine,fill,44.3,0.0,9.4,7437,3386,75175,10994.3
signoff-tile-03,2026-12-20,cf8be35,ekf_tile,sign-off,35.7,0.0,6.4,0,0,23592,3678.8
top-place-17,2026-12-20,fe6eb9e,ekf_engine,detailed placement,-103.6,-479.6,,,,79482,10948.3
signoff-top-01,2026-12-20,fbd8399,ekf_engine,sign-off (partial),44.3,0.0,9.4,,3386,75175,10994.3
top-route-03,2026-12-20,fe6eb9e,ekf_engine,detailed route,-17.3,-31.2,9.1,,26135,,
tile-route-05,2026-12-20,1a472c6,ekf_tile,fill,14.3,0.0,8.0,0,0,23592,3678.8
top-syn-08,2026-12-20,1a472c6,ekf_engine,synthesis,-359,,,,,52200,45356.6
top-place-18,2026-12-20,c821285+,ekf_engine,detailed placement,-183.1,-304.5,,,,76996,10774.1
top-place-19,2026-12-20,8e6ae15,ekf_engine,detailed placement,-24.2,-152.3,,,,77075,10781.1
top-route-04,2026-12-20,8e6ae15,ekf_engine,detailed route,81.5,0.0,10.1,17,0,,
top-route-05,2026-12-20,f7c28c9,ekf_engine,fill,109.0,0.0,7.9,,0,74154,10680.5
top-route-06,2026-12-20,8008801,ekf_engine,fill,95.0,0.0,7.1,19,0,73388,10621.7
signoff-tile-04,2026-12-20,8008801,ekf_tile,sign-off,35.7,0.0,6.4,0,0,23592,3678.8
top-route-07,2026-12-20,d7308d0,ekf_engine,fill,96.3,0.0,9.0,13,0,72803,10596.8
signoff-top-03,2026-12-20,d7308d0,ekf_engine,sign-off,100.5,0.0,8.7,,0,72803,10596.8
top-route-08,2026-12-20,e3d720f,ekf_engine,fill,102.3,0.0,10.6,13,0,72387,10543.8
signoff-top-04,2026-12-20,e3d720f,ekf_engine,sign-off,102.1,0.0,9.6,,0,72387,10543.8
top-route-09,2026-12-20,c8edd3a,ekf_engine,fill,89.0,0.0,10.1,,0,74256,10783.0
top-route-09,2026-12-20,0b95ef6,ekf_engine,fill,78.8,0.0,10.0,21,0,73628,10692.4
signoff-tile-05,2026-12-20,c8edd3a,ekf_tile,sign-off (gatesim failed from all ones),35.7,0.0,6.4,0,0,23592,3678.8
signoff-tile-05,2026-12-20,2e63014,ekf_tile,sign-off,35.7,0.0,6.4,0,0,23592,3678.8
signoff-top-05,2026-12-20,0b95ef6,ekf_engine,sign-off,91.1,0.0,9.2,,0,73628,10692.4
signoff-tile-05,2026-12-20,664cfbc,ekf_tile,sign-off,35.7,0.0,6.4,0,0,23592,3678.8
signoff-top-06,2026-12-20,664cfbc,ekf_engine,sign-off,91.1,0.0,9.2,,0,73628,10692.4
make-signoff-01,2026-12-20,c3fef06,both,sign-off from a clean checkout,91.1,0.0,9.2,,0,73628,10692.4
eco-01,2026-12-20,609a52f+,ekf_engine,eco on a route without global-route repair (before),48.4,0.0,-4.4,,0,72418,
eco-01,2026-12-20,609a52f+,ekf_engine,eco on a route without global-route repair (after),48.4,0.0,13.1,,0,74383,
eco-01,2026-12-20,609a52f+,ekf_tile,eco on a route without tree and global-route repair (before),-35.8,,-28.9,,0,22381,
eco-01,2026-12-20,609a52f+,ekf_tile,eco on a route without tree and global-route repair (after),-17.4,,10.3,,0,23933,
tile-route-05,2026-12-20,93ae0f5,ekf_tile,fill,20.7,0.0,8.3,,0,23523,3665.0
top-route-10,2026-12-20,93ae0f5,ekf_engine,fill,82.9,0.0,10.5,18,0,73313,10729.2
signoff-tile-06,2026-12-20,15996d5,ekf_tile,sign-off,39.0,0.0,8.5,0,0,23523,3665.0
signoff-top-07,2026-12-20,76cbd3b,ekf_engine,sign-off,93.0,0.0,9.9,,0,73313,10729.2
signoff-tile-07,2026-12-20,dbd729e,ekf_tile,release run,39.0,0.0,8.5,0,0,23523,3665.0
signoff-top-08-first,2026-12-20,5b62710,ekf_engine,release run (levels failed: the tile's GDS written again after its run),93.0,0.0,9.9,,0,73313,10729.2
signoff-tile-08,2026-12-20,cfb825e,ekf_tile,release run,39.0,0.0,8.5,0,0,23523,3665.0
signoff-top-08,2026-12-20,cfb825e,ekf_engine,release run,93.0,0.0,9.9,,0,73313,10729.2
make-signoff-02,2026-12-20,cfb825e,both,release 1.0 from a clean checkout,93.0,0.0,9.9,,0,73313,10729.2
tile-norel-01,2026-12-20,5abb4cb,ekf_tile,coverage and mutants without the extra bench (mutants failed 22 of 30 and 12 of 20),,,,,,,
mutants-01,2026-12-20,75bdbbd,both,proofs of mutant survivors (23 and 106 proved; 6 19 104 and tile 11 argued),,,,,,,
handoff-01,2026-12-20,eccfd9b,both,hand-off views and their checks,,,,,,,
signoff-tile-09,2026-12-21,1ad8058+,ekf_tile,sign-off on the tile GDS written again by date,39.0,0.0,8.5,0,0,23523,3665.0
eco1-01,2026-12-21,74542ce,ekf_engine,functional ECO of release 1.1 (196 cells added; 26 removed; 0 moved),82.8,0.0,10.5,,0,73483,10744.8
signoff-eco1-00,2026-12-21,52ab886+,ekf_engine,sign-off of release 1.1 (failed parasitics; power; ir: new register names),92.3,0.0,8.6,,0,73483,10744.8
signoff-eco1-01,2026-12-21,70f6932,ekf_engine,sign-off of release 1.1 (recorded),92.3,0.0,9.0,,0,73483,10744.8
handoff-02,2026-12-21,70f6932,ekf_engine,hand-off views of release 1.1 and their compares with 1.0,,,,,,,
ci-eco1-01,2026-12-21,70f6932,both,continuous integration with release 1.1 (passed in 769 s),,,,,,,
checks-eco1-01,2026-12-21,9898073,both,project checks of release 1.1 (all ten passed; flat hold +4.2 ps FF),39.0,0.0,4.2,,,,
signoff-eco1-02,2026-12-21,9898073,ekf_engine,release run of release 1.1,92.3,0.0,9.0,,0,73483,10744.8
make-signoff-03,2026-12-21,9898073,both,release 1.0 from a clean checkout after release 1.1 (make signoff; exit 0 in 4213 s),93.0,0.0,9.9,,0,73313,10729.2
eco1-02,2026-12-21,9898073,ekf_engine,release 1.1 rebuilt in a clean checkout (byte for byte equal),82.8,0.0,10.5,,0,73483,10744.8
eco1-03,2026-12-21,d4b9d27,ekf_engine,ECO stage with the finish stage shared (rebuilt byte for byte),82.8,0.0,10.5,,0,73483,10744.8
grade-tile-syn-01,2026-12-21,ab24414,ekf_tile,synthesis at 1000 ps (high effort; medium gave 20528 cells of 3019.7 um2),-92.6,,,,,20028,2969.5
grade-tile-place-01,2026-12-21,489b3e8+,ekf_tile,detailed placement at 1000 ps (scan_en with 700 ps outside),-44.4,-11967.1,,,,21242,3457.1
grade-tile-route-01,2026-12-21,489b3e8,ekf_tile,fill at 1000 ps (no SLVT cell),37.5,0.0,8.6,0,0,22827,3631.7
signoff-tile-2.0-01,2026-12-21,489b3e8,ekf_tile,sign-off at 1000 ps (rebuilt and record failed: views not yet built),37.5,0.0,8.6,0,0,22827,3631.7
grade-top-syn-01,2026-12-21,489b3e8+,ekf_engine,synthesis at 1000 ps,-244.4,,,,,52207,44987.8
grade-top-place-01,2026-12-21,489b3e8+,ekf_engine,detailed placement and SLVT swap (swap chased the tiles' scan_en; 6.0% SLVT),-49.5,,,,,77769,10868.0
grade-top-place-02,2026-12-21,489b3e8+,ekf_engine,detailed placement and SLVT swap (scan_en at -300 ps; 6.9% SLVT),-20.5,,,,,77380,10844.4
grade-top-route-01,2026-12-21,489b3e8+,ekf_engine,global route (scan_en at -300 ps broke hold by 265 ps at FF),-20.6,-67.1,-264.8,,,,
grade-top-place-03,2026-12-21,2fbe3c2,ekf_engine,detailed placement and SLVT swap with scan_en held at 0 (5.7% SLVT),-14.1,-15.8,,,,77769,10868.0
grade-top-route-02,2026-12-21,2fbe3c2,ekf_engine,global route (tile clock pins 203.7 to 219.8 ps at SS),-48.7,-291.5,11.1,23,,,
grade-top-route-03,2026-12-21,42c8e48,ekf_engine,fill after the tile clock trim (func worst +10.9 ps; tile pins 205.4 to 212.6 ps),0.2,0.0,9.7,,0,75892,10723.6
signoff-tile-2.0-02,2026-12-21,477837e,ekf_tile,sign-off at 1000 ps (--record; 28 passed),48.1,0.0,6.1,0,0,22827,3631.7
signoff-top-2.0-01,2026-12-21,477837e,ekf_engine,sign-off at 1000 ps (--record; 30 passed; 133.8 mW),24.2,0.0,8.6,,0,75892,10723.6
checks-2.0-01,2026-12-21,477837e,both,project checks of release 2.0 (flat +24.3 ps SS and +8.6 ps FF; spread 63.4 ps raw and 98.7 ps derated at SS; tile pins 7.6 ps),24.3,0.0,8.6,,,,
handoff-03,2026-12-21,477837e,both,hand-off views of release 2.0 (top LEF equal to 1.1's in outline and pins),,,,,,,
grade-rebuild-01,2026-12-21,1b4c0d8,both,layout stages restarted at 4 threads by a check target; rebuilt at 8 threads with the same databases,24.2,0.0,8.6,,0,75892,10723.6
checks-2.0-02,2026-12-21,3bb62e3,both,hand-off checks of release 2.0 after the filler fix (eight constraint files pass; models within 2.70 ps),,,,,,,
signoff-tile-2.0-03,2026-12-21,f926fed,ekf_tile,release run of release 2.0 (29 passed; record 14 of 14),48.1,0.0,6.1,0,0,22827,3631.7
signoff-top-2.0-02,2026-12-21,f926fed,ekf_engine,release run of release 2.0 (31 passed; record 17 of 17),24.2,0.0,8.6,,0,75892,10723.6
ci-2.0-01,2026-12-21,f926fed,both,continuous integration with release 2.0 (passed in 762 s),,,,,,,
ci-2.0-02,2026-12-21,7c9ddaf,both,continuous integration with release 2.0 (passed in 718 s),,,,,,,
make-signoff-04,2026-12-21,3bb62e3,both,release 1.0 from a clean checkout after release 2.0 (make signoff; exit 0 in 4091 s),93.0,0.0,9.9,,0,73313,10729.2
eco1-04,2026-12-21,3bb62e3,ekf_engine,release 1.1 from a clean checkout after release 2.0 (make signoff-eco1; exit 0 in 2981 s),92.3,0.0,9.0,,0,73483,10744.8
ci-2.0-03,2026-12-21,167ad35,both,continuous integration on the landing of release 2.0 (passed in 648 s),,,,,,,
make-signoff-2.0-01,2026-12-21,0b57d50,both,release 2.0 from a clean checkout (make signoff-2.0; exit 0 in 3640 s; top DEF 7b59806f),24.2,0.0,8.6,,0,75892,10723.6
eco2-map-01,2026-12-21,0b57d50+,ekf_engine,metal-only ECO: OR of NOR2 and inverter on the response register's data pin (flow extraction),-175.3,-175.3,9.7,0,0,75892,10723.6
eco2-map-02,2026-12-21,0b57d50+,ekf_engine,metal-only ECO: OR as one AO22 in the group nearest the register (flow extraction),-57.8,-57.8,9.7,0,0,75892,10723.6
eco2-map-03,2026-12-21,0b57d50+,ekf_engine,metal-only ECO: the same with a spare BUFx2 on the return wire (flow extraction),-45.4,-45.4,9.7,0,0,75892,10723.6
eco2-01,2026-12-21,e0cf2dc,ekf_engine,metal-only ECO through the response register's select inputs (12 spares; 26 nets; flow extraction),0.2,0.0,9.7,0,0,75892,10723.6
signoff-eco2-01,2026-12-21,1ba0c94,ekf_engine,sign-off of release 2.1 (--record; 31 passed; frozen 17 of 17; 26 nets rerouted),24.2,0.0,8.6,,0,75892,10723.6
checks-2.1-01,2026-12-21,1ba0c94,ekf_engine,project checks of release 2.1 (flat +24.3/+8.6 ps; chain 4 3101 flops; floorplan failed on the database's routing layers),24.3,0.0,8.6,,,,
checks-2.1-02,2026-12-21,22bd122,ekf_engine,floorplan check of release 2.1 after the finish session keeps the routing layers (all items pass),,,,,,,
handoff-2.1-01,2026-12-21,1ba0c94,ekf_engine,hand-off views of release 2.1 (LEF equal to 2.0's; 627 arcs listed; models within 2.70 ps),,,,,,,
rebuild-2.1-01,2026-12-21,1ba0c94,both,1.0 and 1.1 rebuilt from an empty build folder (make handoff handoff-1.1; exit 0 in 511 s; 44 committed views equal),,,,,,,
bench-2.1-01,2026-12-21,9879f6c,ekf_engine,release 2.0's bench on the 2.1 netlist (10 of 11 runs pass; status fails at 10 reads of bit 8),,,,,,,
signoff-eco2-02,2026-12-21,9879f6c,ekf_engine,release run of release 2.1 (32 passed; record 17 of 17),24.2,0.0,8.6,,0,75892,10723.6
ci-2.1-01,2026-12-21,d87716a,both,continuous integration with release 2.1 (passed in 651 s),,,,,,,
signoff-eco2-03,2026-12-21,8c9050d,ekf_engine,release run of release 2.1 on its release commit (32 passed; record 17 of 17),24.2,0.0,8.6,,0,75892,10723.6
ci-2.1-02,2026-12-21,46ee3a0,both,continuous integration on the landing of release 2.1 (passed in 635 s),,,,,,,
n48-place-01,2026-12-21,564cc74+,ekf_engine,first placement and global route of 3.0 (15 gcell edges over; 4801 tracks across an SRAM),-17.6,,,15,,71839,10225.0
n48-route-01,2026-12-21,d6e983d,ekf_engine,3.0 with the adopted grid and routing shares (first route 0 over; detailed route 0 violations),10.2,0.0,8.4,0,0,69705,10120.1
n48-flow-02,2026-12-21,d6e983d,ekf_engine,the adopted flow of 3.0 again (final DEF byte for byte as n48-flow-01),10.2,0.0,8.4,0,0,69705,10120.1
signoff-n48-01,2026-12-21,d6e983d,ekf_engine,sign-off of 3.0 (--record; FAIL on levels alone: the tile GDS was written after its run),24.6,0.0,10.7,,0,69705,10120.1
signoff-tile-2.0-04,2026-12-21,9be602d,ekf_tile,sign-off of the 2.0 tile rebuilt from an empty build folder (29 passed; record 14 of 14),48.1,0.0,6.1,0,0,22827,3631.7
signoff-n48-02,2026-12-21,9be602d,ekf_engine,sign-off of 3.0 (--record; 30 passed),24.6,0.0,10.7,,0,69705,10120.1
checks-3.0-01,2026-12-21,9be602d,ekf_engine,project checks of 3.0 (flat timing failed: derated spread 100.8 ps at SS; all else passed),18.4,0.0,8.6,,,,
rebuild-3.0-01,2026-12-21,9be602d,both,1.0 to 2.1 from an empty build folder of a clean clone (74 files as recorded),,,,,,,
ci-3.0-01,2026-12-21,9be602d,both,continuous integration (FAIL on gate-3.0: the timer's tied-input note counted; 669 s),,,,,,,
n48-clock-01a,2026-12-21,9be602d+,ekf_engine,tile clock target 10 ps later in the tree stage (1 gcell edge over; stopped before detailed route),-28.9,-48.4,-2.7,1,,,
n48-clock-01b,2026-12-21,9be602d+,ekf_engine,the same with 5% held back on M6 (the same edge over; not kept),-28.9,-48.4,-2.7,1,,,
n48-clock-01,2026-12-21,093d836,ekf_engine,tile clock pins trimmed 10 ps later on the routed top (spread 89.3 ps derated at SS),10.2,0.0,8.4,0,0,69706,10120.3
signoff-n48-03,2026-12-21,093d836,ekf_engine,sign-off of 3.0 after the tile clock trim (--record; 30 passed),24.6,0.0,10.7,,0,69706,10120.3
checks-3.0-02,2026-12-21,093d836,ekf_engine,project checks of 3.0 (all ten pass; spread 49.4 ps raw and 89.3 ps derated at SS; tile pins 4.7 ps),18.4,0.0,8.6,,,,
handoff-3.0-01,2026-12-21,093d836,ekf_engine,hand-off views of 3.0 (LEF ports and order as 2.0's; models within 2.75 ps),,,,,,,
make-signoff-eco2-01,2026-12-21,c410df0,both,release 2.1 from a clean checkout after release 3.0's flow changes (make signoff-eco2; exit 0 in 2477 s),24.2,0.0,8.6,,0,75892,10723.6
rebuild-3.0-02,2026-12-21,c410df0,both,1.0 and 1.1 built in the same clean checkout and all four releases held to the recorded sums (74 files),,,,,,,
signoff-n48-04,2026-12-21,a474f20,ekf_engine,release run of release 3.0 (31 passed; record 17 of 17),24.6,0.0,10.7,,0,69706,10120.3
ci-3.0-02,2026-12-21,a474f20,both,continuous integration with release 3.0 (passed in 604 s),,,,,,,
r22-route-01,2026-12-22,82ff612+,ekf_engine,release 2.2 at 2.0's settings (45 gcell edges over after the repair; stopped),,,,45,,78361,
r22-route-02,2026-12-22,82ff612+,ekf_engine,release 2.2 with the SRAM corners at half density (16 edges over; stopped),,,,16,,78361,
r22-flow-01,2026-12-22,82ff612+,ekf_engine,release 2.2 with the derivative's routing shares (7 edges over with free tracks; detailed route 0 violations),9.9,0.0,3.4,7,0,77207,11000.4
signoff-2.2-01,2026-12-22,82ff612+,ekf_engine,sign-off of r22-flow-01 (FAIL: gate simulation from power-up states; wells cut by the corner blockages; stopped before the end),,,,,,77207,11000.4
n48-route-02,2026-12-22,82ff612+,ekf_engine,release 3.1 at 3.0's settings (13 edges over; stopped),,,,13,,72560,
n48-flow-03,2026-12-22,82ff612+,ekf_engine,release 3.1 with the SRAM corners at half density (13 edges over with free tracks; detailed route 0 violations),17.5,0.0,11.2,13,0,70615,10252.2
signoff-tile-2.0-05,2026-12-22,82ff612+,ekf_tile,sign-off of the 2.0 tile rebuilt for 2.2 and 3.1 (29 passed; record 14 of 14),48.1,0.0,6.1,,0,,
r22-flow-02,2026-12-22,82ff612+,ekf_engine,release 2.2 with the tiles' own reset and the corner blockages removed before the fill (8 edges over with free tracks; 0 violations),16.1,0.0,15.4,8,0,77022,11010.5
n48-flow-04,2026-12-22,82ff612+,ekf_engine,release 3.1 with the tiles' own reset and the corner blockages removed before the fill (0 edges over; 0 violations),35.8,0.0,15.4,0,0,71102,10360.6
signoff-2.2-02,2026-12-22,dea8f6a,ekf_engine,sign-off of 2.2 (--record; 30 passed; 134.2 mW),46.3,0.0,8.4,,0,77022,11010.5
signoff-n48-05,2026-12-22,dea8f6a,ekf_engine,sign-off of 3.1 (--record; 30 passed; 133.6 mW),33.8,0.0,9.6,,0,71102,10360.6
build-2.2-01,2026-12-22,b6c8c35,both,2.0 tile and the 2.2 and 3.1 tops from an empty build folder (layouts and views equal the committed ones),,,,,,,
signoff-tile-2.0-06,2026-12-22,b6c8c35,ekf_tile,sign-off of the rebuilt 2.0 tile (--release; 29 passed),48.1,0.0,6.1,,0,,
signoff-tile-2.0-07,2026-12-22,9d9f452,ekf_tile,sign-off of the 2.0 tile (--release; 29 passed),48.1,0.0,6.1,,0,,
signoff-2.2-03,2026-12-22,9d9f452+,ekf_engine,sign-off of 2.2 (--release; 31 passed; docs edited during the run; superseded),46.3,0.0,8.4,,0,77022,11010.5
rebuild-2.2-01,2026-12-22,9d9f452,both,1.0 to 2.1 from the session's build folder after the tool include changed (74 files as recorded),,,,,,,
checks-2.2-01,2026-12-22,9d9f452,ekf_engine,project checks of 2.2 (four-state reset failed: 64 assertions at the first two edges; all else passed),45.8,0.0,8.4,,,,
signoff-tile-2.0-08,2026-12-22,e334bac,ekf_tile,sign-off of the 2.0 tile (--release; 29 passed),48.1,0.0,6.1,,0,,
signoff-n48-06,2026-12-22,e334bac,ekf_engine,sign-off of 3.1 (--release; 31 passed; tree patched during the run; superseded),33.8,0.0,9.6,,0,71102,10360.6
signoff-tile-2.0-09,2026-12-22,84f5433,ekf_tile,sign-off of the 2.0 tile (--release; 29 passed),48.1,0.0,6.1,,0,,
signoff-2.2-04,2026-12-22,84f5433,ekf_engine,sign-off of 2.2 (--release; 31 passed),46.3,0.0,8.4,,0,77022,11010.5
checks-3.1-01,2026-12-22,84f5433,ekf_engine,project checks of 3.1 (flat timing failed: derated spread 107.9 ps at SS; all else passed),32.9,0.0,8.6,,,,
checks-2.2-02,2026-12-22,84f5433,ekf_engine,project checks of 2.2 (all ten pass; spread 53.9 ps raw and 89.5 ps derated at SS),45.8,0.0,8.4,,,,
n48-clock-02,2026-12-22,84f5433+,ekf_engine,3.1's late clock gates moved on the routed top (latest register 415.2 and 400.0 ps against 401.3; not kept),,,,,,,
signoff-n48-07,2026-12-22,84f5433,ekf_engine,sign-off of 3.1 (stopped: the 2.0 tile was rebuilt under it),,,,,,,
signoff-tile-2.0-10,2026-12-22,84f5433,ekf_tile,sign-off of the 2.0 tile rebuilt with the committed settings (--release; 29 passed),48.1,0.0,6.1,,0,,
signoff-n48-08,2026-12-22,84f5433,ekf_engine,sign-off of 3.1 (--release; 31 passed; record 17 of 17; release 3.1),33.8,0.0,9.6,,0,71102,10360.6
signoff-2.2-05,2026-12-22,84f5433,ekf_engine,sign-off of 2.2 (--release; 31 passed; record 17 of 17; release 2.2),46.3,0.0,8.4,,0,77022,11010.5
checks-3.1-02,2026-12-22,84f5433,ekf_engine,project checks of release 3.1 (flat timing fails the derated spread at SS: 107.9 ps; all else passed),32.9,0.0,8.6,,,,
checks-2.2-03,2026-12-22,84f5433,ekf_engine,project checks of release 2.2 (all ten pass),45.8,0.0,8.4,,,,
ci-2.2-01,2026-12-22,84f5433,both,continuous integration in a clean clone with an empty HOME (24 steps; passed in 899 s),,,,,,,
signoff-n48-09,2026-12-22,774ec93,ekf_engine,sign-off of 3.1 with the project's own rows in signoff/pending (--release; 31 passed; the verdict is unchanged),33.8,0.0,9.6,,0,71102,10360.6
r23-flow-01,2026-12-22,9c4302f+,ekf_engine,release 2.3 with the tiles on the units' reset (7 edges over with free tracks; 0 violations; not kept),53.3,0.0,15.8,7,0,77207,11000.4
n48-flow-05,2026-12-22,9c4302f+,ekf_engine,release 3.2 with the tiles on the units' reset (13 edges over with free tracks; 0 violations; not kept),89.5,0.0,15.6,13,0,70615,10252.2
signoff-2.3-01,2026-12-22,9c4302f+,ekf_engine,sign-off of r23-flow-01 (gate simulation from all-ones stopped at the first edge on a tile assertion; stopped before its verdict),,,,,,77207,11000.4
r23-flow-02,2026-12-22,9c4302f+,ekf_engine,release 2.3 with the tile's wb_valid gating the write-back's write enable (-203.7 ps at placement; stopped at global route),-87.1,-856.5,28.8,30,,,
n48-flow-06,2026-12-22,9c4302f+,ekf_engine,release 3.2 with the tile's wb_valid gating the write-back's write enable (stopped at its clock tree with r23-flow-02),,,,,,,
r23-flow-03,2026-12-22,9c4302f+,ekf_engine,release 2.3 with the tile's wb_valid gating only the bank enables (5 edges over with free tracks; 0 violations; six tile clocks open),54.1,0.0,15.0,5,0,76208,10875.9
n48-flow-07,2026-12-22,9c4302f+,ekf_engine,release 3.2 with the tile's wb_valid gating only the bank enables (0 edges over; 0 violations),41.1,0.0,15.3,0,0,69764,10138.6
signoff-2.3-02,2026-12-22,9c4302f+,ekf_engine,sign-off of r23-flow-03 (FAIL lvs and parasitics: six tile clock nets open; stopped),,,,,,76208,10875.9
r23-flow-04,2026-12-22,9c4302f+,ekf_engine,r23-flow-03 from the eco stage with the tile clock stage routing its trial nets again (6 nets routed; 0 violations),54.1,0.0,15.0,5,0,76208,10875.9
signoff-2.3-03,2026-12-22,9c4302f+,ekf_engine,sign-off of r23-flow-04 (--record; FAIL levels: the tile's GDS had been written again; 29 passed),31.1,0.0,9.4,,0,76208,10875.9
signoff-tile-2.0-11,2026-12-23,9c4302f+,ekf_tile,sign-off of the 2.0 tile with its GDS written again (--release; 29 passed; record 14 of 14),48.1,0.0,6.1,,0,,
signoff-2.3-04,2026-12-23,9c4302f+,ekf_engine,sign-off of r23-flow-04 with the tile's signoff-tile-2.0-11 (--record; 30 passed),31.1,0.0,9.4,,0,76208,10875.9
signoff-n48-10,2026-12-23,9c4302f+,ekf_engine,sign-off of n48-flow-07 with the tile's signoff-tile-2.0-11 (--record; 30 passed),45.9,0.0,9.0,,0,69764,10138.6
reset-bench-01,2026-12-23,9c4302f+,ekf_engine,reset benches on the trees of 2.2 and 3.1 (FAIL: every batch sweep stops on g_granted_written; without assertions the drain and short sweeps fail the old-or-new check),,,,,,,
reset-bench-02,2026-12-23,9c4302f+,ekf_engine,reset benches on the trees of 2.3 and 3.2 (PASS with and without assertions; 3256 resets a tree),,,,,,,
checks-2.3-01,2026-12-23,f375785,ekf_engine,project checks of 2.3 on signoff-2.3-04 (all ten pass; spread 61.8 ps raw and 97.2 ps derated at SS),21.2,0.0,8.6,,,,
checks-3.2-01,2026-12-23,f375785,ekf_engine,project checks of 3.2 on signoff-n48-10 (all ten pass; spread 52.1 ps raw and 91.8 ps derated at SS),43.8,0.0,8.6,,,,
unit-2.3-01,2026-12-23,f375785,ekf_engine,make unit-test-2.3 on the built tree (wrapper front end reset and batch reset benches pass),,,,,,,
unit-3.2-01,2026-12-23,f375785,ekf_engine,make unit-test-3.2 on the built tree (wrapper front end reset and batch reset benches pass),,,,,,,
signoff-2.3-05,2026-12-23,2aff68a,ekf_engine,sign-off of 2.3 (--release; 31 passed; record 17 of 17; release 2.3),31.1,0.0,9.4,,0,76208,10875.9
signoff-n48-11,2026-12-23,2aff68a,ekf_engine,sign-off of 3.2 (--release; 31 passed; record 17 of 17; release 3.2),45.9,0.0,9.0,,0,69764,10138.6
ci-2.3-01,2026-12-23,2aff68a,both,continuous integration in a clean clone with an empty HOME (24 steps; passed in 932 s),,,,,,,
