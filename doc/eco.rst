Landerneau-BSYNC ECO 1: clearable DROPS and OVERRUNS
====================================================

Release 1.1 changes one behaviour of release 1.0. Software reads ``DROPS`` and ``OVERRUNS`` once
a second to report link quality, and both counters saturate at 0xFFFF, so after that they no
longer tell how many events happened in an interval. In 1.1 a ring write to ``DROPS`` clears it and
a ring write to ``OVERRUNS`` clears all four of its fields. The write data is ignored and the write
is acknowledged as before. ``ID`` reads 0x4253594E43000101, so software can tell the patched block
from 1.0. The rules at the ports are in the Landerneau-BSYNC interface (Registers).

Release 1.1 made the change as an ECO on the routed release 1.0 database, with the RTL and
testbench changes as patches that make applied to a copy. Commit 677a2f2 holds the patches, the
ECO stage and its sign-off, and ``make signoff`` there rebuilds release 1.1. Release 1.2 builds the
same change into rtl/ and tb/ and lays the block out again, so the clear path, the gate terms and
the counting rules below hold for it unchanged, while the sections on the registers and the ECO
flow describe release 1.1 only.

Clear path
----------

The counters live in three places on clk_core. ``cfg_regs`` decodes the ring access in the cfg
region, ``drops_q`` sits in ``ingress_fifo`` behind the ingress gate, and the four overrun counts
sit in ``corr_out`` behind the egress gate.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Signal
     - Driven by ``cfg_regs``
   * - ``clear_drops``
     - ``regs_req & ~regs_done & acc_write`` with ``acc_address`` 0x03. High in the cycle before
       the edge that takes the write, the same edge at which an RW register is written. The
       register file raises ``regs_done`` at the first edge after ``regs_req``, so this is high
       for exactly one cycle.
   * - ``clear_overruns``
     - The same with ``acc_address`` 0x04
   * - ``clear_drops_soon``
     - ``regs_soon & acc_write`` with ``acc_address`` 0x03
   * - ``clear_overruns_soon``
     - The same with ``acc_address`` 0x04

The clear is combinational from registers of the cfg region and reaches the counters in the same
cycle, so it adds no register and leaves the clock tree as it is. It crosses the block from the
bridge to the ingress unit in the west and the egress unit in the east, about 160 um each way.
The new paths start at ``regs_req``, ``regs_done``, ``regs_soon``, ``acc_write`` and
``acc_address`` and end at the 16 and 64 counter flops and at the two gates' enable registers.
Their budget at SS is the period less the setup uncertainty and the skew between the region trees
(941 - 28 - 27 ps, about 880 ps, with the derate on top). The decode takes about 60 ps and the
wire with its repeaters about 150 ps, so the clear selects at each counter's data input, beside
its sum, and never runs in series with the adder. The counters' own paths keep their base delay.

Gate terms
~~~~~~~~~~

A clear that reaches a closed gate would be lost. The gate of a region passes edge ``T`` when its
``enable_next`` was high in the cycle that ends at edge ``T - 1``. The bridge raises ``regs_soon``
two edges before ``regs_req`` and holds it until ``regs_done``, and ``acc_write`` and
``acc_address`` are loaded at the edge that raises ``regs_soon``. So ``clear_drops_soon`` is high
in the cycle before ``clear_drops`` and in every cycle of the access after it. The top adds it to
the ingress gate's enable and ``clear_overruns_soon`` to the egress gate's enable. Both gates then
stay open from the edge before the clear until the access is done, which is two to four edges more
than a clear needs.

Counting at the clear
~~~~~~~~~~~~~~~~~~~~~

``drops_q`` adds the drop count that each taken word carries (0 to 15), so dropped words are
counted when the core takes the next word. With a clear at the same edge, it is loaded with that
word's count alone, so a single dropped word at the edge of a clear reads 1. A saturated count clears to 0, or to the word's count. An overrun at the edge of a clear
loads 1 into its carrier's field, and the other fields load 0. A read is a separate access on the
ring, which carries one transaction at a time, so it always returns the value before any clear
that a later access makes.

Resets during a clear
~~~~~~~~~~~~~~~~~~~~~

- A core reset resets the bridge, the counters and the gate enables (to 1), so a clear in
  progress is lost with the counts. A write frame that arrives during the reset is answered not
  ready and clears nothing. Words that the FIFO drops during the reset are counted with the first
  word that the core takes after it, so ``DROPS`` may read up to 15 soon after a core reset.
- A dfe reset flushes the FIFO's read side. It does not reset ``drops_q``. The ingress enable holds
  a flush term, and ``clear_drops_soon`` keeps the gate open by itself in any case, so a clear
  during the flush takes effect.
- A cfg reset lets an access that the core side has already taken complete without an
  acknowledge, as for every register write, so the clear takes effect and the ring gets no
  response. If the reset reaches the core side first, the bridge never starts the access and
  nothing is cleared. The interface leaves the order free.

Registers and size
------------------

The ECO changes the next-state logic of these registers and no other. Their names are those that
synthesis gives the RTL's registers.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Registers
     - Flops
     - Change
   * - ``u_ingress.drops_q``
     - 16
     - Clear term in the sum and in the load condition
   * - ``u_corr_out.overruns``
     - 64
     - Clear term ahead of the count
   * - ``u_gate_ingress.enable_q``, ``u_gate_egress.enable_q``
     - 2
     - One more OR term each
   * - ``u_bridge.rdata_q[0]``
     - 1
     - The read mux bit that carries ``ID``'s new version bit

The ECO takes the whole next-state cone of each listed flop from the synthesized patched RTL
and removes the old cones' cells that are left without loads. A cone input that has no register,
port or macro pin of the same name in the base fails the stage. ``rdata_q[0]``'s cone is the
whole read mux of bit 0, whose inputs lie all over the block, so its new cells come without the
base's repeaters, and the repair after routing must restore them. We expect about 600 cells added
(the counters' adders and muxes and the new decode), about 500 removed, no placed cell moved and a
few dozen resized by the repair, with about 1,000 nets routed again. The goals of the ECO's
sign-off are set from these figures with a margin of one half: 900 cells added, 750 removed, none
moved. The first ECO run showed that sign-off counts the removed cells' nets among the rerouted
ones (1,515 against our 992), which the estimate of 1,000 left out. With them the estimate is
1,500 nets, and the goal 2,250.

ECO flow
--------

``make eco`` runs these steps (``flow/eco.tcl`` from step 4) from the base's final database:

1. Copy ``rtl/``, ``tb/`` and ``model/`` and apply the patches, none of them fuzzy. The
   testbench includes its parts by their path from the repository's root, so the copy's include
   lines are pointed into the copy.
2. Synthesize the patched RTL with the base's script and settings.
3. Take the next-state cone of each listed register from the new netlist, up to registers, ports
   and macro pins, and write it as new cells named ``eco_*``.
4. In the routed database: remove the fillers, lock every cell, add the new cells and connect each
   listed register's data pin to its new cone, then remove the cells that are left without loads.
5. Place the new cells in free space near their pins, with every other cell locked.
6. Route incrementally: the nets of new and removed cells only. The router moves other wires
   where a new cell's pins need room, and its DRC count must be 0.
7. Repair slew, setup and hold on extracted wires, legalize the new and resized cells, route
   their nets again, then fill, check antennas and DRC, and write the final database, GDS and
   views. Sign-off times the result at SS and FF.

The ECO's own sign-off configuration holds the same locked limits, and its frozen table holds the
ports, pins, pin order, outline, placement and clock tree against the base's final database.
