DRC with other seeds on release 1.3
===================================

Sign-off's DRC check runs the deck on 77 of the die's 384 windows, drawn by the run's seed. We ran
``signoff run signoff/bsync_eco.toml --only drc --seed N`` for seeds 1 to 14 on the ECO's final
layout in the working build, whose DEF is byte for byte that of the release 1.3 run (commit
84f5894), each with its own ``--out`` and 4 cores, two at a time beside the whole run. The whole
run kept the default seed, because the seed also moves the mutant draw.

``scripts/drc_windows.py`` reads which windows a run checked from the window files that it cut.
Each window goes to the grid cell (24 by 16) that holds most of its via area, the clearest
windows first, and a window over a memory, with few vias of its own and a margin of its
neighbour's, takes its best cell that is still free. Each run then gives 77 different windows.
The changed nets lie between 131.0 and 155.4 um across and 43.2 and 79.3 um up (the ECO's mask
comparison), which touches 15 windows.

.. list-table::
   :header-rows: 1

   * - Seed
     - Result
     - Markers judged
     - Stock markers not judged
     - Time
     - Windows checked so far
   * - default (whole run)
     - pass
     - 0
     - 37,909 in 15 rules
     - 1,652 s (whole run)
     - 77
   * - 1
     - pass
     - 0
     - 39,365 in 15 rules
     - 782 s
     - 132
   * - 2
     - pass
     - 0
     - 37,148 in 13 rules
     - 772 s
     - 168
   * - 3
     - pass
     - 0
     - 38,569 in 15 rules
     - 927 s
     - 189
   * - 4
     - pass
     - 0
     - 38,165 in 13 rules
     - 954 s
     - 209
   * - 5
     - pass
     - 0
     - 40,634 in 15 rules
     - 821 s
     - 219
   * - 6
     - pass
     - 0
     - 36,970 in 15 rules
     - 848 s
     - 229
   * - 7
     - pass
     - 0
     - 38,488 in 15 rules
     - 1,092 s
     - 236
   * - 8
     - pass
     - 0
     - 38,286 in 15 rules
     - 1,044 s
     - 243
   * - 9
     - pass
     - 0
     - 36,417 in 15 rules
     - 892 s
     - 251
   * - 10
     - pass
     - 0
     - 37,282 in 15 rules
     - 887 s
     - 259
   * - 11
     - pass
     - 0
     - 37,821 in 15 rules
     - 810 s
     - 262
   * - 12
     - pass
     - 0
     - 38,657 in 15 rules
     - 812 s
     - 264
   * - 13
     - pass
     - 0
     - 38,145 in 15 rules
     - 744 s
     - 273
   * - 14
     - pass
     - 0
     - 38,252 in 15 rules
     - 800 s
     - 276

The fifteen runs checked 276 of the 384 windows, every one with 0 markers judged. Of the 108
left out, 69 lie at least half on a memory, whose layout the deck sees only as its LEF pins.

Fourteen of the 15 windows over the changed nets were drawn. The one left out (column 15, row 8,
146.2 to 156.0 um across and 78.8 to 88.7 um up) holds only the lowest 0.5 um of the change, the
top of the wires at ``spare_4_2``, whose rest lies in the window below it (column 15, row 7),
which the runs drew. The ECO stage's own check of the routed layout found 0 markers.

Nothing else was run. The stock markers are not judged by sign-off, and we did not read them.
