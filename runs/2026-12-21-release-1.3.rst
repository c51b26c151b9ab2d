Release 1.3: ECO 2, the status clear in metal
=============================================

Release 1.3 makes ECO 2 (Landerneau-BSYNC ECO 2: status clear in metal) on release 1.2's routed
database. We ran ``make signoff SIGNOFF_ARGS=--record`` once in a fresh clone of commit 84f5894,
with an empty build/, at 8 threads. It rebuilt release 1.2 from its RTL, signed it off and ran
its checks, then applied the patches, synthesized the patched RTL, ran the ECO stage, and signed
off the ECO and ran its checks. DRC runs with other seeds shared the machine. The whole run took
4,485 s: release 1.2's build 205 s and sign-off 2,076 s, the ECO's build 46 s and sign-off
1,814 s, and the two sets of checks the rest. Both final DEFs are byte for byte those of the
working build, on whose ECO layout the DRC seeds ran. Commit c2dcf0f hands off that build's timing
models. Those committed in daa21d9 came from the trial layout before the version bit's loads moved
(runs/2026-12-21-eco2-trials.rst), and the rebuilt check passed them within its 1%. The abstract
and the spare table were already the final ones.

An earlier run of the same commit in a clone in another folder gave the same
figures and verdicts, except that sign-off's lock check had no lock files to compare there and
was not applicable, so each level counted one check fewer. This run's clone sits beside the
checkout, where the lock check compares the locked limits and passes.

Sign-off of release 1.2
-----------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed, 584 s
    PASS  rtl          7 of 7 items passed, 1571 s
            note: not a full proof: 721 of 45249 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 1583 s
    PASS  drc          3 of 3 items passed, 1906 s
            note: 37903 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  gatesim      24 of 24 items passed, 1993 s
    OPEN  mutants      1 of 2 items passed, 2067 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN bsync (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

Release 1.2's verdict is unchanged: the same 28 checks pass, the same five mutants survive at the
same lines, and every figure equals that of its own run (commit f3f5125). Its project checks all
passed, as in that run.

Sign-off of release 1.3
-----------------------

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       17 of 17 items passed, 283 s
    PASS  slack        39 of 39 items passed, 462 s
    PASS  rtl          7 of 7 items passed, 1354 s
            note: not a full proof: 719 of 45249 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 1555 s
    PASS  drc          3 of 3 items passed, 1652 s
            note: 37909 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  gatesim      24 of 24 items passed, 1789 s
    OPEN  mutants      1 of 2 items passed, 1804 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN bsync_eco (not signed off): 29 passed; open: mutants; not applicable: antenna, levels, faults, record

Every check passes but the mutation check, as for release 1.2. The frozen check holds ports, pins,
pin order, outline, placement, base layers, the clock tree and M5 to M9 with V4 to V8 unchanged
against release 1.2's final DEF, and the goals hold no cell added, removed, moved or resized and
19 nets routed again against a bound of 25. The 19 are the plan's 17 and two neighbours that the
router moved on M2 to M4 (``net3603`` and ``u_bridge/_0278_``). The equivalence check proves the
ECO's netlist equal to the synthesized patched RTL, and the RTL check matches it to the patched
RTL, with 719 points on random cycles where release 1.2 had 721. The gate-level runs on the ECO's
netlist read ``ID`` as 0x4253594E43000103. The mutation check draws the same mutants from the
patched RTL and the same five survive, with the same three in control logic, so the class stays
open with release 1.2's cause (signoff/pending). The default seed's DRC windows hold 37,909 stock
markers where release 1.2's held 37,903, none judged.

The project's checks on the ECO's database all passed::

    VIEW CHECK PASS: every figure within 2.0 ps
    PIN CHECK PASS
    equivalence_final 18 s exit 0
    version_trial 17 s exit 0
    SCAN SHIFT PASS
    RESET XCHECK PASS
    RESET XCHECK PASS
    CLOCK REPORT ss PASS
    CLOCK REPORT tt PASS
    CLOCK REPORT ff PASS
    check_floorplan: PASS (0 failures)
    gate_check ...: pass (all twelve runs, idle_access,status_clear among them)
    spare_check: largest distance from a cell centre to the nearest module centre: 23.83 um
    SPARE CHECK PASS
    MASK CHECK PASS: changes only on M2 M3 M4 V1 V2 V3

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup at SS, func and shift
     - +28.4 and +894.5 ps
     - +28.4 and +894.5 ps
   * - Setup at FF, func
     - +228.3 ps
     - +228.3 ps
   * - Hold at FF, func and shift
     - +14.5 and +17.2 ps
     - +14.5 and +17.0 ps
   * - Hold at SS, func and shift
     - +45.2 and +49.4 ps
     - +45.2 and +49.4 ps
   * - clk_core insertion, SS, TT, FF
     - 249.1 to 281.0, 194.1 to 219.1, 161.8 to 186.2 ps
     - the same
   * - Skew at SS, TT, FF
     - 31.9, 25.0, 24.4 ps
     - the same
   * - Worst gate enable slack at SS and FF
     - +250.6 and +565.9 ps (replica gate)
     - the same, and the same per-region table
   * - Gated share of clk_core flops
     - 99.0% of 13,409
     - the same
   * - SLVT share
     - 4.3% of 85,087 cells
     - the same
   * - Static IR drop, VDD and VSS
     - 1.49% and 1.50%
     - 1.49% and 1.50%
   * - Power on the workload
     - 46.59 mW
     - 46.59 mW
   * - Cells in the final layout
     - 85,087
     - 85,087
   * - Cells synthesized (reference of the equivalence checks)
     - 68,927
     - 68,748 (the patched RTL; none enter the layout)
   * - Frozen figures: cells added, removed, moved, resized
     - not applicable
     - 0, 0, 0, 0
   * - Nets routed again
     - not applicable
     - 19
   * - Spare cells used
     - none
     - 5: ``spare_4_1_nand2_0``, ``spare_4_1_nand2_1``, ``spare_4_1_nor2_0``,
       ``spare_4_1_ao22_0``, ``spare_4_2_ao22_0``
   * - Masks changed (``make eco_masks``)
     - not applicable
     - 6: M2, M3, M4, V1, V2, V3
   * - Wire length, vias
     - 508,388 um, 785,780
     - 508,581 um, 785,908
   * - ``ID``
     - 0x4253594E43000102
     - 0x4253594E43000103

The mask comparison, from the ECO's checks::

    layer  gds    status   shapes added  removed  area (um2)  box (um)
    M1     19/0   same     0             0        0.0000      -
    M2     20/0   changed  49            22       0.4220      131.099 43.236 155.345 79.272
    M3     30/0   changed  73            12       2.5229      131.112 43.231 155.034 79.277
    M4     40/0   changed  29            1        1.2719      131.137 45.408 155.045 77.256
    M5-M9         same     0             0        0.0000      -
    V0     18/0   same     0             0        0.0000      -
    V1     21/0   changed  18            13       0.0100      139.176 47.358 155.340 79.038
    V2     25/0   changed  89            25       0.0369      131.112 43.236 155.034 79.272
    V3     35/0   changed  61            2        0.0272      131.148 45.408 155.034 77.256
    V4-V9         same     0             0        0.0000      -
    cells         same     0             0
    MASKS CHANGED 6: M2 M3 M4 V1 V2 V3

What was not run
----------------

``signoff run --release`` was not run, since both levels leave the mutation check open. DRC with
other seeds is recorded in runs/2026-12-21-drc-windows-1.3.rst.
