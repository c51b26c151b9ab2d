Landerneau-BSYNC 48-lag derivative plan
=======================================

Release 3.0 builds the lag count that the requirements plan, 48 lags, on an outline of its own at
888 ps. The search window grows from -16 to +15 samples to -24 to +23, and every other function
stays as release 2.1 has it. Each sample now fans out to 96 accumulators beside a 48-stage replica
shift, and the accumulate keeps its single cycle. The die grows by about 3% on each side, so the
clock trunk, the region gates' enables and the power grid span a little more. This plan fixes the
outline, the macro places, the pins, the grid, the trunk, the spares and the paths to watch before
the layout is built. The specification's Floorplan section holds the figures that the checks read.

Outline
-------

The first synthesis at 48 lags (``make synth``, clk_core at 888 ps) gives 74,242 cells and 15,900
registers, with 10,916 um² of standard cells. Tap and end cells add 5,032 instances of 0.029 um²,
which is 147 um², and the eleven memories take 8,320 um² as before. At 52% the core needs
(10,916 + 147 + 8,320) / 0.52 = 37,273 um². A 3:2 rectangle of that area is 236.45 by 157.63 um,
and whole rows (0.27 um) and sites (0.054 um) make it 584 rows by 4,378 sites, 236.41 by
157.68 um. With the 2.16 um core margin the die is 240.73 by 162.00 um, against 233.98 by
157.68 um in release 2.1 (2.9% wider, 2.7% taller). The floorplan check counts the taps into the
52% from this release on and reads 51.99% on the first floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (32 lags)
     - Release 3.0 (48 lags)
   * - Synthesized cells
     - 69,499
     - 74,242
   * - Standard cell area
     - 9,992 um²
     - 10,916 um²
   * - Rows by sites
     - 568 by 4,253
     - 584 by 4,378
   * - Core
     - 229.66 by 153.36 um
     - 236.41 by 157.68 um
   * - Die
     - 233.98 by 157.68 um
     - 240.73 by 162.00 um

The outline is fixed in ``flow/settings.tcl`` (``frozen_core_rows`` and ``frozen_core_sites``) and
does not follow later netlists.

Macros
------

The floorplan script places the macros from the outline, so nothing is copied from the 32-lag
layout. The core margin, the 2.16 um macro grid, the 2 um halo, the pair spacing, the
orientations and the 10 um trunk gap stay as they are. The capture row stands on the north edge
and the lag pairs on the south edge, each moved with the outline. On the trial layout the capture
memories' lower edge is at 75.6 um (71.3 um in release 2.1), the lag pairs start at 91.3 and
132.8 um (87.9 and 129.5 um), the prediction pair at 166.9 um and the tracking memory at
214.8 um.

Pins
----

Each signal pin keeps its edge, layer and order, and its offset from the middle of its edge.
``scripts/pin_rule.py`` (``make pin_rule``) moves release 1.1's pins of ``flow/pins.txt`` by half
the growth of their edge, rounded to whole M4 or M5 track pitches of 0.048 um, and writes
``flow/pins_l48.txt``. North and south pins move 3.36 um east, and east and west pins 2.16 um
north. clk_core lands at 120.348 um, 0.018 um from the middle of the north edge. The supply straps
keep their x positions and span the new core height. The floorplan stage places the pins from
this file, and ``make pin_check`` holds the abstract to it.

Power grid and IR drop
----------------------

The grid keeps its layers, widths and pitches. Eleven M9 straps of each supply at 21.6 um span
216 um, so the 6.75 um wider core gains no strap: the straps keep their x positions, which the pin
rule holds, and the core's east edge is 11.8 um from the last VSS strap and 9.2 um from the last
VDD strap (5.0 and 2.4 um in release 2.1). The tracking memory and the egress stand in that band,
fed over the M8 and lower straps. The memories' own M6 and M7 straps are unchanged. The drop is
not assumed from release 2.1's: the trial's sign-off run reads 1.04% on VDD and 1.09% on VSS,
against the 3% target, the VSS peak at a clock buffer beside the east edge.

The trial's power is 37.42 mW on the workload with 1.483 mW of leakage and 1.80% SLVT, against
43.0 mW, 1.49 mW and 11.0%. The lane accumulators keep the leakage stage's floor, and most stay
RVT or LVT, so the SLVT share fell rather than rose.

Clock trunk and insertion
-------------------------

The trunk plan places its buffers and taps at shares of the core, so it scales with the outline.
The trunk runs 2.7% further south and each spine arm about 3.4 um further out. At about 0.05 ps
per micron of M6 and M7 wire with BUFx24 drivers, that adds a few ps to the latest region. Release
2.1's latest pin was at 324 ps at SS against the 350 ps cap, so about 26 ps remain for the longer
spine and the larger search region. The search region's tree grows from 3,500 to about 5,000
sinks, which adds at most one tree level (about 15 ps at SS) if the builder needs it. The trial
gives 290.5 to 324.4 ps at SS and 177.9 to 206.8 ps at FF after the leakage stage, with 33.9 ps of
skew at SS, so no change to the plan is needed.

Version bits
------------

``ID`` reads 0x4253594E43000300, so software can tell the 48-lag block from release 2.1. The spare
stage places the 16 tie pairs again beside their loads on the new outline.

Lag accumulate and replica shift
--------------------------------

The accumulate's structure is unchanged: the sample and clear are copied into ``LAGS / 8``
registers a cycle early, six copies each feeding 16 accumulators, and the negate is an XOR with a
carry-in. The copies therefore keep their fan-out per copy, and only the number of copies grows.
The replica shift is one flop a lane with a short wire to the next lane, and the lanes stand in
order within the search region. Synthesis estimated -191 ps at 888 ps on this path with fan-out
guesses (-148 ps at 32 lags), which placement resolves as it did at 32 lags. If the accumulate
missed after placement, the architecture allows a registered fan-out tree or lanes placed by group.
Neither is needed: the trial's placed layout meets 888 ps with 46.7 ps to spare, and after routing
and the leakage stage the lane accumulators keep 15.3 ps (the stage's floor), the replica shift
27.0 ps and the sample copies 65.0 ps, in the flow's extraction at SS.

Region gate enables
-------------------

Each region gate's enable register stands one row below its gate, so the longer die lengthens only
the logic before the register, which has the whole cycle. The trial's worst region enable keeps
210 ps at SS (the egress gate), and every leaf gate enable meets setup against its own gate's clock
with more than 120 ps.

Spare grid
----------

The spare stage lays its 7 by 5 module grid over the core it finds, so the pitch grows to 33.8 um
across and 31.5 um up, and half the diagonal of a grid cell to 23.1 um, still under the 25 um
reach. Points on a memory or its halo move as before, and the trial layout has 36 modules and 834
spare cells. The version bits' tie pairs are placed by the same stage beside their loads.

Trial
-----

The trial runs the full flow at 888 ps with scan, clock gates, OCV and uncertainty. Placed timing
at SS is +46.7 ps, inside the 5% (44.4 ps) that routing needs, and global routing leaves 16.8 ps
of setup and 48.9 ps of hold at SS and 25.0 ps of hold at FF. Two global-route edges read over
their adjusted capacity, with free tracks beside them, and detailed routing ends with no
violation. The run record "Release 3.0" gives the placed and routed worst paths by class, and
the picture of the placed units is in the README.
