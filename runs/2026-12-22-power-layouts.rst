Release 2.1 layouts: memory gates, the pipeline gate and the leakage stage
==========================================================================

Four flow runs from the RTL to the finish stage decided the shape of release 2.1, each at 888 ps
with 8 threads, in a working build beside the checkout. Power is sign-off's power check alone
(``signoff run signoff/bsync_1125.toml --only power``) on the run's final database, at TT on the
workload. The clock figures are ``make clock_report`` at SS.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Power (mW)
     - Leakage (mW)
     - Setup / hold, flow (ps)
     - Insertion at SS (ps), skew
     - SLVT
   * - Release 2.0, for reference
     - ab165f6
     - 47.89
     - 1.57
     - +26.5 / +15.6
     - 254 to 279, 25.0
     - 11.0%
   * - 1: memory gates
     - 6201f8f
     - 39.55
     - 1.50
     - +5.8 / +16.8
     - 271 to 307, 35.8
     - 5.4%
   * - 2: pipeline gate on a leaf of the seq tree
     - 455af40, before its balancing
     - not run
     - not run
     - +1.7 / +18.3
     - 282 to 428, 145.9 (fail)
     - 5.3%
   * - 3: pipeline gate beside the seq tree, leakage stage
     - bdab968
     - 37.25
     - 1.48
     - +15.0 / +14.2
     - 292 to 324, 32.2
     - 2.0%

Run 1 gated each memory's clock with its own access enable and changed nothing in the flow. The
tree builder took each memory gate as the last cell of its region's tree and put it about 90 ps
ahead of its macro pin, so the macro pins stayed inside their regions' ranges. The memories' part
of the power fell from 31.44 to 23.11 mW, 8.3 mW of the 8.4 mW of clock pin energy that release
2.0 spent (runs/2026-12-22-power-measure.rst).

Run 2 added the pipeline gate in the sequencer. The tree builder built its tree, but only below
the gate, which it had balanced as one more sink of the seq tree, so the pipeline's registers
came a whole tree later than the rest of seq::

    clock_insertion/ss: latest 427.7 ps at u_seq/delay_base[6]$_DFFE_PP_/CLK, limit 350 ps: FAIL
    clock_skew/ss: 145.9 ps (281.8 to 427.7 ps), limit 80 ps: FAIL
    leaf_gate/ss u_seq/u_load_clock_gate/u_icg: region seq, enable slack 548.7 ps, clock 284.3 ps

The clock tree stage now takes the pipeline gate off the seq net while the trees are built, joins
it to the seq gate's output after, and would put delay buffers in front of it if its registers
came early. In run 3 its registers arrive at 315.2 ps against 304.7 ps for the rest of seq
(placement estimates), so no buffer was needed, and on extracted wires they lie at 303 to 309 ps
inside the seq range. The latest region rose to a mean of 316.6 ps, so every region was balanced
to it, and the latest pin at SS moved from 279 to 324 ps, 26 ps under the cap.

Run 3 also added the leakage stage after the hold ECO. Its first form held every scene to a floor
of the lower of the margin and the scene's own worst slack. Func hold at FF was 14.2 ps, under the
15 ps margin, so that path set the floor, and the first swap in its fan-in moved it by a few
hundredths of a ps and undid every round::

    leakage round 17 pass 2: 1 paths under a margin, worst by -0.0 ps, 0 cells put back, 0 whole cones
    leakage: 0 cells changed threshold

Where a scene already lies under a margin, the floor is now its worst slack less 0.5 ps. The
stage then moved 9,217 cells (SLVT 5.6% to 2.0%), the standard cells' leakage at SS went from
0.55 to 0.40 mW, and sign-off's leakage at TT came to 1.480 mW against the 1.49 mW target, with
the memories' 1.418 mW in it. Sign-off's slack on run 3 is +11.7 ps setup at SS and +15.0 ps hold
at FF.

On the two-handover run (``signoff/bsync_1125_handovers.toml``) sign-off's power is 57.40 mW on
release 2.0's database and 39.64 mW on run 3's.

Not run: power on run 2, whose clock failed its limits.
