DRC with other seeds
====================

Sign-off's DRC check runs the deck on 77 of the die's 384 windows, drawn by the run's seed, and
notes that ``--seed`` draws others. We ran ``signoff run signoff/bsync.toml --only drc --seed N``
on the final layout of commit 59b0e2e (a working build whose final DEF is byte for byte that of
the whole run), each seed with its own ``--out`` and 4 cores, beside the whole sign-off run and
CI. The release run and the whole run keep the default seed, because the seed also moves the
mutant draw.

Which windows a run checked was read from the window files that it cut: each window's extent on
the deck's layer 25 gives its column and row in the 24 by 16 grid of windows.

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
     - 37,671 in 15 rules
     - 2,980 s (whole run)
     - 77
   * - 1
     - pass
     - 0
     - 39,379 in 15 rules
     - 1,824 s
     - 130
   * - 2
     - pass
     - 0
     - 37,880 in 15 rules
     - 1,557 s
     - 165
   * - 3
     - pass
     - 0
     - 38,179 in 15 rules
     - 1,621 s
     - 188
   * - 4
     - pass
     - 0
     - 37,815 in 15 rules
     - 1,680 s
     - 206
   * - 5
     - pass
     - 0
     - 40,288 in 15 rules
     - 1,498 s
     - 217
   * - 11
     - pass
     - 0
     - 38,715 in 15 rules
     - 1,707 s
     - 229
   * - 12
     - pass
     - 0
     - 37,852 in 15 rules
     - 1,742 s
     - 237
   * - 21
     - pass
     - 0
     - 37,687 in 15 rules
     - 1,700 s
     - 243
   * - 22
     - pass
     - 0
     - 36,121 in 15 rules
     - 1,570 s
     - 248

Every run judged 0 markers. The stock markers lie in the same 15 rules in every run, mostly via
and metal spacing rules (V4.M5.AUX.2, V7.M8.AUX.2, V5.M6.AUX.2, V2.M3.AUX.2, M1.S.2,
LIG.S.4-5), which sign-off does not judge because stock blocks of the kit break them too.

Result
------

The 10 runs together checked 248 of the 384 windows (65%), and no run judged a marker. The other
136 windows were not checked by any run. Later seeds added fewer and fewer new windows, 5 with
the last, so the draw seems to favour some windows over others, and more seeds would add little.
We stopped there.

Before the slew ECO, seeds 1 and 2 had also passed on the layout of commit 7a92749, with 39,379
and 37,880 stock markers and 0 judged. That layout differs from the final one by the 2 slew
buffers and their rerouted nets, so those runs are not counted above.

Not run: the windows that no seed drew. The memories are black boxes in every run, taken as their
LEF pins.
