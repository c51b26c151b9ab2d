Prediction memories on the south edge
=====================================

The routed picture shows the sequencer in the south-east quarter and the prediction memories at
the north edge of the east third, so we read the handover crossing on the routed layout of commit
b704eb3 (``make unit_paths``, the router's timer at SS with the SPEF). The wrapper's read register of
``u_predict_0`` reaches the sequencer's multiply with 39.8 ps, and two repeaters on the way take
125 ps. The block's worst path, inside that multiply, has 30.3 ps.

To see whether the crossing costs the block slack, a trial floorplan placed the prediction pair on
the south edge of the east third, beside the sequencer and the ring node, and kept the tracking
memory at the north edge facing the filter. It ran from synthesis to the final database in a
scratch copy of the flow (4 threads, about 14 minutes). Nothing else changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan (north edge)
     - Trial (south edge)
   * - Setup after detailed placement (ps)
     - +24.6
     - +36.5
   * - Prediction read register to the sequencer, SS (ps)
     - +39.8
     - +53.5
   * - Sequencer's load to the replicas, SS (ps)
     - +119.1
     - +107.7
   * - Worst setup at the final database, SS (ps)
     - +27.3
     - +22.3
   * - Worst hold at the final database, FF (ps)
     - +8.6
     - +7.9
   * - clk_core skew at SS (ps)
     - 27.9
     - 17.1
   * - Router markers after detailed routing
     - 0
     - 0

The trial shortens the crossing by 14 ps, but the worst path stays inside the sequencer's
multiply and ends 5 ps worse, and hold at FF loses 0.7 ps. The crossing is not what limits the
block, so the plan's floorplan stays. The wipe-off, which the placer also pulls east beside the
egress, reaches the egress with 264 ps and ``dmd_i`` leaves with 165 ps, so it costs nothing
either. The trial's IR drop was not computed.
