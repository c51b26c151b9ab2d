Power grid over the memories
============================

The whole sign-off run of e51f266 failed ir with 3.39% on VDD and 3.92% on VSS, against the
specification's 3% per rail, worst at ``u_predict_1/u_ram`` (187, 133). Sign-off feeds each rail
at its M9 straps, which are the block's supply pins, and counts each memory at its Liberty power
plus the specification's figure (3.0 mW per 256x128, 1.8 mW per 256x64, 1.2 mW per 64x64 and
128x64), so the memories draw 31 of the 46 mW.

Where the drop builds up
------------------------

``make ir_layers`` solves each rail again with the upper layers made ideal one group after another,
from the top down, with the instance powers of the sign-off run. It runs in OpenROAD, whose solver
sign-off uses, and its first line reproduces the sign-off figure exactly. The differences between
the lines split the worst drop by layer group:

.. list-table::
   :header-rows: 1

   * - Layers made ideal
     - VDD (%)
     - VSS (%)
     - Share of the group, VDD / VSS (points)
   * - none
     - 3.39
     - 3.92
     -
   * - M9, V8, M8
     - 2.63
     - 3.20
     - 0.76 / 0.72
   * - and V7, M7
     - 1.74
     - 2.01
     - 0.89 / 1.19
   * - and V6, M6
     - 0.86
     - 0.91
     - 0.88 / 1.10
   * - and V5, M5
     - 0.44
     - 0.52
     - 0.42 / 0.39
   * - and V4
     - 0.37
     - 0.50
     - 0.07 / 0.02

So the drop was not in the memories' M4 bars or in their V4 taps. It was in the M6 and M7 straps
and the M8 and M9 mesh. The prediction memories are 16.72 × 42 um and draw 4.0 mW each, and only
one M7 strap of each rail crossed them, with four M6 straps, so the memory's current ran a long
way along narrow straps. The lag memories, with 1.9 mW on 8.36 × 28 um, came next.

VSS was half a point worse because of vias that the grid generator left out. It removed the
M5-to-M6 vias of VSS along the lower edge of the prediction pair (five of them at y = 112.39 um)
and at the edges of the tracking memory (warning PDN-0195), where the core's VSS M6 strap met the
memory grid's M5 straps at the macro edge. In the EM report, 15 VSS nodes joined M5 to M6 over
the pair against 20 for VDD, and the extra VSS drop sits in the M6 and M7 groups above.

Fix
---

One grid change (commit b704eb3, ``flow/pdn.tcl``):

- Every memory, found by its master, gets its own M6 straps at 2.7 um and M7 straps at 5.4 um
  over it, joined to the M8 mesh. The memory grid already had M5 straps at 5.4 um on the M4 bars.
- The M8 and M9 mesh closes from 43.2 to 21.6 um. Neither layer carries signals, so this costs
  no routing.

Before running the flow, each option was tried on the routed layout of e51f266 with its grid
built again and solved by the same script:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD (%)
     - VSS (%)
   * - As built (e51f266)
     - 3.39
     - 3.92
   * - Memory M6 and M7 straps only
     - 2.17
     - 1.98
   * - Memory M6 and M7 straps, M8 and M9 at 21.6 um
     - 1.49
     - 1.50
   * - The same and core M7 at 10.8 um
     - 1.49
     - 1.49

Core M7 straps at half the pitch gained nothing and would have taken M7 tracks from signals, so
they were left out. The VSS vias at the memory edges came back with the memory's own straps
(PDN-0195 now names only the top edge of the core).

Result
------

A sign-off run of every check but coverage and mutants on the rebuilt layout of b704eb3 passed ir
on both rails and every other check. Its ir item failed only on the pending row that still named
ir, which was then removed:

.. list-table::
   :header-rows: 1

   * - Figure
     - e51f266
     - b704eb3
   * - Static drop, VDD
     - 3.39% (23.7 mV)
     - 1.49% (10.4 mV)
   * - Static drop, VSS
     - 3.92% (27.4 mV)
     - 1.50% (10.5 mV)
   * - Worst instance
     - ``u_predict_1/u_ram``
     - ``u_lag_0/u_ram`` and ``u_lag_2/u_ram``
   * - Margin under 3%
     - none
     - 1.51 points on VDD, 1.50 on VSS
   * - Router markers (own checker, after detailed routing)
     - 1,105
     - 0
   * - Setup at SS
     - +34.9 ps
     - +36.1 ps
   * - Hold, worst over modes and corners
     - +4.5 ps
     - +7.2 ps
   * - Power
     - 46.0 mW
     - 46.0 mW

The router's markers went with the same commit: the two memories of a back-to-back pair now
stand 0.072 um apart, the M4 spacing to wide metal that the floorplan reads from the technology
LEF, where they stood 0.02 um apart before.

The router's own ``analyze_power_grid`` reads the same layouts higher (4.68% and 6.47% on e51f266,
2.24% and 2.76% on the new grid), so its figures are not used here.

Split after the fix
-------------------

``make ir_layers`` on the layout of b704eb3, with that run's instance powers:

.. list-table::
   :header-rows: 1

   * - Layers made ideal
     - VDD (%)
     - VSS (%)
   * - none
     - 1.49
     - 1.50
   * - M9, V8, M8
     - 1.00
     - 1.01
   * - and V7, M7
     - 0.76
     - 0.64
   * - and V6, M6
     - 0.56
     - 0.55
   * - and V5, M5
     - 0.44
     - 0.51
   * - and V4
     - 0.39
     - 0.49

The M6 and M7 groups, which carried about 2 points of VSS drop before, now carry 0.44 on VDD and
0.46 on VSS. What is left is spread over the mesh (0.5 points) and the rails and cells below M5.
