Landerneau-BSYNC clock trunk plan
=================================

clk_core reaches the block at the middle of its north edge. We carry it from there on a trunk of
placed buffers to a spine that runs across the block just under the capture row, and the spine
ends in one tap per region. A tap drives exactly two loads: the region's clock gate
(``u_gate_<region>/u_icg``) and the root of the region's ungated branch, which clocks the
region's free-running flops. The tree builder only builds below these two loads. The plan is
fixed here and in the clock trunk section of ``flow/settings.tcl`` before any tree is built, and
the clock trunk stage (``flow/clock_trunk.tcl``) builds it as written.

Root and trunk
--------------

The test clock mux ``u_clkmux_core`` stands in the top row at the ``clk_core`` pin, so the port
drives one short wire. It is the kit's AO22x2 in SLVT. Beside it, ``clock_trunk_north``
(BUFx24, SLVT) drives the trunk south on M7 through the channel between the capture row and the
prediction memories. At the foot of the trunk two more BUFx24 SLVT
buffers, ``clock_trunk_west`` and ``clock_trunk_east``, drive the two arms of the spine on M6, each
with the taps on its side. Splitting the spine into two arms halves the load of each driver.

The spine lies at 41% of the core height, which is 65 um in the present outline of 229.7 by
153.4 um, about 6 um under the capture memories (whose lower edge is at 71.3 um). The capture row
ends at 107.1 um and the prediction memories start at 161.9 um, and the trunk runs down at the
clk_core pin, 117 um from the west edge. Every trunk net is routed on M6 and
M7 with twice the layers' width and spacing, is marked dont_touch, and its cells are fixed, so
that neither the tree builder nor timing repair changes it.

Taps and gates
--------------

The taps are BUFx6f SLVT cells in the row under the spine. A tap's position along the spine is a
share of the core width, chosen at the middle of its region's gated flops as the first placement
put them. The gate stands 1 um east of its tap and is sized up to ICGx4 in SLVT. Its enable
register stands in the row below the gate, so the only wire after the register is a few microns
long and the enable meets the gate's early clock with a wide margin (see the specification,
Clock gating). The root of the ungated branch, ``clock_free_<region>``, stands 1 um west of the
tap. The tap's output net is ``clock_region_<region>`` and the branch's is
``clock_branch_<region>``.

.. list-table::
   :header-rows: 1

   * - Region
     - Tap along the spine
     - Tap x (um)
     - Arm
     - Gated sinks
   * - ingress
     - 0.27
     - 64.2
     - west
     - 107
   * - capture
     - 0.31
     - 73.4
     - west
     - 1,386
   * - search
     - 0.40
     - 94.0
     - west
     - 3,730
   * - replica
     - 0.52
     - 121.6
     - east
     - 1,664
   * - wipeoff
     - 0.56
     - 130.8
     - east
     - 1,455
   * - track
     - 0.60
     - 140.0
     - east
     - 1,958
   * - cfg
     - 0.76
     - 176.7
     - east
     - 649
   * - seq
     - 0.82
     - 190.5
     - east
     - 1,740
   * - egress
     - 0.90
     - 208.9
     - east
     - 597

The sink counts are from the final routed layout at ``LAGS`` = 32 and include the memories. The
memories hang on their region's gated tree with the flops: the capture memories on capture, the
lag memories on search, the prediction memories on seq and the tracking memory on track.

Leaf gates
----------

From release 2.1 some sinks have a second gate below their region gate (specification, Leaf
gates). These gates are part of the plan, and the clock tree stage finds them by query.

- Each memory has its own gate in its wrapper (two for a lag register file, one per port). It
  stays a sink of its region's tree, and the tree builder balances the macro's clock pin through
  it, so the gate stands on the tree beside the macro about 90 ps before the pin at SS.
- The handover pipeline's gate, ``u_seq/u_load_clock_gate``, drives 1,429 registers. It takes
  its clock from the seq gate's output, ``u_gate_seq/u_icg``, so its tree runs beside the seq tree
  rather than after it. The clock tree stage takes it off the seq net while the trees are built,
  joins it after, and puts delay buffers in front of it if its registers are earlier than the rest
  of seq by more than half a buffer. No other region has a leaf gate that drives flops.

Ungated branches
----------------

Each free-running clk_core flop belongs to one branch. A flop of a unit goes to that unit's
region. The three reset synchronizers of the core go by the interface that they flush:
``u_rst_dfe_core`` to ingress and ``u_rst_cfg_core`` to cfg. ``u_rst_core`` serves every
region, so it goes to the search tap, which is the nearest to the middle of the block. The clock
trunk stage stops if any other flop on the root matches no pattern. The spare flops (specification,
Spare cells) go to the branch of the nearest tap instead, and the stage's log lists each.

.. list-table::
   :header-rows: 1

   * - Region
     - Free-running flops
     - Count
   * - ingress
     - gate enable, FIFO read pointer and its Gray copy, write pointer synchronizer, ``u_rst_dfe_core``
     - 23
   * - search
     - gate enable, ``u_rst_core``
     - 3
   * - seq
     - gate enable, strobe register with its beam and time, continuity flag
     - 30
   * - cfg
     - gate enable, bridge request synchronizer, ``u_rst_cfg_core``
     - 5
   * - wipeoff, replica, capture, track, egress
     - gate enable
     - 1 each

These 66 flops and the 72 clk_core spare flops are 1.0% of the clk_core flops, well under the 15%
that the gating target leaves. The spare flops sit mostly on the ingress, egress, replica and track
branches, whose taps lie nearest the spare modules. doc/integration_spares.rst gives their count
per branch on the final layout.

Latency plan
------------

The budget of the specification at SS is 350 ps at every flop and memory clock pin. The table
sets it against the layout of commit 7a92749, from extracted wires at SS with the late
derate of the constraints included, as ``make clock_report`` prints it stage by stage. The region
tree row runs from the gate's output to the region's sinks, free-running flops included.

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget (ps)
     - Final routed layout (ps)
   * - Port and test clock mux
     - 40
     - 28
   * - Trunk to the tap output
     - 60
     - 95 to 165
   * - Gate
     - 60
     - 18 to 27
   * - Region tree
     - 145
     - 73 to 145
   * - Margin to the latest pin
     - 45
     - 43

The trunk takes more than its share, and the gate and the tree take less. The trunk row is a range
because it carries the delay that brings the regions together. The region trees are built in SLVT
buffers, and a tree under a large region (search) is one level deeper than under a small one
(ingress). So every region is brought to the latency of the latest one by delay buffers (BUFx2,
LVT, about 22 ps each at SS) in its tap leg, between the spine and the tap. The ungated branch is
short, so it gets its own delay buffers between the tap and the branch root until its flops arrive
with the gated flops beside them. This is the fix of DR-8 in the design review: the FIFO read
pointer and the gate enables are clocked at their region's latency, not 100 ps early.

The clock tree stage (``flow/cts.tcl``) fixes the target at the latest region's mean gated
latency, measured after the trees are built, and adds whole buffers until every leg is within half
a buffer of it. The layout of commit 7a92749 needed these delay buffers:

.. list-table::
   :header-rows: 1

   * - Region
     - Mean gated latency before balancing (ps)
     - Tap leg
     - Branch leg
   * - ingress
     - 217
     - 4
     - 2
   * - wipeoff
     - 285
     - 1
     - 7
   * - replica
     - 246
     - 3
     - 5
   * - capture
     - 256
     - 2
     - 5
   * - search
     - 259
     - 2
     - 5
   * - track
     - 256
     - 2
     - 5
   * - seq
     - 298
     - 0
     - 5
   * - egress
     - 256
     - 2
     - 5
   * - cfg
     - 247
     - 3
     - 3

The latencies are placement estimates at SS from the clock tree stage. The final insertion
delays, per region and corner, are in ``reports/finish_clocks.txt`` of the flow.

Other clocks
------------

clk_dfe and clk_cfg are not part of the trunk. Their test clock muxes stand at their own ports
(west and south), and each gets an ordinary tree from its mux.

In shift mode all three muxes pass scan_clk, and the functional crossings become paths of one
clock. The clk_core trunk and its balanced trees are over 100 ps longer than the other two trees,
and scan_clk reaches the core mux at the north edge last, so a Gray pointer bit from clk_dfe into
its clk_core synchronizer missed hold by 230 ps at SS before we balanced the shift clock. The scan
clock stage (``flow/scan_clock.tcl``) times the shift constraints and puts delay buffers in front
of the scan_clk input of the clk_dfe and clk_cfg muxes until their flops arrive with the core's
free-running flops. It then marks the scan_clk net up to the muxes dont_touch, because the
functional repairs after it see that net as plain data. In functional mode scan_clk is not
selected, so these buffers change nothing there.
