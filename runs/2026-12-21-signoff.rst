Whole sign-off of commit 59b0e2e
================================

After the correction word fix (7a92749) and the slew ECO (95ad958), we ran
``make signoff SIGNOFF_ARGS=--record`` once in a fresh clone of commit 59b0e2e, with an empty
build/ and its own HOME, at 8 threads. Other jobs shared the machine (DRC runs with other seeds,
and CI for part of the time). The run took 65 minutes: the flow rebuilt everything from the RTL in
about 5 minutes, the sign-off command took 3,284 s, and the project's checks the rest. Its final
DEF is byte for byte the one that the working build had made from the same scripts.

Result
------

::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  electrical   13 of 13 items passed, 846 s
    PASS  slack        39 of 39 items passed, 861 s
    PASS  drc          3 of 3 items passed, 2980 s
    PASS  gatesim      24 of 24 items passed, 3034 s
    OPEN  mutants      1 of 2 items passed, 3141 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  ir           2 of 2 items passed, 3262 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN bsync (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

Every other check passed: lock, size, structure, design, placement, bench, coverage, grid,
crossings, equivalence, LVS, parasitics, corners, exceptions, clocks, constrained, sdc, RTL
match, routing, macros, power and goals. The gate-level runs passed with the testbench that now
checks every output in every cycle, on the synthesized and the final netlist. The project's checks
that ``make signoff`` runs after it all passed:

::

    VIEW CHECK PASS: every figure within 2.0 ps
    equivalence_final 30 s exit 0
    SCAN SHIFT PASS
    RESET XCHECK PASS
    RESET XCHECK PASS
    CLOCK REPORT ss PASS
    CLOCK REPORT tt PASS
    CLOCK REPORT ff PASS
    check_floorplan: PASS (0 failures)
    gate_check ...: pass (all twelve runs)

The final netlist's equivalence proof ended "EQUIVALENT (exit 0)", with ``scan_en`` held at 0 and
the eleven memories compared at their pins. It covers the 722 compare points that sign-off's RTL
match left to random cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - 59b0e2e
     - Release 1.0 (4078973)
   * - Setup at SS, func
     - +24.1 ps
     - +34.9 ps
   * - Hold, worst over modes and corners
     - +16.8 ps (``u_filter`` into ``u_track`` at FF, an estimate)
     - +15.7 ps
   * - clk_core insertion at SS, skew
     - 279.5 to 306.7 ps, 27.2 ps
     - 255.7 to 283.1 ps, 27.4 ps
   * - Static drop, VDD and VSS
     - 1.50%, 1.50%
     - 1.49%, 1.50%
   * - Power on the workload
     - 46.2 mW
     - 46.1 mW
   * - Cells synthesized, in the final layout
     - 68,583, 84,022
     - 68,566, 83,368
   * - Utilization at the floorplan, routed
     - 52.1%, 58.9%
     - 52.0%, 58.6%
   * - Wire length
     - 506,555 um
     - 500,481 um
   * - Global routing overflow
     - 4 gcell edges, each with free tracks
     - 3 gcell edges
   * - Router markers, sign-off DRC
     - 0, 0 (37,671 stock markers not judged)
     - 0, 0 (37,600)
   * - Mutants caught, all and control
     - 25 of 30, 17 of 20
     - 25 of 30, 17 of 20

The new placement puts the sequencer's region latest before balancing, so every region is brought
to a later target and insertion grows by 24 ps, which leaves 43 ps under the cap. Setup lost
11 ps, and its worst path still lies inside the sequencer (``g_carrier[1].pair_low`` to
``load_doppler``). The hold ECO added 479 buffers where release 1.0 needed 244.

What was not run
----------------

Nothing in the configuration was skipped. frozen, levels and faults have nothing to judge here,
and the kit has no antenna rules. The release bars were not run, because the mutation check is
open and would fail them, so no release 1.1 is made. DRC with other seeds is in
runs/2026-12-21-drc-windows.rst.
