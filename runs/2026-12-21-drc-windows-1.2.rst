DRC with other seeds on release 1.2
===================================

Sign-off's DRC check runs the deck on 77 of the die's 384 windows, drawn by the run's seed. We ran
``signoff run signoff/bsync.toml --only drc --seed N`` on the final layout of the release 1.2 run
(commit f3f5125, in the clone of that run), for seeds 1 to 13, each with its own ``--out`` and 3
or 4 cores, three or four at a time, beside the whole run and CI. The whole run keeps the default
seed, because the seed also moves the mutant draw.

Which windows a run checked was read from the window files that it cut, as for the earlier layout
(runs/2026-12-21-drc-windows.rst): each window's extent on the cut layers (the deck's layer 25
first) gives its column and row in the 24 by 16 grid. In two windows over a memory only a narrow
strip of cells lies in the window, and the widest extent on the cut layers placed them. Each run
gave 77 different windows.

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
     - 37,903 in 15 rules
     - 2,468 s (whole run)
     - 77
   * - 1
     - pass
     - 0
     - 39,365 in 15 rules
     - 1,587 s
     - 132
   * - 2
     - pass
     - 0
     - 37,144 in 13 rules
     - 1,563 s
     - 168
   * - 3
     - pass
     - 0
     - 38,563 in 15 rules
     - 1,539 s
     - 190
   * - 4
     - pass
     - 0
     - 38,163 in 13 rules
     - 920 s
     - 210
   * - 5
     - pass
     - 0
     - 40,632 in 15 rules
     - 876 s
     - 220
   * - 6
     - pass
     - 0
     - 36,970 in 15 rules
     - 904 s
     - 230
   * - 7
     - pass
     - 0
     - 38,486 in 15 rules
     - 1,140 s
     - 237
   * - 8
     - pass
     - 0
     - 38,280 in 15 rules
     - 965 s
     - 244
   * - 9
     - pass
     - 0
     - 36,417 in 15 rules
     - 984 s
     - 252
   * - 10
     - pass
     - 0
     - 37,282 in 15 rules
     - 954 s
     - 260
   * - 11
     - pass
     - 0
     - 37,821 in 15 rules
     - 1,024 s
     - 263
   * - 12
     - pass
     - 0
     - 38,653 in 15 rules
     - 1,030 s
     - 265
   * - 13
     - pass
     - 0
     - 38,145 in 15 rules
     - 960 s
     - 274

Every run judged 0 markers. The stock markers lie in the same rules as on the earlier layout, the
via and metal spacing rules that stock blocks of the kit break too.

Result
------

The 14 runs together checked 274 of the 384 windows (71%), and no run judged a marker. Of the
110 windows that no run checked, 70 lie at least half on a memory, which the deck takes as its LEF
pins only. Most of the other 40 lie along the die's edges: the north row, the south-west and
south-east corners and the east edge beside the egress. Seeds 11 to 13 added 3, 2 and 9
windows, so the draw favours some windows over others and more seeds would add little. We stopped
there.

Not run: the windows that no seed drew. The memories are black boxes in every run.
