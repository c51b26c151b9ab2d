Synthesis and placement at LAGS = 32
====================================

With every testbench run passing at 48 lags, ``LAGS`` was set to 32, the nearest of the accepted
values to the requirements' estimate of about 50,000 cells (commit fb31331). All eleven runs
pass at 32 lags too, with ``FIGURE search_cycles 4170``. The flow ran from synthesis to detailed
placement in a separate folder (``make placed cells FLOW_DIR=build/flow32``, 8 threads, about
100 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - LAGS = 48
     - LAGS = 32
   * - Cells after synthesis
     - 73,534
     - 70,626
   * - Registers
     - 15,900
     - 14,586
   * - Lag search cells
     - 18,414
     - 14,039
   * - Cell area (um²)
     - 10,842
     - 10,167
   * - Core (um)
     - 234.85 × 156.87
     - 230.6 × 154.2
   * - WNS after global placement (ps)
     - +4.1
     - +20.8
   * - WNS after the scan stitch (ps)
     - -49.0
     - +1.7
   * - WNS after detailed placement (ps)
     - +29.6
     - +20.3
   * - TNS after detailed placement (ps)
     - 0
     - 0

The other units moved by a few hundred cells between the two runs, which is synthesis noise
(the filter went from 9,677 to 10,188 cells and the sequencer from 12,809 to 13,300 with the
same RTL). Timing is again at SS with ideal clocks, 5% derates and 28 ps of setup uncertainty.
The worst clk_core paths after detailed placement:

.. code-block:: text

   u_filter/multiply_operand[2]         -> u_filter/u_multiplier/digit_q[0][21]   20.33
   u_wipeoff/n2_cosine[3]               -> u_wipeoff/n3_i_cosine[17]              26.28
   u_regs/scales[50]                    -> u_seq/g_carrier[3].part_low_low[23]    26.35
   u_search/u_energy/magnitude_q[1]     -> u_search/u_energy/high_low_q[17]       28.21

Every unit now meets the period at placement with margin, so no RTL change for timing was needed
at this stage. The placed WNS is well inside the bar of -47 ps (5% of the period).

The picture below (``make picture``) colours each unit's cells. The memories sit where the
floorplan put them, but the placer pulled the wipe-off east towards the egress and the
sequencer's loads, and the sequencer's logic sits in the south-east, away from its prediction
memories in the north-east. Neither costs timing yet; both are candidates for placement guides
if the clock tree or routing shows long wires there.

.. image:: ../doc/images/placed_units.png

The cell count stays about 40% above the estimate. The handover's second multiply (four carriers
side by side) and the filter take 23,500 cells between them, and no lag count brings the total
near 50,000.
