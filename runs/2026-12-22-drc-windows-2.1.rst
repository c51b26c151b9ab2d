DRC with other seeds on release 2.1
===================================

Sign-off's DRC check runs the deck on 77 of the die's 384 windows, drawn by the run's seed. We ran
``signoff run signoff/bsync_1125.toml --only drc --seed N`` for seeds 1 to 14 on release 2.1's
final layout in the working build, whose DEF is byte for byte that of the release run (commit
528a641), each with its own ``--out`` and 3 cores, two at a time. The whole run kept the default
seed, because the seed also moves the mutant draw. ``scripts/drc_windows.py`` counted the windows
that each run cut, as for release 2.0.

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
     - 39,029 in 16 rules
     - 1,442 s into the whole run
     - 77
   * - 1
     - pass
     - 0
     - 38,937 in 16 rules
     - 973 s
     - 131
   * - 2
     - pass
     - 0
     - 37,416 in 14 rules
     - 954 s
     - 171
   * - 3
     - pass
     - 0
     - 38,583 in 16 rules
     - 984 s
     - 191
   * - 4
     - pass
     - 0
     - 38,388 in 13 rules
     - 1,014 s
     - 207
   * - 5
     - pass
     - 0
     - 40,329 in 15 rules
     - 931 s
     - 218
   * - 6
     - pass
     - 0
     - 37,520 in 15 rules
     - 991 s
     - 228
   * - 7
     - pass
     - 0
     - 39,810 in 15 rules
     - 1,102 s
     - 234
   * - 8
     - pass
     - 0
     - 39,121 in 15 rules
     - 1,108 s
     - 244
   * - 9
     - pass
     - 0
     - 36,050 in 13 rules
     - 1,133 s
     - 251
   * - 10
     - pass
     - 0
     - 37,785 in 14 rules
     - 1,141 s
     - 258
   * - 11
     - pass
     - 0
     - 38,572 in 16 rules
     - 1,090 s
     - 261
   * - 12
     - pass
     - 0
     - 38,099 in 16 rules
     - 1,099 s
     - 263
   * - 13
     - pass
     - 0
     - 37,867 in 16 rules
     - 868 s
     - 270
   * - 14
     - pass
     - 0
     - 37,257 in 16 rules
     - 894 s
     - 273

Every run passed with no marker judged. Together the fifteen runs drew 273 of the 384 windows.
Of the 111 left, 72 lie at least half on a memory, which the deck sees only as its LEF pins.

::

    windows drawn: 273 of 384
    windows not drawn: 111, of them at least half on a memory: 72

Not checked: the 111 windows that no run drew, and every rule inside the memories.
