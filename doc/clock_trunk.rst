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

The spine lies at 41% of the core height. Release 3.3's die is 240.73 by 162.00 um, with a core
of 236.41 by 157.68 um at 2.16 um from each edge, so the spine buffers stand in the row at
66.7 um, about 9 um under the capture memories (whose lower edge is at 75.6 um). The capture row
ends at 110.5 um and the prediction memories start at 166.9 um, and the trunk runs down between
them at the clk_core pin, 120.35 um from the west edge. Every trunk net is routed on M6 and M7
with twice the layers' width and spacing, is marked dont_touch, and its cells are fixed, so that
neither the tree builder nor timing repair changes it.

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
     - Sinks
   * - ingress
     - 0.27
     - 66.0
     - west
     - 151
   * - capture
     - 0.31
     - 75.4
     - west
     - 1,393
   * - search
     - 0.40
     - 96.7
     - west
     - 5,051
   * - replica
     - 0.52
     - 125.1
     - east
     - 1,675
   * - wipeoff
     - 0.56
     - 134.6
     - east
     - 1,456
   * - track
     - 0.60
     - 144.0
     - east
     - 1,969
   * - cfg
     - 0.76
     - 181.8
     - east
     - 659
   * - seq
     - 0.82
     - 196.0
     - east
     - 1,774
   * - egress
     - 0.90
     - 214.9
     - east
     - 612

Tap x is the planned position on release 3.3's outline. The sink counts are release 3.3's, from
the clock report's region table (Landerneau-BSYNC integration notes, Clocks), and cover the flop
and memory clock pins of the region, gated and free-running. The memories hang on their region's
gated tree with the flops: the capture memories on capture, the lag memories on search, the
prediction memories on seq and the tracking memory on track.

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
  joins it after, and puts in front of it as many delay buffers as whole steps fit between the
  mean latency of its registers and that of the rest of seq, in one round. No other region has a
  leaf gate that drives flops.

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

The budget of the specification at SS is 350 ps at every flop and memory clock pin. The plan
shares it out by stage, counted as the clock report counts, from extracted wires at SS with the
late derate of the constraints included. The clock report's log gives these stages for every
region. The region tree row runs from the gate's output to the region's sinks, free-running flops
included.

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget (ps)
   * - Port and test clock mux
     - 40
   * - Trunk to the tap output
     - 60
   * - Gate
     - 60
   * - Region tree
     - 145
   * - Margin to the latest pin
     - 45

The region trees are built in SLVT buffers, and a tree under a large region (search) is one level
deeper than under a small one (ingress). So every region is brought to the latency of the latest
one by delay buffers (BUFx2, LVT, about 22 ps each at SS) in its tap leg, between the spine and
the tap, and that delay falls in the trunk's share. The ungated branch is short, so it gets its
own delay buffers between the tap and the branch root. This is the fix of DR-8 in the design
review: the FIFO read pointer and the gate enables are clocked at their region's latency, not
100 ps early.

The clock tree stage (``flow/cts.tcl``) measures the mean latency of each region's gated sinks
and of its branch after the trees are built, and fixes the target at the latest region's mean
gated latency. A tap leg then gets as many delay buffers as whole steps of 22 ps fit between its
region's mean gated latency and the target, and a branch leg as many as fit between the mean
latency of its flops and that of the region's gated sinks. A leg therefore ends less than one
step below its target and never past it. The stage measures again and repeats this with the same
target, for at most six rounds, and it stops with an error if a leg still takes a buffer in the
sixth.

In release 3.3's routed layout the clock report measured clk_core at 280.3 to 315.3 ps at SS,
214.7 to 244.2 ps at TT and 175.7 to 206.4 ps at FF, with 35.0 ps of skew at SS, so 34.7 ps of
the 350 ps cap is left at the latest pin, in seq. By region (run record of release 3.3, and the
clock report's region table):

.. list-table::
   :header-rows: 1

   * - Region
     - Insertion at SS (ps)
     - Insertion at FF (ps)
   * - ingress
     - 296 to 305
     - 187 to 196
   * - wipeoff
     - 287 to 305
     - 178 to 199
   * - replica
     - 298 to 306
     - 185 to 197
   * - capture
     - 287 to 300
     - 176 to 196
   * - search
     - 302 to 314
     - 184 to 205
   * - track
     - 285 to 302
     - 181 to 196
   * - seq
     - 288 to 315
     - 183 to 206
   * - egress
     - 280 to 301
     - 180 to 199
   * - cfg
     - 292 to 304
     - 186 to 196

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
