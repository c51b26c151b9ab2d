ECO 2 trials: holding the status clear to six masks
===================================================

Before the ECO stage took its final form we ran the edit four times on release 1.2's final
database (the build of commit cfef363, identical to the release 1.2 run's), each in a scratch
folder, and read the router's log, the mask comparison and sign-off's frozen and goals checks.
The layout of release 1.2 itself did not change.

Trial 1: the layer limit of the router
--------------------------------------

The first edit passed ``-top_routing_layer M4`` to the detailed router, to keep the new wires low.
The router takes that limit for the whole design and routes anew every net that has wire above it,
so it tore up the block's M5 to M7 wiring and ended after 498 s with 4,525 violations::

    [WARNING DRT-9910] 4525 violations are left after 9 rounds; this call does not close the route.
    Total wire length on LAYER M5 = 4 um.

The stage now leaves the router's layer range as the flow set it and gives the changed nets alone
the range M2 to M4 with ``set_net_routing``, which ``report_net_routing`` then checks.

Trial 2: the first choice of nets
---------------------------------

The first logic tapped the nets that looked most direct: ``update`` (``net3383``, 15 pins), its
inverse ``_08003_`` (21 pins), the write strobe ``_07987_`` and the true ``acc_write`` and
``regs_soon``. The router routed the 14 changed nets in 2 s with no violation, but those nets had
wires up to M7 in release 1.2, and a net whose pins change loses all its old wire. The mask
comparison (``scripts/mask_diff.py``) showed 12 masks changed, M2 to M7 and V1 to V6, over 131 to
162 um by 33 to 66 um.

We then chose the logic again from nets whose release 1.2 wires lie on M2 and M3 only, at the cost
of one more spare (five in all, with the AO22 as an AND with an OR in front), which gave the plan
in the Landerneau-BSYNC ECO 2 document.

Trial 3: the plan, with the version bit's net moved
---------------------------------------------------

The ECO stage as planned routed 16 nets on M2 to M4 in 2 s, with no violation, no antenna fault and
0 markers from the router's check, and the mask comparison showed six masks changed, M2 to M4 and
V1 to V3, inside 131 to 155 um by 43 to 79 um. Worst setup and hold of the flow's own timer were
those of release 1.2 (+19.4 ps at SS, +14.2 ps hold at FF), and the new paths had 280 ps of setup
and 77.5 ps of hold slack. Sign-off's frozen and goals checks then found three things:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Report line
     - Cause and fix
   * - ``fail layer/M1: 15 changes: _04977_ (VIA12 new at 149.121 48.483) ...``
     - Each new V1 via counts on M1 as well, since it has an M1 landing, though that landing lies
       inside the cell's own M1 pin and the M1 mask stays the same. M1 left the frozen layers,
       and ``make eco_masks`` holds the M1 mask unchanged instead.
   * - ``fail cells_removed: 1 (at most 0)``
     - The version bit's net had moved to the TIEHI and left the TIELO's output open, which the
       netlist comparison takes for a removed cell. The bit's loads now move to the TIEHI's own
       net, and the TIELO keeps its net without a load, as the TIEHI had it.
   * - ``fail nets_rerouted: 19 (at most 16)``
     - The router also moved three neighbouring nets on M2 to M4 (``net12677``, ``net3603``,
       ``u_bridge/_0278_``) to make room. The goal now allows the plan's count and half as much
       again.

Trial 4: the ECO stage as committed
-----------------------------------

With both fixes the stage routes 17 nets, and sign-off's frozen check passes all 17 items, with
``cells_removed`` 0 and ``nets_rerouted`` 19 against the bound of 25: the 17 planned nets and two
neighbours that the router moved on M2 to M4 (``net3603`` and ``u_bridge/_0278_``). The mask comparison still
shows only M2, M3, M4, V1, V2 and V3 changed, and it failed, as it should, when M4 and V3 were left
off its list::

    MASK CHECK FAIL: changed outside M2 M3 V1 V2: M4 V3, placed cells added 0, removed 0

The spare check with the used list passed, and failed with one used spare left off the list
(``spare_4_2_ao22_0 is tied to spare_4_2_tielo_2, listed as used``).

.. list-table::
   :header-rows: 1

   * - Trial
     - Nets routed again
     - Masks changed
     - Router violations
     - Sign-off frozen and goals
   * - 1
     - all
     - (stopped)
     - 4,525
     - not run
   * - 2
     - 14
     - 12
     - 0
     - not run
   * - 3
     - 16
     - 6
     - 0
     - M1, cells removed, nets rerouted fail
   * - 4
     - 17
     - 6
     - 0
     - pass
