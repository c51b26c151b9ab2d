Landerneau-BSYNC release 2.1 power plan
=======================================

Release 2.0 closed the 1.125 GHz grade by synthesis and repair alone, and its power on the
workload rose to 47.89 mW, with 1.57 mW of leakage. Release 2.1 brings that power down in the
same chip floorplan: the same ports, pins, outline, memories, function and 888 ps clk_core, and
``ID`` reads 0x4253594E43000201. This page is the plan. The specification's Clock gating and Power
sections hold the result.

The targets are this release's own, not the sign-off limits':

- sign-off's ``power_mw`` on the workload at most 43.0 mW, 10% below release 2.0's;
- leakage at most 1.49 mW, which brings the standard cells back to about 0.07 mW, with the SLVT
  share at or below release 2.0's 11.0%;
- everything that release 2.0 meets still met, new gate enables included.

Where the power goes
--------------------

``make power_measure`` splits a sign-off power run by kind, unit, clock region, memory and
threshold voltage (runs/2026-12-22-power-measure.rst). On release 2.0:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Part
     - mW
     - What the measurement shows
   * - Fixed memory figure
     - 21.60
     - Sign-off adds 3.0, 1.8 or 1.2 mW per macro, which no design change moves
   * - Memories, Liberty
     - 9.84
     - 8.41 mW is clock pin energy (1.345 pJ an edge) and 1.42 mW leakage. A macro's clock runs
       whenever its region's gate is open, so a prediction memory takes 11,807 edges per access
       and a lag memory 137 to 237
   * - Registers
     - 8.56
     - The seq gate is open in 73.6% of the cycles with work in 0.1%, because the sequencer is not
       idle while it tracks. Its 1,637 registers take 1.63 mW, almost all of it in the handover
       pipeline, which works 11 cycles a handover
   * - Clock network
     - 4.98
     - Mostly the trees of wipeoff, replica and egress, which have work in more than 80% of
       their open cycles
   * - Other logic
     - 2.91
     - Mostly the wipe-off datapath and the tracking correlators, which work on every sample. The
       handover multiply (``u_seq``, 0.04 mW) and the filter (0.05 mW) hold their operands already
   * - Standard cell leakage, inside the rows above
     - (0.15)
     - SLVT cells leak 86% of it. 8,893 of the 8,960 SLVT cells outside the clock network lie on
       paths with more than 40 ps of setup slack at SS

Memory clock gates
------------------

Each memory gets a clock gate of its own in its wrapper, an ICG whose enable is the macro's own
access enable (``ce_in``, or ``ren_in`` and ``wen_in`` for a register file, which gets one gate per
port). A macro then sees an edge only on a read or a write. There are 15 such gates: four capture,
two prediction, four lag read, four lag write and one tracking.

- The enable is the one that the macro samples at the same edge, so the gate needs no register.
  The ICG's latch holds it through the high phase.
- The gate stands on its region's tree beside the macro, as the last cell of that tree. The tree
  builder balances the macro pin through it, so the gate's clock comes about 90 ps ahead of its
  macro pin and each macro pin lies inside its region's insertion range. Hold into the memories
  and the read path keep their budgets.
- The access enables come from registers in their units, so on the first layout every one has
  at least 350 ps of slack at SS, even with the gate's early clock.
- In shift mode ``scan_en`` forces each gate open, as at the region gates.
- The read data registers stay on the region clock.

On the first layout this alone took the workload's power from 47.89 to 39.55 mW.

Idle registers
--------------

The seq region is open whenever the sequencer is not idle, so in tracking it clocks its whole
handover pipeline (1,429 registers of interpolation and scale multiplies) although that pipeline
loads only in the 11 cycles of ``LOAD``. Every one of those registers is written only under
``loading``, so they get a leaf gate of their own (``u_seq/u_load_clock_gate``) whose enable is
``loading``, the state register compared with ``LOAD``. The registers keep their step enables,
so the function is unchanged, and the strobe opens the region gate as before.

A gate that drives 1,429 registers needs a tree. That tree starts at the seq gate's output, not at
a leaf of the seq tree, so that it runs beside the region's own tree: the clock tree stage takes
the leaf gate off the region's net while it builds, joins it after, and balances the pipeline's
registers to the rest of the region with delay buffers in front of the leaf gate if they are
early.

Narrowing the seq region itself in tracking would also stop its state, status and dump registers,
but those change at block boundaries that the gate would have to predict a cycle early from the
sample stream, and they cost under 0.1 mW. The replica region passes 16,863 edges without work on
the workload, all before the first handover, while samples keep it open. That costs about
0.57 mW in the workload but occurs once after each reset in service, so it is left alone, as is the
cfg region (0.07 mW).

Idle datapaths
--------------

The handover multiply and the filter already hold their operands between uses, since their
pipeline registers load only under their step enables. Their logic takes 0.04 and 0.05 mW on the
workload, so no operand isolation is added. The wipe-off datapath and the tracking correlators
work on every sample.

Leakage
-------

A stage after the hold ECO (``flow/leakage.tcl``, checkpoint ``14_leakage``) swaps SLVT cells to
their LVT twins and LVT cells to RVT where the slack allows. ASAP7's flavors of a cell share one
footprint and pin layout, so no wire moves. The stage:

- times both modes at SS and FF with extracted wires, and holds setup to 15 ps and hold to the
  hold ECO's 15 ps, or to a scene's own worst slack less 0.5 ps where that is lower;
- swaps every candidate above a slack threshold, times again, and puts back the cells of any path
  that fell under a floor, from 160 ps down to 18 ps for SLVT and 25 ps for LVT;
- never touches a cell with a pin on a clock net, a spare, a version tie cell or a dont_touch cell,
  so no clock arrival moves;
- stops if any slack ends under its floor or the slew, capacitance or fanout violations rise.

On a copy of release 2.0's routed database it took the SLVT share from 11.0% to 1.7% and the
standard cells' leakage at SS by half, with insertion and skew unchanged. The standard cells must
come to about 0.07 mW at TT beside the memories' 1.42 mW, so sign-off's figure on the new layout
decides, and ``make release_targets`` judges it.

Clock network
-------------

The trunk plan stays as it is: one gate per region at its tap, the ungated branches, and the
region trees balanced to the latest region. The new gates are below the region gates, so the
trunk, taps and the latency plan do not change. The region trees of wipeoff, replica and egress
take most of the clock network's power, and those regions have work at over 80% of their open
edges, so shortening them would buy little.

Result
------

Release 2.1's whole run (runs/2026-12-22-release-2.1.rst) gives 37.25 mW on the workload and
39.64 mW on the two-handover run, against release 2.0's 47.89 and 57.40 mW, with 1.480 mW of
leakage and 2.0% SLVT cells. The memories' Liberty part fell from 9.84 to 1.51 mW, the flops from
8.56 to 7.17 mW and the clock network from 4.98 to 4.25 mW. Every limit is still met, and the
latest clock pin at SS moved from 279 to 324 ps.

Review
------

One reviewer who had no part in the plan worked it through with the requirements and the
specification only (Landerneau-BSYNC design review, Release 2.1: power recovery). The memory and
pipeline gates' place in the tree, the leakage floors, the power table and the check of this
release's own targets above follow its findings.

Checks
------

- The clock report walks through the region gates and the leaf gates, checks that each memory
  clock pin has its own gate in its wrapper and that the pipeline gate clocks only flops, and
  times each leaf gate's enable against its own clock. The region table gains the leaf gate count
  and their worst enable slack.
- The gate check holds each memory gate to its rule: its clock rises at an edge exactly when the
  macro is accessed there. It fails on each gate held open.
- The testbench's runs, equivalence, the four-state reset and scan shift are unchanged in form.
- ``make release_targets`` judges this release's power, leakage and SLVT share against sign-off's
  figures and the final DEF, since they are no sign-off limits.
- Sign-off's power on a second workload, the testbench's run with two handovers, for both
  releases (``signoff/bsync_1125_handovers.toml``).
