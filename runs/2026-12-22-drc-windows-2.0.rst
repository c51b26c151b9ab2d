DRC with other seeds on release 2.0
===================================

Sign-off's DRC check runs the deck on 77 of the die's 384 windows, drawn by the run's seed. We ran
``signoff run signoff/bsync_1125.toml --only drc --seed N`` for seeds 1 to 14 on release 2.0's
final layout in the working build, whose DEF is byte for byte that of the release run (commit
ab165f6), each with its own ``--out`` and 3 cores, two or three at a time. The whole run kept the default
seed, because the seed also moves the mutant draw. ``scripts/drc_windows.py`` counted the windows
that each run cut, as for release 1.3.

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
     - 37,092 in 15 rules
     - 1,515 s into the whole run
     - 77
   * - 1
     - pass
     - 0
     - 38,731 in 16 rules
     - 939 s
     - 133
   * - 2
     - pass
     - 0
     - 35,956 in 16 rules
     - 919 s
     - 174
   * - 3
     - pass
     - 0
     - 38,652 in 16 rules
     - 857 s
     - 195
   * - 4
     - pass
     - 0
     - 37,351 in 15 rules
     - 877 s
     - 212
   * - 5
     - pass
     - 0
     - 39,597 in 15 rules
     - 852 s
     - 226
   * - 6
     - pass
     - 0
     - 38,484 in 16 rules
     - 962 s
     - 237
   * - 7
     - pass
     - 0
     - 37,875 in 16 rules
     - 969 s
     - 242
   * - 8
     - pass
     - 0
     - 36,680 in 15 rules
     - 950 s
     - 250
   * - 9
     - pass
     - 0
     - 35,651 in 16 rules
     - 950 s
     - 257
   * - 10
     - pass
     - 0
     - 35,926 in 13 rules
     - 945 s
     - 262
   * - 11
     - pass
     - 0
     - 37,113 in 16 rules
     - 967 s
     - 265
   * - 12
     - pass
     - 0
     - 37,451 in 14 rules
     - 1,000 s
     - 267
   * - 13
     - pass
     - 0
     - 36,015 in 16 rules
     - 920 s
     - 273
   * - 14
     - pass
     - 0
     - 36,818 in 16 rules
     - 970 s
     - 276

Every run passed with no marker judged. Together the fifteen runs drew 276 of the 384 windows.
Of the 108 left, 70 lie at least half on a memory, which the deck sees only as its LEF pins.
The count of new windows fell to two to six a seed after the tenth run, so we stopped at 14.

::

    windows drawn: 276 of 384
    windows not drawn: 108, of them at least half on a memory: 70

Not checked: the 108 windows that no run drew, and every rule inside the memories.
