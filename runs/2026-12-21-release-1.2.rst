Release 1.2: re-spin with fixed pins, spare cells and tie-cell version bits
===========================================================================

Release 1.2 builds ECO 1's counter clears into the RTL and lays the block out again from it, with
release 1.1's pins placed from a file, 834 spare cells and an ``ID`` version field in tie cells.
We ran ``make signoff SIGNOFF_ARGS=--record`` once in a fresh clone of commit f3f5125, with an
empty build/, at 8 threads. CI and three DRC runs with other seeds shared the machine for part of
the time. The whole run took 3,098 s: the build to GDS and views 374 s, the sign-off 2,628 s, and
the project's checks the rest. Its final DEF is byte for byte that of a working build of the same
commit, whose views were committed before the run.

Sign-off
--------

::

    PASS  slack        39 of 39 items passed, 730 s
    PASS  rtl          7 of 7 items passed, 1820 s
            note: not a full proof: 721 of 45249 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 2088 s
    PASS  drc          3 of 3 items passed, 2468 s
            note: 37903 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  gatesim      24 of 24 items passed, 2511 s
    OPEN  mutants      1 of 2 items passed, 2619 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN bsync (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

Every check passes but the mutation check, as in release 1.1. The same five mutants survive at
the same lines (numbered 13, 14, 20, 21 and 28 in the check's list): the
ring's soon term held (13), a snapshot load term (14), the wipeoff gate held open (20), the lag
generator's countdown branch (21) and the lag wrapper's read enable (28). signoff/pending and
tb/README.rst give their causes. The rebuilt check holds the committed views, which came from a
build of the same commit in the working tree, equal to this run's.

The project's checks all passed::

    VIEW CHECK PASS: every figure within 2.0 ps
    PIN CHECK PASS
    equivalence_final 22 s exit 0
    version_trial 21 s exit 0
    SCAN SHIFT PASS
    RESET XCHECK PASS
    RESET XCHECK PASS
    CLOCK REPORT ss PASS
    CLOCK REPORT tt PASS
    CLOCK REPORT ff PASS
    check_floorplan: PASS (0 failures)
    gate_check ...: pass (all twelve runs)
    spare_check: largest distance from a cell centre to the nearest module centre: 23.83 um
    SPARE CHECK PASS

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (677a2f2, runs/2026-12-21-eco1.rst)
     - Release 1.2 (f3f5125)
   * - Verdict
     - SIGNOFF OPEN, 29 passed, mutants open
     - SIGNOFF OPEN, 28 passed, mutants open
   * - Setup at SS (func)
     - +28.0 ps
     - +28.4 ps
   * - Hold, worst over modes and corners
     - +17.9 ps
     - +14.5 ps
   * - clk_core insertion at SS, skew
     - 248.7 to 275.8 ps, 27.1 ps
     - 249.1 to 281.0 ps, 31.9 ps
   * - Worst gate enable slack at SS and FF
     - +213 and +538 ps
     - +251 and +566 ps
   * - Gated share
     - 99.5% of 13,337
     - 99.0% of 13,409
   * - Static IR drop, VDD and VSS
     - 1.50% and 1.50%
     - 1.49% and 1.50%
   * - Power on the workload
     - 46.3 mW
     - 46.6 mW
   * - Cells synthesized, in the final layout
     - 68,920, 86,198
     - 68,927, 85,087
   * - Spare cells
     - none
     - 834 in 36 modules, 76 flops
   * - Routed utilization
     - 59.3%
     - 59.3%
   * - DRC, markers judged (stock markers not judged)
     - 0 (38,510)
     - 0 (37,903)

Skew rose by 4.8 ps, because the latest sink at SS is now a sequencer flop at 281.0 ps, in the
middle of the block where the sequencer moved, while the earliest stayed at 249 ps. The worst
gate enable moved from the seq gate to the replica gate and gained 38 ps.

Pins
----

scripts/pin_file.py wrote flow/pins.txt from release 1.1's abstract (views/bsync.lef of commit
677a2f2): 263 signal pins and 22 M9 supply straps. The abstract has no other pins, so the plan's
figure of 265 signal pins was wrong (DR-24). The floorplan placed every port from the file, and
``make pin_check`` found the built abstract equal to it to the nanometre. Seen to fail:

- pin_check on a copy of release 1.1's abstract with ``cfg_in_data[0]`` moved one M5 track
  (0.048 um): ``cfg_in_data[0]: x 129.468 in the abstract, 129.420 in flow/pins.txt``,
  ``PIN CHECK FAIL``, exit 1. On a copy with one VDD strap moved 0.1 um: two lines, one for each
  side, and ``PIN CHECK FAIL``.
- The floorplan stage on a file with ``scan_en`` left out (``port scan_en has no line in ...``),
  with an extra port ``spare_out`` (``... lists spare_out, which the netlist does not have``) and
  with a pin height that puts the shape off the die edge (``pins off their place``), each exit 2.

Spare cells
-----------

The stage put the 35 grid modules on the 7 by 5 grid, moved 13 of them off memories, halos or
the 5 um bands in front of memory pins, and added one, ``spare_a0``, east of the tracking memory,
where the grid left the rows 28.6 um from the nearest module (DR-25). The largest distance from a
cell centre to a module centre is now 23.8 um on the final layout. Repair left every spare cell
and every net on it as inserted, and detailed placement moved spares by 2.5 um at most. Seen to
fail (``make spare_check`` on copies of the final database of a working build):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Copy
     - Output
   * - ``spare_3_2_nand2_0/Y`` wired to a logic input
     - ``FAIL: spare_3_2_nand2_0/Y drives 1 loads on spare_fix_net``, ``SPARE CHECK FAIL``
   * - An input of that cell moved off its tie
     - ``... /B is on net8846, which is not driven by a tie cell alone``
   * - ``spare_3_2_nand2_0`` deleted
     - ``module 3_2 has no nand2_0`` and three more faults
   * - Module ``spare_a0`` moved 100 um west
     - 23 location faults and ``largest distance ... 29.47 um``, 25 faults
   * - An inverter input put on bit 0's open TIEHI net
     - ``version bit 0: both tie cells drive loads, where the unused one must have none``

The floorplan and scan check passed with the 76 spare flops off the chains, and failed on a copy
of the placed DEF with one functional flop's SI cut from chain 0 (``scan chain 0 does not end on
scan_out[0]`` and two more failures).

Version trial
-------------

``make version_trial`` moved bits 0 and 15 to the other tie cell of their pairs on a copy of the
final database (version 0x8103, two wires moved, no cell changed) and proved the copy's netlist
equal to the RTL with ``VERSION`` 0x8103, in 25 s. Its first form used the register hints of the
release's own synthesis, whose cfg_regs no longer matched the changed RTL, and the proof ended
without an answer after 1,193 s with 425 registers unpaired, so the target now synthesizes the
changed RTL for its hints. With ``VERSION_TRIAL_NETLIST_FROM=unchanged`` the unchanged netlist
against the 0x8103 RTL ended without an answer at the 1,214 s budget, exit 2, so the target
fails.

Not run
-------

- ``signoff run --release``, because the verdict is not SIGNOFF PASS.
- DRC on the windows that no seed drew. Seeds 1 to 13 ran on this layout beside the run and
  checked 274 of the 384 windows together with the default one, with 0 markers judged
  (runs/2026-12-21-drc-windows-1.2.rst).
