First full pass to GDS
======================

The first pass took the design at 32 lags from synthesis through the clock trunk and trees,
routing, fill and the GDS merge, and ran the whole sign-off on it in both modes (``make signoff``,
8 threads; the RTL of commit 9c1ee8e and the flow scripts committed in 9fe0a0c). Every stage ran
in under 80 s; the sign-off itself took 37 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - Synthesis, floorplan, grid, scan swap
     - 17 + 3 + 2 + 3
   * - Global placement, scan stitch, detailed placement
     - 20 + 6 + 18
   * - Clock trunk, trees, shift-mode clock balance
     - 5 + 76 + 14
   * - Global routing, detailed routing, finish
     - 28 + 22 + 17
   * - GDS merge, LEF abstract, Liberty views (SS, FF)
     - 20 + 3 + 15 + 15

Report lines by class
---------------------

From build/signoff-full/report.json of that run. "Pending" means that signoff/pending still held
a row from before routing, which the run then asked to remove because nothing failed under it.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Class
     - Verdict
     - Lines
   * - Setup and hold, func
     - pass
     - setup +34.5 ps at SS, +165.3 at TT, +217.8 at FF; hold +35.2 ps at SS, +23.1 at TT, +12.5
       at FF
   * - Setup and hold, shift
     - fail
     - setup +853 ps at SS; hold -3.1 ps at SS, -4.2 at TT, -1.2 at FF, on 1 to 3 endpoints, all
       into synchronizer first stages (``u_bridge/u_sync_acknowledge/meta_q``,
       ``u_ingress/u_sync_wptr/meta_q[2]``), where scan_clk reaches both ends
   * - Clocks
     - pass
     - clk_core mean arrival 235 ps at SS, skew 65 ps, port skew 42 ps, clock slew 27 ps
   * - Electrical
     - fail
     - one pin over its slew limit in both modes: ``u_gate_seq/u_icg/SE`` 323.3 ps against 320 ps,
       at the end of the scan enable tree
   * - Parasitics
     - fail
     - 20 of 81,994 nets without parasitics at every corner: the ungated branches
       ``clock_free_<region>`` of the trunk
   * - Routing, antenna
     - pass
     - 0 router violations; 496,275 um of wire on M2 to M7, none on M1, M8 or M9; 751,502 vias
   * - Placement, macros, grid
     - pass
     - 77,856 cells, 11,779 um² of cells, 57.5% utilization; every memory legal and on the grid
   * - DRC, LVS
     - pass
     - 0 markers beyond the 33,177 that stock blocks show; LVS clean
   * - Equivalence, RTL match, structure, crossings, power, IR, final-netlist gate simulation
     - not judged
     - the final netlist named a trunk buffer ``clock_free_capture`` like a net, so the netlist
       reader stopped (``Cannot add cell `\clock_free_capture'``)
   * - Bench, coverage, size, goals
     - pass
     - 17 of 17 bench items; 98.95% of lines, 97.93% of branches; 68,566 synthesized cells;
       search 4,170, handover 13, dropped 0
   * - Mutants
     - open
     - 21 of 30 and 15 of 20 caught with the testbench of that commit (25 and 17 with the next)
   * - Record
     - open
     - runs/signoff.csv had no row yet

The project's own checks ran on the same database (``make checks``): all ten scan chains shift a
pattern through, the four-state reset check passes on the RTL and the netlist, and the clock report
reads 272.8 ps of clk_core insertion at SS (210.9 at TT, 178.4 at FF), 31.3 ps of skew, 99.5% of
13,337 clk_core flops behind a region gate, a worst gate enable slack of +424.9 ps at SS (the seq
gate), and 4.5% SLVT cells.

What followed
-------------

The trunk cells were renamed (tap nets ``clock_region_<region>``, branch nets
``clock_branch_<region>``) and the finish stage now stops on any cell that shares a net's name.
Repair keeps a 10% slew margin, and a scan clock stage balances scan_clk into the clk_dfe and
clk_cfg muxes and repairs hold under the shift constraints. Runs of the rebuilt layout with
``--only slack,electrical,parasitics,structure`` and ``--only rtl,crossings,equiv,gatesim,power,ir``
then passed every class but one: setup +34.9 ps and hold +4.5 ps over both modes and all corners,
the final netlist equal to the synthesized one and matching the RTL (722 of 45,249 compare points
on 20,000 random cycles), the crossings as listed, gate-level runs passing on both netlists, and
46.0 mW on the workload. The one class still failing is IR drop: 3.39% on VDD and 3.92% on VSS
against 3%, worst at ``u_predict_1/u_ram``, where the memories draw 31 of the 46 mW.

The router's own checker also reports 1,105 markers that sign-off's routing and DRC checks do not
count: each back-to-back memory pair stands 0.02 um apart, under M4's spacing to wide metal.
Moving the second memory of each pair by 0.072 um cleared them in a scratch run with timing still
met; that change is not in the flow yet.

The clock report on the rebuilt layout reads 244 to 275 ps of insertion at SS and 157 to 182 ps at
FF, 30.7 ps of skew at SS, 99.5% of flops gated, the worst gate enable slack +324 ps at SS (the cfg
gate) and 5.8% SLVT cells (doc/clock_regions.rst).

A second whole run on the rebuilt layout, with ``--record`` (52 minutes beside other jobs), wrote
runs/signoff.csv. Every check passed in it except two, which stay open: ir (3.389% on VDD,
3.922% on VSS) and mutants (25 of 30). The recorded figures include setup +34.9 ps, hold +4.5 ps,
68,566 synthesized cells, 11,799 um² of placed cells, a 36,894 um² die and 46.0 mW.

