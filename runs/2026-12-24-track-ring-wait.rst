Tracking memory accesses that wait for a filter job
===================================================

Commit b7a6344 adds tracking memory steps to the testbench run ``ring_collide``. The RTL, the
model, the flow and the sign-off configuration are release 3.3's, so main still builds release
3.3. One
``make signoff SIGNOFF_ARGS=--record`` from a clean clone of that commit built the block from the
RTL to GDS and signed it off as level ``bsync_l48``, the sign-off command itself taking
2,972 s at 8 threads::

    PASS  coverage     3 of 3 items passed, 322 s
    PASS  bench        18 of 18 items passed, 367 s
    PASS  slack        39 of 39 items passed, 488 s
    PASS  drc          3 of 3 items passed, 2351 s
    PASS  mutants      2 of 2 items passed, 2857 s
    PASS  gatesim      24 of 24 items passed, 2961 s
    SIGNOFF PASS bsync_l48: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The gap
-------

The filter registers the tracking memory's address and write data for the next cycle: a job's
own access first, otherwise the ring's fields when a ring access starts. The bridge sets those
fields two cycles before it raises the request, so a register that took them in every idle cycle
but the starting one would still hold the right address whenever the cycle before the start was
idle. The start follows a busy cycle only when a ring access waits for a filter job whose last
step reads or writes the memory. The initialization after a load writes words 8 to 17 in ten
consecutive cycles, and the delay adjustment at the end of a dwell ends with a write. An update
ends with three cycles without an access. No run sent a tracking memory access during an
initialization or an adjustment, so such a register, planted as
tests/cases/bench/track_ring_start.patch, passed every run: a read that waited returned word 17,
and a write that waited wrote word 17's own value back and never reached its word.

The interface says the filter owns the memory during an update, an initialization or an
adjustment, and that a ring access waits until it ends. A read or write of a word that the job
does not touch therefore has one right outcome, which the model already gives.

The new steps
-------------

``ring_collide`` now measures an idle read's edge window (101 edges, answered after 10 clk_cfg
cycles) and then steps a strobe across it, four edges at a time from 26 edges before the request
edge to 12 before the window's end. Each of the 29 steps makes a read of word 0 or 2 and a write
of a free word (40 to 68, a new value each), each with its own strobe. The written words are read
back while the last load's dwell runs. Two more accesses are aimed at a delay adjustment: a read
of word 1 at the end of that dwell (``CONTROL.dwell`` at 1) and a write of word 69 at the end of
the run's last dwell, read back after it. tb/README.rst gives the aim and its limits. The run's
simulated time grows from 88 us to 126 us.

On the RTL the run passes in both simulators, Verilator and the gate check's four-state
simulator, and the log shows the accesses that waited::

    tracking memory at a load, strobe 22 edges from the request edge: read answered after 11 cycles, write after 11
    tracking memory at a load: 29 steps in a window of 101 edges, 3 reads and 2 writes answered after more than 10 cycles
    tracking memory read at the delay adjustment: request -31 edges from the search's end (gap 2 words), answered after 11 cycles
    tracking memory write at the delay adjustment: request -31 edges from the search's end (gap 0 words), answered after 11 cycles

On the RTL with the planted register it fails eight times, at the reads and read-backs of the
steps at 18, 22 and 26 edges and at both adjustment accesses::

    BENCH FAIL t=79430.370 ns: read of 4002: opcode 81 data 0000000000000200, expected opcode 81 data 0000060204000000 (or 0000000000000000) under mask ffffffffffffffff
    BENCH FAIL t=80160.370 ns: read of 4000: opcode 81 data 0000000000000200, expected opcode 81 data 000100042000fffd (or 0000000000000000) under mask ffffffffffffffff
    BENCH FAIL t=96390.370 ns: read of 4033: opcode 81 data 0000000000000000, expected opcode 81 data 0000000cc0de000b (or 0000000000000000) under mask ffffffffffffffff
    BENCH FAIL t=102460.370 ns: read of 4001: opcode 81 data 0000011200001600, expected opcode 81 data 000000000001ffff (or 0000000000000000) under mask ffffffffffffffff
    BENCH FAIL t=123660.370 ns: read of 4045: opcode 81 data 0000000000000000, expected opcode 81 data add500000000001d (or 0000000000000000) under mask ffffffffffffffff
    BENCH FAIL 8 errors

Results
-------

The lock check found no locked copy to compare with from the clone under /var/cache, so it was
not applicable there. A
``signoff run signoff/bsync_l48.toml --only lock`` in the working checkout of the same commit
passed it (3 of 3 items).

The flow took about 4 minutes from the RTL to the views, and its final DEF (digest
9794342a...) is byte for byte release 3.3's, so every layout figure is release 3.3's: setup
+19.3 ps at SS, hold +20.7 ps at FF, power 37.61 mW and leakage 1.484 mW on the workload. Every
project check of ``make signoff`` passed (exit 0), among them the gate check on the RTL and on
the final netlist, all twelve runs each.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.3 (f9bc69b)
     - b7a6344
   * - ``ring_collide`` simulated time
     - 88 us
     - 126 us
   * - Simulation time of all runs in the bench check (``rtl_simulation_s``)
     - 25.2 s
     - 17.7 s
   * - Mutants caught with the gate check as an extra bench, all and control logic
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20 (survivors 15, 21, 29 and 94, 101, 103)
   * - Lines and branches, testbench alone
     - 99.1%, 98.3%
     - 99.1%, 98.3%
   * - Netlist simulations (sign-off ``gatesim``)
     - all passed
     - all passed; ``ring_collide`` on both netlists from all four starts logs the same 29
       steps and waits as on the RTL

``signoff run signoff/bsync_l48.toml --release -j 8 --out build/signoff-release`` on the same
build (2,868 s) ends as release 3.3's did, in SIGNOFF FAIL on the mutation bar alone::

    FAIL  mutants      1 of 2 items passed, 2721 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The survivors by the testbench alone are 14, 15, 20, 21 and 29, as before.

The bench time fell although the run grew. The simulator's speed follows the machine's load
(tb/README.rst), which neither run measured. The mutation check draws its own mutants, and the planted register is not
among them, so its figures do not move.

Not checked
-----------

- The aim at the adjustment rests on two latencies that a probe measured on the RTL and that
  the interface does not give. A design that moves either could leave both accesses outside the
  adjustment and still pass, since the run checks only the aim.
- No access during a job goes to a word that the job itself writes, and no ring write meets a
  filter update (tb/README.rst, Known weaknesses).
