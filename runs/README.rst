Runs
====

One row per flow run that decided something; each has a record beside this file. Timing is
setup at SS with the SDC's 5% derates and 28 ps of uncertainty, with ideal clocks until a clock
tree exists. Area is the placed cell and macro area. "Not run" means that the flow had not reached
the step that gives the figure.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um²)
   * - ``2026-12-20-first-synthesis`` (LAGS 48)
     - 8a956ba
     - Detailed placement
     - +29.6
     - 0
     - not run
     - not run
     - not run
     - 20,846
   * - ``2026-12-20-lags-32``
     - fb31331
     - Detailed placement
     - +20.3
     - 0
     - not run
     - not run
     - not run
     - 20,048
   * - ``2026-12-20-first-full-pass``
     - a6e3159
     - GDS, whole sign-off
     - +34.9
     - 0
     - +4.5
     - 1 gcell edge
     - 0 (sign-off); 1,105 router markers
     - 20,099
   * - ``2026-12-20-memory-grid``
     - b704eb3
     - GDS, sign-off without coverage and mutants
     - +36.1
     - 0
     - +7.2
     - 3 gcell edges
     - 0 (sign-off); 0 router markers
     - 20,087
   * - ``2026-12-20-predict-south`` (trial, flow's timing)
     - scratch copy of b704eb3
     - Final database
     - +22.3
     - 0
     - +7.9
     - not read
     - 0 router markers
     - 20,284 (flow)
   * - ``2026-12-21-hold-margin``
     - 08231e1
     - GDS, sign-off slack and electrical
     - +34.9
     - 0
     - +15.7
     - 3 gcell edges
     - 0 router markers
     - 20,657 (flow)
   * - ``2026-12-21-release``
     - 4078973
     - Whole sign-off from a clean checkout, and the release bars
     - +34.9
     - 0
     - +15.7
     - 3 gcell edges
     - 0 (sign-off); 0 router markers
     - 20,515
   * - ``2026-12-21-scan-enable-slew``
     - 1458da9
     - Whole sign-off from a clean checkout, stopped at its electrical failure
     - +16.9 (flow)
     - 0
     - +17.7 (flow)
     - 4 gcell edges
     - 0 router markers
     - 20,737 (flow)
   * - ``2026-12-21-signoff``
     - 59b0e2e
     - Whole sign-off from a clean checkout
     - +24.1
     - 0
     - +16.8
     - 4 gcell edges
     - 0 (sign-off); 0 router markers
     - 20,596

   * - ``2026-12-21-eco1`` (base)
     - 677a2f2
     - Whole sign-off from a clean checkout
     - +28.2
     - 0
     - +17.9
     - 4 gcell edges
     - 0 (sign-off); 0 router markers
     - 20,724
   * - ``2026-12-21-eco1`` (ECO 1)
     - 677a2f2
     - ECO stage on the base's final database, and its whole sign-off
     - +28.0
     - 0
     - +17.9
     - not run (incremental)
     - 0 (sign-off); 0 router markers
     - 20,744
   * - ``2026-12-21-release-1.2``
     - f3f5125
     - Whole sign-off from a clean checkout (re-spin with pins, spares and version ties)
     - +28.4
     - 0
     - +14.5
     - 2 gcell edges, each with free tracks
     - 0 (sign-off); 0 router markers
     - 20,730
   * - ``2026-12-21-eco2-trials``
     - cfef363 to 84f5894 (working tree)
     - ECO stage trials on release 1.2's final database
     - +19.4 (stage timer)
     - 0
     - +14.2 (stage timer)
     - not run (incremental)
     - 0 router markers; 12, then 6 masks changed
     - 20,730
   * - ``2026-12-21-release-1.3`` (release 1.2)
     - 84f5894
     - Whole sign-off from a clean checkout
     - +28.4
     - 0
     - +14.5
     - 2 gcell edges, each with free tracks
     - 0 (sign-off); 0 router markers
     - 20,730
   * - ``2026-12-21-release-1.3`` (ECO 2)
     - 84f5894
     - ECO stage on release 1.2's final database, and its whole sign-off
     - +28.4
     - 0
     - +14.5
     - not run (incremental)
     - 0 (sign-off); 0 router markers
     - 20,730
   * - ``2026-12-22-timing-888`` (release 1.3's layout at 888 ps)
     - 3b1b64b
     - Sign-off's slack check at 888 ps on the routed database
     - −24.6
     - −317.8
     - +14.5
     - not run
     - not run
     - 20,730
   * - ``2026-12-22-timing-888`` (first flow at 888 ps)
     - bebb84e
     - Finish, the flow's own timing
     - +26.5
     - 0
     - +15.6
     - not run
     - not run
     - 21,055 (the flow's figure, taps included)
   * - ``2026-12-22-release-2.0``
     - ab165f6
     - Whole sign-off from a clean checkout, 888 ps
     - +26.3
     - 0
     - +19.3
     - 4 gcell edges, each with free tracks
     - 0 (sign-off); 0 router markers
     - 20,914
   * - ``2026-12-22-power-layouts`` (memory gates)
     - 6201f8f
     - Finish, the flow's own timing
     - +5.8
     - 0
     - +16.8
     - not read
     - not run
     - not read
   * - ``2026-12-22-power-layouts`` (pipeline gate on a leaf of the seq tree)
     - 455af40
     - Finish, the flow's own timing; clock report failed
     - +1.7
     - 0
     - +18.3
     - not read
     - not run
     - not read
   * - ``2026-12-22-power-layouts`` (pipeline gate beside the seq tree, leakage stage)
     - bdab968
     - Finish, and sign-off's slack and power
     - +11.7 (sign-off)
     - 0
     - +15.0 (sign-off)
     - not read
     - not run
     - 21,043 (the flow's figure, taps included)
   * - ``2026-12-22-release-2.1``
     - 528a641
     - Whole sign-off from a clean checkout, 888 ps
     - +11.7
     - 0
     - +15.0
     - 4 gcell edges, each with free tracks
     - 0 (sign-off); 0 router markers
     - 20,902
   * - ``2026-12-22-release-3.0`` (trial)
     - 77211e4
     - Whole flow at 48 lags and a sign-off run on it, 888 ps
     - +6.9
     - 0
     - +21.6
     - 2 gcell edges, each with free tracks
     - 0 (sign-off); 0 router markers
     - 21,787
   * - ``2026-12-22-release-3.0``
     - e4fc90e
     - Whole sign-off from a clean checkout, 888 ps, 48 lags
     - +6.8
     - 0
     - +21.6
     - 2 gcell edges, each with free tracks
     - 0 (sign-off); 0 router markers
     - 21,787
   * - ``2026-12-22-release-3.1`` (flow on the 0x0301 netlist, first)
     - 7849b9b's RTL, with port hold at global route only (before 4036b49)
     - Hold ECO; the leakage stage refused the database
     - -10.1 (flow, after the hold ECO)
     - not read
     - not read
     - not read
     - not read
     - not read
   * - ``2026-12-22-release-3.1``
     - 98ab6e2
     - Whole sign-off from a clean checkout, 888 ps, 48 lags
     - +18.9
     - 0
     - +16.9
     - not read
     - 0 (sign-off); 0 router markers
     - 21,773
   * - ``2026-12-23-release-3.2`` (first run)
     - 84cbcf1
     - Whole sign-off from a clean checkout, 888 ps, 48 lags; failed only on a pending row that
       nothing failed under any more
     - +19.0
     - 0
     - +17.0
     - not read
     - 0 (sign-off); 0 router markers
     - 21,832
   * - ``2026-12-23-release-3.2``
     - 943f84f
     - Whole sign-off from a clean checkout, 888 ps, 48 lags
     - +19.0
     - 0
     - +17.0
     - not read
     - 0 (sign-off); 0 router markers
     - 21,832
   * - ``2026-12-23-release-3.2`` (``--release`` on the same build)
     - 943f84f
     - Whole sign-off with the release bars; failed on the mutation bar alone (25 of 30 by the
       testbench, 85% needed)
     - +19.0
     - 0
     - +17.0
     - not read
     - 0 (sign-off); 0 router markers
     - 21,832
   * - ``2026-12-23-release-3.3``
     - f9bc69b
     - Whole sign-off from a clean checkout, 888 ps, 48 lags
     - +19.3
     - 0
     - +20.7
     - not read
     - 0 (sign-off); 0 router markers
     - 21,838
   * - ``2026-12-23-release-3.3`` (``--release`` on the same build)
     - f9bc69b
     - Whole sign-off with the release bars; failed on the mutation bar alone (25 of 30 by the
       testbench, 85% needed)
     - +19.3
     - 0
     - +20.7
     - not read
     - 0 (sign-off); 0 router markers
     - 21,838
   * - ``2026-12-24-track-ring-wait``
     - b7a6344
     - Whole sign-off from a clean checkout, release 3.3 with tracking memory steps in
       ``ring_collide``; DEF equal to release 3.3's
     - +19.3
     - 0
     - +20.7
     - not read
     - 0 (sign-off); 0 router markers
     - 21,838
   * - ``2026-12-24-track-ring-wait`` (``--release`` on the same build)
     - b7a6344
     - Whole sign-off with the release bars; failed on the mutation bar alone (25 of 30 by the
       testbench, 85% needed)
     - +19.3
     - 0
     - +20.7
     - not read
     - 0 (sign-off); 0 router markers
     - 21,838

Ten records decided something without a flow run of their own: ``2026-12-20-timing-model``
(the hand-off models against the routed block), ``2026-12-21-mutants`` (three attempts at the
mutation check), ``2026-12-21-drc-windows``, ``2026-12-21-drc-windows-1.2`` and
``2026-12-21-drc-windows-1.3`` (DRC with other seeds on the layouts of 59b0e2e, release 1.2 and
release 1.3), ``2026-12-22-drc-windows-2.0`` and ``2026-12-22-drc-windows-2.1`` (the same on
release 2.0's and 2.1's layouts),
``2026-12-21-survivor-traces`` (traces of the gate enable survivors, which found the reset fault)
``2026-12-22-power-measure`` (where release 2.0's power goes, which set release 2.1's plan)
and ``2026-12-22-skew-and-slack-gap`` (sign-off's skew figure and the slack gap by class on
release 2.1's rebuilt layout, which set the leakage stage's port floor). The trial's sign-off
failed its rebuilt and record checks, as the views were not yet handed off and no 48-lag figures
were recorded, and a first version of the port floor failed the leakage stage's own end check;
the release 3.0 record gives both.
runs/signoff.csv holds the figures of the last recorded runs: release 3.3's under ``bsync_l48``
(written again, unchanged, by the run of b7a6344),
release 2.1's under ``bsync_1125``, and release 1.3's run of 84f5894 under ``bsync`` (its release 1.2) and
``bsync_eco`` (its ECO). Release 2.0's figures are in its record. Release 1.1's ECO figures are in its record.
