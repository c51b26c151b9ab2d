Slew in the scan enable tree
============================

The fix of the correction word register (commit 7a92749) moved the placement, so we started a
whole ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit 1458da9. Twenty-three
checks had passed when the electrical check failed, and we stopped the run there:

::

    FAIL  electrical   11 of 13 items passed, 1124 s
            fail slew/func/SS: 10 pins over; worst rebuffer1225/A 0.3467 ns (at most 0.32), rebuffer1224/A 0.3466 ns (at most 0.32)
            fail slew/shift/SS: 10 pins over; worst rebuffer1225/A 0.3467 ns (at most 0.32), rebuffer1224/A 0.3466 ns (at most 0.32)
    PASS  slack        39 of 39 items passed, 1137 s

Cause
-----

All ten pins are on one net of the scan enable's buffer tree. An INVx1 (``rebuffer1196``) drives
nine inverters, 18 to 23 fF with the wire. Both modes hold ``scan_en`` by case analysis, at 0 in
func and at 1 in shift, so the router's timer propagates no slew on the tree: on the routed
database it read 21 ps at ``rebuffer1225/A``, and no repair stage saw a miss. Sign-off checks the
slew of every net. With the case lifted, the router's timer reads 355 ps on extracted wires,
close to sign-off's 347 ps. The release 1.0 layout passed the same check, so it was this
placement that brought the tree over the limit.

Fix
---

The ECO stage on the routed database (``flow/hold_eco.tcl``) now lifts the case analysis on
``scan_en``, runs ``repair_design`` on the extracted wires, sets the case again and then repairs
hold as before. Resized cells are legalized with the new ones, and every net that touches a new or
resized cell is routed again. On the layout of commit 95ad958 the repair found 2 slew misses and
added 2 buffers, and hold repair added 479, as it did before the change.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1458da9 (stopped run)
     - 95ad958 (``--only slack,electrical``)
   * - Slew misses at SS
     - 10 pins in each mode, worst 346.7 ps
     - 0
   * - Setup at SS
     - passed
     - +24.1 ps
   * - Hold, worst over modes and corners
     - passed
     - +16.8 ps

The stopped run did not reach the mutation, gate-level, DRC and record checks. The whole run of
the fixed layout is in runs/2026-12-21-signoff.rst.
