Release 1.0
===========

The release figures come from one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 4078973 with an empty build/ and its own HOME, 8 threads, and from
``signoff run signoff/bsync.toml --release`` on the same build afterwards. CI (``.ci/run``) ran
from another clean clone of the same commit at the same time, and passed.

Clean build and sign-off
------------------------

The flow rebuilt everything from the RTL in about 6 minutes (synthesis 22 s, clock trees 80 s,
global routing 40 s, detailed routing 28 s, hold ECO 36 s, finish 25 s, GDS 29 s) and the views in
under a minute. Its final DEF is byte for byte the one that the working build had made, and
sign-off's rebuilt check found the committed abstract and models equal to the fresh ones. The
sign-off command took 4,097 s, slowed by the CI run beside it.

::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  slack        39 of 39 items passed, 1317 s
    PASS  ir           2 of 2 items passed, 3265 s
    PASS  drc          3 of 3 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN bsync (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

Every other check passed: lock, size, design, bench, coverage, structure, placement, grid,
crossings, equivalence, RTL match, LVS, electrical, parasitics, corners, macros, power,
exceptions, clocks, constrained, sdc, routing, gate-level simulation and goals. The project's
checks that ``make signoff`` runs after it all passed:

::

    VIEW CHECK PASS: every figure within 2.0 ps
    SCAN SHIFT PASS
    RESET XCHECK PASS
    RESET XCHECK PASS
    CLOCK REPORT ss PASS
    CLOCK REPORT tt PASS
    CLOCK REPORT ff PASS
    check_floorplan: PASS (0 failures)
    gate_check ...: pass (all twelve runs)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release
     - Whole run of e51f266
   * - Setup at SS, func
     - +34.9 ps
     - +34.9 ps
   * - Hold, worst over modes and corners
     - +15.7 ps (``ho_time[15]``, func, FF)
     - +4.5 ps
   * - Static drop, VDD and VSS
     - 1.49%, 1.50%
     - 3.39%, 3.92%
   * - Power on the workload
     - 46.1 mW
     - 46.0 mW
   * - Cells in the final layout
     - 83,368
     - 77,856
   * - Utilization of the core
     - 58.6%
     - 57.5%
   * - Wire length
     - 500,481 um
     - 496,220 um
   * - Router markers
     - 0
     - 1,105
   * - Mutants caught, all and control
     - 25 of 30, 17 of 20
     - 25 of 30, 17 of 20

The cells and the area grew with the 244 buffers of the hold ECO and the hold repair at 25 ps.

Release bars
------------

``signoff run signoff/bsync.toml --release`` on the same build took 3,494 s. Under the release
bars an open item fails, so the mutation check, which signoff/pending lists, fails there. The record
check compared the run's figures with the runs/signoff.csv that the first run had just written, and
they agreed:

::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  drc          3 of 3 items passed, 3343 s
    FAIL  mutants      1 of 2 items passed, 3470 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL bsync (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults

The other 26 checks passed with the same figures as the first run.

What was not run
----------------

Nothing in the configuration was skipped. frozen, levels and faults have nothing to judge here,
and the kit has no antenna rules. The mutation check stays open in signoff/pending, and fails the
release bars, so the design is not signed off.
