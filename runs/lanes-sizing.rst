lanes-sizing: choice of LANES from the first syntheses
======================================================

The plan sets the lane count after the first synthesis, to bring the whole engine nearest
209,000 cells. The tile was synthesized at each lane count with the flow's synthesis script on
the tile RTL of commit a51eb5c (rows tile-syn-lanes1, tile-syn-02 and tile-syn-lanes3), and the
top at commit 6f175b9 (top-syn-07, 50,759 cells).

======  ============  ===========  ==================  =======================
LANES   tile cells    tile area    engine cells (x8)   batch cycles (estimate)
======  ============  ===========  ==================  =======================
1       15,544        2,389 um2    175,111             18,795
2       20,155        2,975 um2    212,000             9,660
3       25,188        3,607 um2    252,263             7,429
======  ============  ===========  ==================  =======================

LANES = 2 comes nearest (3,000 cells over), and it is also the only count below 3 that meets
the batch time, so it stays. The tile is larger than the plan's 24,000-cell share suggests by
area rather than by count: its 4,737 flops (operand buffers 2,048, FMA pipelines 904,
accumulator 576, drain 512) take most of its 2,975 um2. The top's own logic is about three times
the plan's 17,000 cells, mostly in the factor unit (19,000 cells with its W array, its FMA and
divider) and the sequencer (11,000); the specification's changes from the plan explain the
factor unit's extra registers. Neither level was padded or cut to reach the planned size.
