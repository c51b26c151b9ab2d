Landerneau-BSYNC 1.125 GHz grade
================================

The faster modem runs the core PLL at 1.125 GHz (18 × 62.5 MHz), so clk_core has a period of
888 ps in place of 941. This grade of the block is release 2.0. It drops into the same chip
floorplan as release 1.3: the same ports, pins, outline, memories and function, with ECO 2's status
clear merged into the RTL, and ``ID`` reads 0x4253594E43000200. Every other clock, every port
budget in nanoseconds, the uncertainty, the derates and the throughput goals in cycles stay as
they are. This page is the plan. The specification's Timing budget section holds its figures.

What fails at 888 ps
--------------------

Release 1.3's routed database was timed at 888 ps with its own parasitics, in both modes, setup
at SS and hold at FF (``make path_classes CLASS_PERIOD=888``, runs/2026-12-22-timing-888.rst).
Hold and the shift mode have no failing endpoint. 131 endpoints fail setup in func, in ten classes:

.. list-table::
   :header-rows: 1
   :widths: 34 8 10 12 12 12

   * - Class
     - Count
     - Worst (ps)
     - Depth (cells)
     - Cell share
     - Skew (ps)
   * - ``u_regs`` to ``u_replica`` (code taps into the LFSR step)
     - 4
     - −33.6
     - 14 to 17
     - 100%
     - −20 to −12
   * - Inside ``u_seq`` (interpolation and scale multiplies)
     - 34
     - −30.6
     - 20 to 24
     - 99%
     - −4 to 7
   * - Inside ``u_search`` (lag accumulate)
     - 16
     - −24.2
     - 21 to 23
     - 99%
     - −3 to 3
   * - ``u_regs`` to ``u_seq`` (carrier scales into the scale multiply)
     - 43
     - −21.7
     - 18 to 23
     - 99%
     - 1 to 10
   * - Inside ``u_filter`` (multiplier pair sum)
     - 4
     - −19.2
     - 21 to 23
     - 100%
     - −4 to 0
   * - ``u_regs`` to ``u_filter`` (block lengths)
     - 1
     - −18.5
     - 19
     - 99%
     - −8
   * - ``u_ingress`` to ``u_replica`` (sample word into the replica position)
     - 7
     - −17.6
     - 21 to 24
     - 98%
     - −10 to −3
   * - ``u_corr`` to ``u_filter`` (discriminator)
     - 9
     - −10.2
     - 16 to 22
     - 99%
     - 5 to 7
   * - ``corr_ready`` into the correction queue
     - 12
     - −9.8
     - 9 to 10
     - 98%
     - port
   * - Inside ``u_wipeoff`` (rotator products)
     - 1
     - −1.9
     - 18
     - 100%
     - −2 to −2

No memory path, gate enable, output port or other input prefix fails. At 888 ps on that layout the
worst memory path keeps +148 ps, the worst gate enable register +97 ps and the ``dmd_`` and
``corr_`` outputs +173 ps or more.

These slacks come from the flow's own extraction, which reads release 1.3's worst path 9 ps lower
than sign-off does (+19.4 against +28.4 ps at 941 ps). Sign-off's slack check on the same layout at
888 ps gives −24.6 ps of setup in func at SS, on the same ``u_regs`` to ``u_replica`` path, and
+14.5 ps of hold, unchanged. Hold at SS is timed too, and fails nowhere.

Every failing path is a cell path. Wire delay is at most 3% of any of them, and the clock skew
between launch and capture is at most 21 ps, most of it against the path. The depths are those
that release 1.3 met with 28 ps to spare at 941 ps. Synthesis and the layout's repair stop sizing
once a path meets its period, so these paths were built from cells chosen for 941 ps, and a
period 53 ps shorter leaves them short by up to 34 ps.

Fixes by class
--------------

The logic budget at 888 ps is about 700 ps of cells (Timing budget in the specification). At SS a
cell sized for its load costs 25 to 45 ps, so 16 to 24 cells fit when synthesis and repair aim at
888 ps. We therefore synthesize and lay out the same RTL again at 888 ps and judge the result at
placement and after routing before we change any RTL.

- Logic depth. No pipeline stage and no multicycle path is added. The handover stays at 13 cycles
  (limit 16) and the search at 4,170 cycles (limit 4,352). The lag accumulate stays one cycle as
  the architecture fixes it, with its negate as an XOR and a carry-in and its clear on the
  feedback. If a class were still short after repair at 888 ps, its depth would be cut in the RTL:
  the multiplies by a further partial-product stage in the handover, the accumulate by adding both
  signs of the sample and selecting by the chip.
- Ports. The ``corr_ready`` input keeps its 470 ps budget and its path into the queue's word and
  overrun registers. The output registers and their clock stay where release 1.3 has them.
- Wire. No region bound or macro move is needed, since no failing path spends more than 3% in
  wire.
- Clock. The trunk, taps, gates and trees are planned as before. Insertion at SS was 249 to 281 ps
  on release 1.3 against the cap of 350, and the gate enables keep their slack.
- SLVT. Synthesis and repair place SLVT cells where a path needs them, and the clock report gives
  the share against the limit of 35%. Sign-off's power report gives the leakage.

A fallback in the RTL would cost area and cycles. A partial-product stage in the handover's
multiplies makes the handover 14 cycles and moves the posting from t0 + 12, and adding both signs
in 64 accumulators nearly doubles their adders. The frozen core has about 36 um² of room before
the floorplan check's 52.5%, so either change would need the outline reopened, which the chip
floorplan does not allow. That is one more reason to close by synthesis and repair first.

Checks at 888 ps
----------------

The trial's slacks are the flow's estimate until sign-off has timed the routed database. The whole
sign-off of the new level runs on it: the testbench on the RTL and on the final netlist at the new
clock ratio (clk_core 888 ps against clk_dfe 4 ns, 4.5 core cycles a word), setup and hold in both
modes at SS and FF, port budgets and skew at the port registers, power on the workload and static
IR drop. The clock report gives each region's insertion range and enable slack at SS and FF and
the gated share from the routed database.

Each synchronizer's second flop has about 53 ps less to settle, about 769 ps at SS in place of
822. The kit gives no metastability figures, so no MTBF can be computed for either grade, and the
synchronizers stay two flops deep as before.

Release 1.3, the 1.0625 GHz grade, stays buildable: ``make release_1.3`` extracts its commit and
runs its own ``make eco``, which rebuilds release 1.2's database from that commit's RTL and
scripts and makes ECO 2 on it. Main holds only the 1.125 GHz grade, with the ECO merged into its
RTL and its own sign-off configuration.

Trial
-----

The whole flow at 888 ps with the merged RTL and no other RTL change (commit bebb84e) reached
+26.5 ps of setup at SS and +15.6 ps of hold at FF in the flow's own timing, an estimate, with every class
above closed. Insertion at SS is 254 to 279 ps with 25 ps of skew, the SLVT share of cells rose
from 4.3% to 11.0%, and the final layout has 86,734 cells against release 1.3's 85,087.

Floorplan
---------

The outline, pins, memory positions, power grid, spare grid and version bit pairs are those of
release 1.3, placed again by the same scripts. At 888 ps the floorplan holds 18,611 um² of
synthesized cells, taps and memories, an effective utilization of 52.4% of the frozen core, inside
the floorplan check's window of 51.5% to 52.5%.

Outcome
-------

Release 2.0's whole run from a clean checkout (commit ab165f6, runs/2026-12-22-release-2.0.rst)
gave sign-off's setup slack of +26.3 ps at SS, on ``corr_ready`` into the correction queue, and
+19.3 ps of hold at FF. Insertion at SS is 254 to 279 ps with 25 ps of skew, every gate enable
keeps at least 123 ps at SS (the search gate), 99.0% of the clk_core flops are gated, and 11.0% of
the cells are SLVT. Power on the workload rose from 46.6 to 47.9 mW, leakage from 1.5 to 1.57 mW,
and the static drop stays at 1.50%. No RTL change beyond the version was needed, so the fallbacks
above were not taken.
