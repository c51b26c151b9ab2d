Landerneau-BSYNC ECO 2: status clear in metal
=============================================

Release 1.3 lets software acknowledge a loss of continuity. A ring write to ``STATUS`` clears the
sticky ``continuity_lost`` bit at the edge where a counter clear would act, and ``ID`` reads
version 0x0103. The rules at the ports are in the Landerneau-BSYNC interface (Registers, Status
clear).

Release 1.3 made the change in metal alone on release 1.2's routed database. Commit 84f5894 holds
the patches, the ECO stage and its sign-off, and ``make release_1.3`` rebuilds it from there.
Release 2.0 builds the same change into rtl/ and tb/ and lays the block out again, so the status
rule below holds for it unchanged, while the sections on spares, nets, layers and the ECO flow
describe release 1.3 only.

The change is made in metal alone on release 1.2's routed database. No cell is added, removed, moved or resized, and fill and taps stay. Five
of the spare cells that release 1.2 placed for this purpose take the new logic, one version bit
moves to the other tie cell of its pair, and 17 nets are routed again, on M2 to M4 only. The RTL,
model and testbench changes are patches in eco/, which make applies to a copy.

Where the bit lives
-------------------

``continuity_lost`` is ``status_continuity_lost`` in the sequencer, a flop behind the seq region's
gate. A ring write reaches the core as an access of the bridge in the cfg region, and the register
target decodes it in ``cfg_regs``. The RTL patch adds two signals there, built like the counter
clears of release 1.1:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Signal
     - Meaning
   * - ``clear_status``
     - ``regs_req & ~regs_done & acc_write`` with ``acc_address`` 0x02, high in the cycle before
       the edge that takes the write. The sequencer clears the bit at that edge unless a loss or a
       strobe loads it in the same cycle, so a loss at that edge wins.
   * - ``clear_status_soon``
     - ``regs_soon & acc_write`` with ``acc_address`` 0x02, which the top adds to the seq gate's
       enable

The clear is combinational from registers of the cfg region, so no spare flop is needed and the
clock tree stays as it is. Both signals reach the sequencer in the same cycle. In release 1.2's
layout the bridge's and register file's flops sit about 10 to 20 um from the sequencer's status
flop, so the new paths are short.

Clock gate
~~~~~~~~~~

A clear that reaches a closed gate is lost, because the status flop would not see the edge. The
seq gate passes edge ``T`` when its enable was high in the cycle that ends at ``T - 1``. The bridge
raises ``regs_soon`` two edges before ``regs_req`` and holds it until ``regs_done``, and
``acc_write`` and ``acc_address`` are loaded at the edge that raises ``regs_soon``. So
``clear_status_soon`` is high in the cycle before ``clear_status`` and in every later cycle of the
access, and the gate is open at the clear's edge even while the sequencer is idle. This is the
same timing as the ingress and egress terms of the counter clears.

The logic in release 1.2's netlist
----------------------------------

Synthesis gave release 1.2 these nets, which the change joins. Their names come from the
synthesized netlist, so the ECO stage first checks that each is driven by the cell named here.
Every register's output is the flop's QN, and the flops hold the true value.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Net
     - Driver
     - Function
   * - ``u_regs/_0015_``
     - ``u_regs/_0567_`` (AND3)
     - ``regs_req & ~regs_done & ~rst``, the next state of ``regs_done``
   * - ``u_bridge/_0411_``
     - ``u_bridge/_1374_`` (AND3)
     - ``acc_address[7:0] == 0x02``
   * - ``_04977_``
     - ``acc_write`` flop, QN
     - ``~acc_write``
   * - ``_05056_``
     - ``regs_soon`` flop, QN
     - ``~regs_soon``
   * - ``u_seq/_02977_``
     - ``u_seq/_15594_`` (INV of the status flop's QN)
     - ``status_continuity_lost``
   * - ``u_gate_seq/_04_``
     - ``u_gate_seq/_09_`` (AND5)
     - An AND of inverted enable terms, one input of the AND5 ``u_gate_seq/_10_``

The status flop's data input is ``u_seq/_21679_``, an AO32 that computes
``(update & ~rst & lost_q) | (status & ~update)``, where ``update`` is ``lost_q | strobe_q | rst``
(the OR2 ``_11048_``). A core reset therefore clears the bit through both terms. Its B1
input takes ``status & ~clear_status`` in place of ``status``. A loss still sets the bit through
the A terms at the same edge, and a strobe still clears it, so the loss wins as the interface
says.

The seq gate's enable flop takes ``~u_gate_seq/_10_``, and ``_10_`` is an AND of the inverted
terms. Its B input takes ``u_gate_seq/_04_ & ~clear_status_soon``, which adds
``clear_status_soon`` as one more OR term of the enable.

``u_regs/_0015_`` holds ``~rst`` as well as the request terms. A core reset clears the status
flop anyway, so the extra term changes no next state. ``u_bridge/_0411_`` decodes only the low
address byte, as ``cfg_regs`` does in the RTL, because the bridge raises ``regs_soon`` and
``regs_req`` only for addresses 0x0000 to 0x00FF. A write to 0x0102 has no target and answers
with the error response, and it clears nothing.

Spare cells
-----------

Each cell comes from the spare module nearest to the mean position of the pins that it joins,
taken from release 1.2's database. Spare module ``spare_4_1`` (centre 149.7, 48.0 um) lies south of
the sequencer, under the register file's decode, and ``spare_4_2`` (149.4, 78.8 um) north of it.
Each module has one AO22, so the second AO22 comes from ``spare_4_2``, which is also the nearer
module for it.

.. list-table::
   :header-rows: 1
   :widths: 20 30 26 24

   * - Spare
     - Function
     - Inputs
     - Distance to its pins' mean, nearest other module
   * - ``spare_4_1_nand2_0``
     - ``eco_status_open`` = ``~(u_regs/_0015_ & addr02)``
     - ``u_regs/_0015_``, ``u_bridge/_0411_``
     - 5.0 um, ``spare_4_2`` at 26.1
   * - ``spare_4_1_ao22_0``
     - ``eco_status_kept`` = ``status & (eco_status_open | ~acc_write)``, that is
       ``status & ~clear_status``
     - ``u_seq/_02977_`` twice, ``eco_status_open``, ``_04977_``
     - 15.4 um, ``spare_4_2`` at 16.7
   * - ``spare_4_1_nor2_0``
     - ``eco_status_write_soon`` = ``regs_soon & acc_write``
     - ``_05056_``, ``_04977_``
     - 18.6 um, ``spare_4_2`` at 22.0
   * - ``spare_4_1_nand2_1``
     - ``eco_clear_soon_n`` = ``~clear_status_soon``
     - ``eco_status_write_soon``, ``u_bridge/_0411_``
     - 6.7 um, ``spare_5_1`` at 27.8
   * - ``spare_4_2_ao22_0``
     - ``eco_seq_idle_kept`` = ``u_gate_seq/_04_ & eco_clear_soon_n``
     - ``u_gate_seq/_04_``, ``eco_clear_soon_n``, B1 and B2 left on the module's low tie
     - 12.9 um, ``spare_4_1`` at 19.8

``eco_status_kept`` goes to B1 of ``u_seq/_21679_`` and ``eco_seq_idle_kept`` to B of
``u_gate_seq/_10_``. The change joins only nets whose release 1.2 wires lie on M2 and M3, so that
routing them again changes no upper mask. The registers' true ``acc_write`` and ``regs_soon``, the
status flop's QN and ``~(acc_address == 0x02)`` also exist, but their nets reach M5 or above. The AO22 with its A and B pairs on the same ``status`` net is an AND with an OR in front,
which saves a cell. The list of used spares is eco/spares.txt, which the spare check reads.

Version bits
~~~~~~~~~~~~

Version 0x0102 becomes 0x0103, so only bit 0 changes. The loads of ``u_regs/g_version[0]`` move
from the net of the pair's TIELO to the net of its TIEHI, which had no load. The TIELO keeps its
net, now without a load, so that no cell is left with an open output, which sign-off would take
for a removed cell. Both cells and both nets stay dont_touch.

Layers
------

The new wires may use M2, M3 and M4 with their vias V1, V2 and V3, six masks. Those are the layers
that cell pins and short local nets already use near the spares. The 17 nets that are routed again
lose all their old wires, so they must not have had any above M4: in release 1.2 one tie net
(``spare_4_1_low_1``) reaches M4 and the others stay on M2 and M3. M4 and V3 change anyway with the new
wires. A change held to M2, M3, V1 and V2 alone was not tried. M1, V0 (inside the cells), M5 to M9 and V4 to V8 stay as released, and
so do the clock trunk on M6 and M7 and the power grid. The ECO stage gives each changed net the
layer range M2 to M4 and stops if the router leaves it. ``make eco_masks`` compares the ECO's GDS
with release 1.2's, layer by layer, and fails on a change outside these six.

Size
----

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Plan
     - Why
   * - Cells added, removed, moved, resized
     - 0
     - Spares and tie cells only
   * - Spares used
     - 5
     - Two for the clear, three for the gate term
   * - Nets routed again
     - 17, bound 25
     - The six nets of the table above, five new nets, four tie nets whose spare inputs leave them
       (``spare_4_1_low_0`` to ``_2`` and ``spare_4_2_low_2``) and the version bit's two nets. The
       router may also move a few neighbouring wires to make room, so the goal allows half as many
       again
   * - Masks changed
     - 6
     - M2 to M4, V1 to V3

The ECO's sign-off holds these as goals, and its frozen table holds the ports, pins, pin order,
outline, placement, base layers, clock tree and M5 to M9 with V4 to V8 against release 1.2's final
DEF. M1 cannot stand in that table, because the table counts each new V1 via as a change of M1 as
well as of M2. Its landing lies inside the cell's own M1 pin, so the M1 mask does not change, and
``make eco_masks``, which compares the merged shapes of each mask, holds M1 unchanged.

Timing
------

The clear path runs from the cfg region's flops through at most two spare gates and the AO32 to
the status flop, about 40 um of wire in all. Its budget at SS is the period less the setup
uncertainty and the worst skew that the specification allows (941 - 28 - 80 ps, 833 ps), less
about 5% for on-chip variation, and it needs well under 200 ps. The gate term runs from the
``regs_soon`` flop through three spare gates, one AND5 and an inverter to the seq enable flop beside
its gate, about 70 um. The shortest new path, from the ``acc_write`` flop through the AO22 and the
AO32 into the status flop, crosses from the cfg tree to the seq tree and is the one to watch for
hold at FF. On the first routed trial it had 77.5 ps of hold slack at FF and the clear path 280 ps
of setup slack at SS, so no repair is planned. If a path misses, the ECO stage stops rather than add a cell: a buffer from a spare
module would be the only remedy.

ECO flow
--------

``make eco`` runs these steps from release 1.2's final database:

1. Copy ``rtl/``, ``tb/``, ``model/`` and ``design.json`` and apply the patches in eco/, none of
   them fuzzy.
2. Synthesize the patched RTL with the base's script. Its netlist is the reference of the
   equivalence checks, and none of its cells enter the layout.
3. ``flow/eco.tcl``: check the nets above by their drivers, untie the spares' inputs and connect
   them, move the version bit's wire, destroy the wires of each net whose pins changed, and route
   those nets again incrementally on M2 to M4.
4. Extract, time the functional mode at both corners, and stop on any miss, since repair could
   only use spare buffers or wiring and none is planned. Sign-off then times both modes at both
   corners. Check that no cell was added, removed, resized or moved, then check
   antennas and DRC.
5. Write the database, DEF, netlist and SPEF, then the GDS and the views with the base's rules.

The bench patch tests every rule of Status clear on the patched RTL and fails on release 1.2's:
a clear in traffic with the other fields unchanged, a loss at the clear's own edge (the bit reads
1), a strobe at that edge, reads back to back with the write, a clear while the sequencer is idle
and its gate closed, a clear cut by a core reset and by a cfg reset, a write to STATUS in the first
cycle after each reset, a write to 0x0102, and ``ID``. The gate check follows the seq row of the
specification's Clock gating table, which gains the STATUS write.

The own checks then run on the ECO's database: scan shift through every chain, the four-state
reset on the patched RTL and the netlist, the clock report, the floorplan check, the view check,
the gate check on the patched RTL and bench, the equivalence of the final netlist with the patched
RTL, the pin check, the spare check with the used list, the version trial and the mask check.
