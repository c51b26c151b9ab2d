First synthesis and placement at LAGS = 48
==========================================

The first synthesis of the full RTL, with ``LAGS`` at the planned 48, gave 73,534 cells and
15,900 registers, against the requirements' estimate of about 50,000 cells. The flow then took
it through the floorplan, the grid, the scan swap, global placement, the scan stitch and detailed
placement (``make placed`` at commit 8a956ba, 8 threads, about 90 s in all).

Cells per unit
--------------

From ``make cells`` on the synthesized netlist (slow-corner libraries, registers kept under their
RTL names). Memory wrappers count their glue logic only; the eleven macros are 8,320 um² on top.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um²)
   * - Lag search (``u_search``)
     - 18,414
     - 3,021
   * - Sequencer (``u_seq``)
     - 12,809
     - 1,768
   * - Tracking filter (``u_filter``)
     - 9,677
     - 1,423
   * - Wipe-off (``u_wipeoff``)
     - 6,203
     - 910
   * - Replicas (``u_replica``)
     - 5,885
     - 755
   * - Ingress FIFO (``u_ingress``)
     - 4,303
     - 643
   * - Top glue, gate enables and tie cells
     - 3,002
     - 145
   * - Tracking correlators (``u_corr``)
     - 2,960
     - 482
   * - Capture packer (``u_packer``)
     - 2,470
     - 446
   * - Capture memory wrappers (four)
     - 2,081
     - 297
   * - Correction queue (``u_corr_out``)
     - 1,810
     - 284
   * - Bridge, registers, ring node
     - 2,606
     - 438
   * - Egress, other wrappers, gates, synchronizers, and the 11 macros as cells
     - 1,314
     - 229
   * - Total
     - 73,534
     - 10,842

The lag search was also synthesized alone at three sizes: 14,801 cells at 32 lags, 19,992 at 48
and 24,726 at 64, so each group of 8 lanes costs about 2,500 cells. The sequencer is large
because the second multiply of the handover runs for the four carriers side by side (eight
products of 32 or 24 by 16 bits), and the filter holds its multiplier, microcode and the
discriminator registers.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Area (um²)
   * - Synthesis (ideal wires, before repair)
     - -247.6
     - -78,527
     - 18,983
   * - Global placement
     - +4.1
     - 0
     - 20,854
   * - Scan stitch
     - -49.0
     - -234.8
     - 20,855
   * - Detailed placement (after repair)
     - +29.6
     - 0
     - 20,846

The timing is at SS with ideal clocks, the SDC's 5% derates and 28 ps of setup uncertainty, scan
flops and region gates in. The core is 234.85 by 156.87 um at 52% utilization of cells and
macros, and 56.8% after placement. The worst clk_core paths after detailed placement:

.. code-block:: text

   u_seq/g_carrier[1].multiplicand[0]  -> u_seq/g_carrier[1].part_low_low[23]   29.65
   u_seq/time_q[11]                    -> u_seq/g_rate[0].part_low_high[16]      31.16
   u_wipeoff/n2_i[1]                   -> u_wipeoff/n3_i_cosine[16]              33.41
   u_corr/dump_q[5][1][19]             -> u_filter/de_q[1][17]                   35.59

Hold was not looked at, since there is no clock tree yet.

Decision
--------

The total stays above the estimate at any lag count, and 32 lags comes nearest to 50,000 cells,
so ``LAGS`` is set to 32 (see the next record).
