Release 3.1: the testbench at the interface's limits, and port hold on the short branches
=========================================================================================

Release 3.1 is commit 98ab6e2. It has release 3.0's RTL with ``ID`` 0x4253594E43000301, a
testbench that drives the interface's delay and field limits, the clock gate check counted by the
mutation and coverage checks, and a flow whose hold repair no longer charges the port paths'
longest branches. One ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of that commit
built it from the RTL to GDS (about 6 minutes) and signed it off as level ``bsync_l48``, the
sign-off command itself taking 4,824 s at 8 threads while a CI run and a mutation trial shared
the machine::

    FAIL  gatesim      23 of 24 items passed, 4268 s
            fail final/test=long_delay,delay_limits: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
    PASS  mutants      2 of 2 items passed, 4805 s
            note: all: 80.0% by the design's own bench alone, which is what binds at a release
    figures: bench_search_cycles=4202 bench_handover_cycles=13 bench_dropped_samples=0 synth_cells=74571
      ... power_mw=37.512 period_ns=0.888 setup_slack_ns=0.018881 hold_slack_ns=0.016867
    SIGNOFF FAIL bsync_l48 (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, levels, faults, record

Every other check passed, the mutation check for the first time. The failure is a time-out, not a
mismatch: on the final netlist the netlist simulation runs at about 0.8 us of simulated time a
second (the synthesized netlist at about 5), and ``long_delay,delay_limits`` covers 1.15 ms, so
it needs about 24 minutes where ``patience`` = 4 gave 20. The same run passed on the synthesized
netlist from all four starts. A repeat of the check's own command for seed 1 on the final netlist
(``final/run.test=long_delay,delay_limits.seed1.log.cmd``), run by hand without the time limit
while a CI run shared the machine, ended in BENCH PASS after 1,632 s (0.72 us a second)::

    [67922.432 ns] handover beam 7: strobe at edge 76466, loaded word 2281, delays 262400 262400 262400 131071, dwell from block 259
    [1140138.920 ns] update 2 slips -8 -8 2 2, delay states 262369 3 262425 131066
    BENCH PASS
    - Verilator: $finish at 1ms; walltime 1631.901 s; speed 724.672 ns/s

``patience`` is now 8, which gives each netlist run 40 minutes; no whole sign-off has run with
it, and seeds 2 and 3 and the all-ones start were not repeated.

Since the verdict is not SIGNOFF PASS, ``signoff run --release`` was not run on this build. It
would fail its mutation bar in any case, because the testbench alone catches 24 of 30 and the
release counts no extra bench.

What changed and why
--------------------

**Testbench.** Two runs join existing ones in the same simulation, so the bench keeps twelve.
``delay_limits`` (after ``long_delay``) loads a delay of 262,400 samples on three carriers with
codes longer than the delay, searches and tracks there with every gain at the other end of its
range. ``delay_ceiling`` (after ``search_window``) takes every entry field to its top, uses the
shortest codes with a wrapped delay, and follows the countdown of a delay of 2^20 - 2 for 16
blocks. tb/README.rst gives each field's range and what every run drives. One independent review
of that table found fourteen cases (doc/design_review.rst, DR-69 to DR-82): two are fixed in the
runs, two in the text, one needs no change, and the rest stay open with their reasons.

**Survivors.** The check's rows for the 48-lag draw, before the new runs and without the gate
check (release 3.0's RTL and bench, ``signoff run --only mutants`` on ef73825)::

    14,all,survived,,"rtl/cfg_bridge.sv:255: u_bridge.regs_soon stuck at 1 in '{track_soon, lag_soon, predict_soon, capture_soon, regs_soon} <= 5'd0;', in the logic of u_bridge.regs_soon"
    15,all,survived,,"rtl/replica_lfsr.sv:143: u_replica.g_carrier[2].u_lfsr.load_delay[18] stuck at 0 in '21'd0 - {1'b0, load_delay}', in the logic of u_replica.g_carrier[2].u_lfsr.load_position (Yosys's $sub, pin B, bit 18 of 20)"
    20,all,survived,,"rtl/bsync_clock_gate.sv:26: 'enable_q | rst' stuck at 1, in the logic of u_gate_wipeoff.gated_clock"
    21,all,survived,,"rtl/lag_generator.sv:72: bit 2 of the value after 'if (&count) begin' stuck at 0 in 'if (negative) begin', in the logic of u_search.g_generator[0].u_generator.sr1 (Yosys's $mux, pin B, bit 2 of 14)"
    29,all,survived,,rtl/bsync_mem_lag.sv:49: u_lag_2.read_q stuck at 1
    94,control,survived,,"rtl/cfg_bridge.sv:102: u_bridge.ring_state[1] stuck at 1 in 'end else if (!acknowledge_ring) begin', in the logic of u_bridge.ring_state (Yosys's $mux, pin B, bit 1 of 2)"
    101,control,survived,,"rtl/track_filter.sv:416: '!acc_write' stuck at 1, in the logic of u_filter.job"
    103,control,survived,,"rtl/lag_search.sv:136: u_search.g_lane[0].u_lane.replica_load inverted as the condition of 'snap_carrier <= next_carrier;', in the logic of u_search.snap_carrier"

Each was traced again with probes in a copy of the bench and by running the RTL and the check's
mutated netlist side by side, every output compared in every cycle (tb/README.rst, Known
weaknesses). Release 3.0's record read survivor 15 as a bit of the replica's load delay that no
delay of the bench sets. It is narrower: the check clears the bit only where ``replica_lfsr``
forms ``load_position``, which only a snapshot taken at the loaded word records, the same load
term that survived at 32 lags. The check's mutant 15 passes ``long_delay,delay_limits``, while a
hand-made copy that clears the bit in the whole load delay fails it at ``PEAK_2``. 14 and 101 move
only latencies that the interface leaves free (one edge on ``dmd_*`` or a ring response, one or two
edges on the correction words); 20, 21, 29, 94 and 103 change no output. The gate check catches 14
and 20 at the first edge where their gate must be closed, so with it as an extra bench the check
passes. No survivor led to an RTL change, and no run found a fault in the RTL or the model.

**Port paths.** Release 3.0's worst sign-off path, ``corr_ready`` into ``u_corr_out/corr_valid``
at +6.8 ps, carried two hold buffers after the input buffer and two at the register's D pin,
which only the short branch through ``u_corr_out/_2261_``'s other input needed. Hold repair puts
its buffers next to the pin that misses, which on a port whose paths meet again is a point that
the longest path shares. flow/port_hold.tcl takes every hold buffer off the input port paths that
lie within 10 ps of the 40 ps port margin, and puts the hold back, one buffer at a time, on the
latest pin of each path that then misses hold and has setup to spare. It runs after hold repair at
global route and again in the hold ECO on routed wires. On release 3.0's database at global
route it moved 4 buffers to 55 places and took the worst ``corr_ready`` path from +17.4 to +60.0
ps in the flow, hold at 25 ps.

**Layout moves.** With ``ID`` 0x0301 the synthesized netlist is numbered anew and the layout came
out differently. Two weaknesses of the flow showed:

- The hold ECO repaired shift-mode hold in a session that had only shift mode loaded. Four
  buffers on ``u_ingress/rest_q[36]``'s D pin (183 ps at SS), for a shift path from the FIFO's
  storage, took func setup at SS to -10.1 ps, and the leakage stage refused the database. The
  hold ECO now loads func and shift together, as the leakage stage does, so its repair keeps func
  setup; it also repairs func hold to the ECO margin on routed wires.
- Clock balancing rounded each leg to the nearest step of 22 ps. Legs ended up to half a step
  past the latest region, and the seq region, whose sinks spread over 26 ps, reached 349.7 ps at
  SS against the 350 ps cap. Legs now stop at the last whole step below their target: 283.2 to
  325.4 ps at SS in the flow, skew 42.1 ps.

.. list-table:: Flow runs on the 0x0301 netlist (flow figures, SS func setup, FF hold, clk_core at SS)
   :header-rows: 1

   * - Flow
     - Setup after the hold ECO
     - Port paths (flow)
     - Hold at FF
     - clk_core insertion
   * - Release 3.0's flow with port hold at global route (the last column from the next run,
       whose tree was the same)
     - -10.1 ps, leakage stage stopped
     - not reached
     - not reached
     - 285.9 to 349.7 ps
   * - Both modes in the hold ECO, port hold at 40 ps
     - +23.8 ps
     - +36.3 ps (``corr_word[56]``, two hold buffers left after routing)
     - +14.7 ps
     - 284.0 to 326.5 ps
   * - Port hold within 10 ps of the margin (release 3.1)
     - +23.0 ps
     - +40.1 ps
     - +17.8 ps
     - 283.2 to 325.4 ps

The second row's two hold buffers on ``corr_ready`` into ``u_corr_out/corr_word[56]`` were added
when that endpoint still had more than 40 ps, and the hold ECO's routing then took it under, hence
the 10 ps.

Results
-------

**Checks.** The project checks on the run's database, from the same ``make signoff``: the view check (every figure within 2.0 ps), the pin check against flow/pins_l48.txt (263 pins, no
difference), the final netlist's equivalence proof (45 s), the version trial (0x8103, three bits
moved, proved), scan shift through all ten chains, the four-state reset on RTL and netlist, the
clock report at SS, TT and FF (the SLVT line now against 11% too), the floorplan check (52.05% at
the floorplan), the spare check and the gate check on the RTL, all twelve runs, passed.
The gate check on the final netlist passed all twelve runs, ``long_delay,delay_limits`` among
them. ``make signoff``'s own release targets step stopped on a folder clash with a second
``make release_targets`` started by hand on the same build; that second run passed: 37.512 and
40.541 mW against 43.0 mW, 1.481 and 1.479 mW of leakage against 1.49 mW, and 1.50% SLVT
(1,369 of 91,496 cells) against 11.0%. ``make signoff`` therefore ended with an error.

.. list-table:: Mutation check against release 3.0
   :header-rows: 1

   * - Run
     - All mutants
     - Control logic
   * - Release 3.0 (e4fc90e), testbench alone
     - 25 of 30
     - 17 of 20
   * - Release 3.1 (98ab6e2), with the gate check as an extra bench
     - 27 of 30 (survivors 15, 21, 29)
     - 17 of 20 (survivors 94, 101, 103; 3 others proved equivalent)
   * - Release 3.1, testbench alone, as ``--release`` counts it
     - 24 of 30 (the check's own note on the run above); the release run itself was not run
     - 17 of 20

.. list-table:: Coverage and testbench time
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 3.1
   * - Lines, branches (testbench alone)
     - 98.7%, 97.8% (this session's trial of release 3.0's bench with the gate check)
     - 98.8%, 98.2%
   * - Simulation time of all runs in the bench check
     - 11.1 s
     - 29.8 s (limit 40 s)
   * - Netlist simulations (sign-off ``gatesim``)
     - passed
     - 23 of 24, the time-out above

.. list-table:: Sign-off slack by mode and corner (ps)
   :header-rows: 1

   * - Mode, corner
     - Release 3.0, setup / hold
     - Release 3.1, setup / hold
   * - func, SS
     - +6.8 / +49.0
     - +18.9 / +37.1
   * - func, TT
     - +128.8 / +35.4
     - +140.6 / +31.9
   * - func, FF
     - +186.7 / +21.6
     - +193.7 / +16.9
   * - shift, SS
     - +809.0 / +49.0
     - +799.3 / +37.1
   * - shift, FF
     - +849.3 / +21.6
     - +845.5 / +16.9

Sign-off's worst paths: func SS setup ``u_search/copy_q[0][0]`` into
``u_search/g_lane[6].u_lane/sum_q[19]`` (the lane accumulate), func TT and FF setup ``corr_ready``
into ``u_corr_out/overruns[19]``, func FF hold ``u_search/u_energy/write_data[50]`` into
``u_lag_1``'s write data, SS hold ``u_predict_0/read_data_q[43]`` into a scan input of
``u_seq``.

**Port paths.** Three views of ``corr_ready`` on the same layout disagree, and the difference is
in how the port's input delay meets the clock's latency:

- the flow, with both corners loaded in one session: worst +40.1 ps (``overruns[19]``), which is
  what flow/port_hold.tcl and the leakage stage's 40 ps floor see;
- ``make path_classes``, one corner a session with the flow's extraction: +26.5 ps
  (``corr_word[27]``);
- our own timing with sign-off's SS SPEF and database from a ``--only slack,electrical,clocks``
  run on the same layout, the func constraints, propagated clocks and OCV: +32.9 ps
  (``overruns[33]``), ``ho_strobe`` +44.4 ps into the seq gate's enable register and +60.8 ps into
  ``u_seq/beam_q[1]``, ``dmd_q[1]`` +98.8 ps.

The two-corner session reads port paths about 14 ps better than a session with one corner, which
is the trap that sign-off's help describes for clocks with several corners loaded. The floors of
the flow are therefore looser for port paths than they read; with sign-off's extraction the worst
``corr_ready`` path keeps 32.9 ps, over release 2.0's 26.3 ps. Release 3.0's +6.8 ps came from
the four hold buffers that this release moves.

Worst five of each class, ``make path_classes CLASS_MARGIN=5000 CLASS_SUMMARY_ARGS=--by-type`` on
the final layout with the flow's extraction, func setup at SS::

    between units, worst 5:
         15.0  u_filter/wb_valid$_DFF_P_/QN -> u_replica/g_carrier[2].u_lfsr/position_q[8]$_DFFE_PP_/D
         15.1  u_regs/scales[11]$_DFFE_PP_/QN -> u_seq/g_carrier[0].part_low_high[19]$_DFFE_PP_/D
         15.1  u_regs/lengths[47]$_DFFE_PP_/QN -> u_seq/load_delay[54]$_DFFE_PP_/D
         15.1  u_corr/dump_q[5][2][19]$_DFFE_PP_/QN -> u_filter/de_q[2][20]$_DFFE_PP_/D
         15.2  u_regs/scales[3]$_DFFE_PP_/QN -> u_seq/g_carrier[0].part_low_low[23]$_DFFE_PP_/D
    
    inside a unit, worst 5:
         15.0  u_wipeoff/n2_i[1]$_DFF_P_/QN -> u_wipeoff/n3_i_cosine[17]$_DFF_P_/D
         15.1  u_search/copy_q[3][0]$_DFF_P_/QN -> u_search/g_lane[30].u_lane/sum_q[19]$_DFF_P_/D
         15.2  u_search/g_generator[0].u_generator/count[11]$_DFFE_PP_/QN -> u_search/g_generator[0].u_generator/sr2[11]$_DFFE_PP_/D
         15.2  u_filter/multiply_operand[20]$_DFFE_PP_/QN -> u_filter/u_multiplier/digit_q[3][20]$_DFF_P_/D
         15.2  u_search/copy_i[5][1]$_DFF_P_/QN -> u_search/g_lane[42].u_lane/sum_i[18]$_DFF_P_/D
    
    port in corr_, worst 5:
         26.5  corr_ready -> u_corr_out/corr_word[27]$_DFFE_PP_/D
         26.5  corr_ready -> u_corr_out/corr_word[68]$_DFFE_PP_/D
         26.6  corr_ready -> u_corr_out/corr_word[84]$_DFFE_PP_/D
         26.6  corr_ready -> u_corr_out/corr_word[32]$_DFFE_PP_/D
         26.7  corr_ready -> u_corr_out/overruns[33]$_DFFE_PP_/D
    
    port in ho_, worst 5:
         52.5  ho_strobe -> u_seq/beam_q[1]$_DFFE_PP_/D
         54.2  ho_strobe -> u_seq/beam_q[0]$_DFFE_PP_/D
         55.1  ho_strobe -> u_seq/beam_q[2]$_DFFE_PP_/D
         55.6  ho_strobe -> u_seq/time_q[6]$_DFFE_PP_/D
         57.1  ho_strobe -> u_seq/time_q[2]$_DFFE_PP_/D
    
    gate enable, worst 5:
         26.2  u_seq/lost_q$_DFF_P_/QN -> u_gate_seq/enable_q$_DFF_P_/D
        144.8  u_ingress/carrier_q[1]$_DFFE_PP_/QN -> u_gate_replica/enable_q$_DFF_P_/D
        158.0  u_filter/word_valid$_DFF_P_/QN -> u_gate_egress/enable_q$_DFF_P_/D
        174.4  u_ingress/carrier_q[1]$_DFFE_PP_/QN -> u_gate_wipeoff/enable_q$_DFF_P_/D
        234.6  u_rst_core/sync_q$_DFF_PP0_/QN -> u_gate_capture/u_icg/ENA

and func hold at FF::

    memory, worst 5:
         17.8  u_search/u_energy/write_data[50]$_DFFE_PP_/QN -> u_lag_3/u_ram/wdata_in[50]
         18.4  u_search/u_energy/write_data[50]$_DFFE_PP_/QN -> u_lag_1/u_ram/wdata_in[50]
         18.5  u_search/u_energy/write_data[60]$_DFFE_PP_/QN -> u_lag_3/u_ram/wdata_in[60]
         18.9  u_search/u_energy/write_data[60]$_DFFE_PP_/QN -> u_lag_1/u_ram/wdata_in[60]
         21.8  u_search/u_energy/write_data[54]$_DFFE_PP_/QN -> u_lag_3/u_ram/wdata_in[54]
    
    inside a unit, worst 5:
         21.7  u_search/g_lane[45].u_lane/chain_i[12]$_DFF_P_/QN -> u_search/g_lane[47].u_lane/chain_i[8]$_DFF_P_/SI
         22.0  u_search/g_lane[46].u_lane/sum_q[11]$_DFF_P_/QN -> u_search/g_lane[44].u_lane/sum_q[9]$_DFF_P_/SI
         22.2  u_ingress/storage_q[11][3]$_DFFE_PP_/QN -> u_ingress/storage_q[9][26]$_DFFE_PP_/SI
         22.3  u_search/g_lane[21].u_lane/chain_i[11]$_DFF_P_/QN -> u_search/g_lane[21].u_lane/sum_i[16]$_DFF_P_/SI
         22.5  u_search/g_lane[44].u_lane/chain_q[15]$_DFF_P_/QN -> u_search/g_lane[46].u_lane/sum_q[15]$_DFF_P_/SI
    
    port in dfe_, worst 5:
         24.1  dfe_data[31] -> u_ingress/storage_q[0][31]$_DFFE_PP_/D
         24.2  dfe_data[44] -> u_ingress/storage_q[4][44]$_DFFE_PP_/D
         24.2  dfe_data[31] -> u_ingress/storage_q[2][31]$_DFFE_PP_/D
         24.3  dfe_data[31] -> u_ingress/storage_q[1][31]$_DFFE_PP_/D
         24.4  dfe_data[43] -> u_ingress/storage_q[4][43]$_DFFE_PP_/D
    
    port in corr_, worst 5:
         27.2  corr_ready -> u_corr_out/corr_word[92]$_DFFE_PP_/D
         28.0  corr_ready -> u_corr_out/corr_word[36]$_DFFE_PP_/D
         28.6  corr_ready -> u_corr_out/corr_word[37]$_DFFE_PP_/D
         29.0  corr_ready -> u_corr_out/corr_word[33]$_DFFE_PP_/D
         35.5  corr_ready -> u_corr_out/corr_word[90]$_DFFE_PP_/D

**Power, leakage, IR and cells.**

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 3.1
   * - Power, workload and two handovers
     - 37.42 and 40.45 mW
     - 37.51 and 40.54 mW
   * - Leakage, workload and two handovers
     - 1.483 and 1.482 mW
     - 1.481 and 1.479 mW
   * - Static IR drop, VDD and VSS
     - 1.04% and 1.09%
     - 1.04% and 1.10%
   * - Cells synthesized and final, SLVT share
     - 74,231 and 91,928, 1.83%
     - 74,571 and 91,496, 1.5%
   * - clk_core insertion at SS, skew (clock report)
     - 290.5 to 324.4 ps, 33.9 ps
     - 283.3 to 325.4 ps, 42.1 ps

What was not run: ``signoff run --release`` on this build, and a whole sign-off with
``patience`` = 8.

