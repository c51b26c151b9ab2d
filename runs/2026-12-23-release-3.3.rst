Release 3.3: a strobe after a core reset inside a dfe reset
===========================================================

Release 3.3 is commit f9bc69b. It is release 3.2 with one RTL repair, of a handover strobe that
the interface accepts and the block lost, and ``ID`` 0x4253594E43000303. The flow, the outline,
the pins and the memories are release 3.2's. One ``make signoff SIGNOFF_ARGS=--record`` from a
clean clone of that commit built it from the RTL to GDS and signed it off as level
``bsync_l48``, the sign-off command itself taking 3,378 s at 8 threads::

    PASS  bench        18 of 18 items passed, 586 s
    PASS  slack        39 of 39 items passed, 1037 s
    PASS  drc          3 of 3 items passed, 2653 s
    PASS  mutants      2 of 2 items passed, 3306 s
    PASS  gatesim      24 of 24 items passed, 3366 s
    figures: bench_search_cycles=4202 bench_handover_cycles=13 synth_cells=74079 power_mw=37.606 setup_slack_ns=0.019265 hold_slack_ns=0.020706
    SIGNOFF PASS bsync_l48: 29 passed; not applicable: frozen, antenna, levels, faults, record

The fault
---------

Release 3.2 made the sequencer take only the first edge of the synchronized dfe reset as a loss,
with one flop (``dfe_reset_q``) that held the last value of ``dfe_reset_seen``. That flop was
cleared by the core reset. When the core left its reset while ``rst_dfe_n`` was still asserted,
``dfe_reset_seen & ~dfe_reset_q`` was 1 at its first edge out of reset, so ``lost_q`` raised a
second loss there. ``continuity_lost`` then read 1 after a core reset, which must leave every
register at its reset value, and a strobe at the third clk_core edge after the release, the first
that the core takes, met that loss at the state register and was lost to it. At power-up all three
resets are asserted and the front end may well leave its reset after the core, so this is the
ordinary start-up order.

The flop now has no reset and samples ``dfe_reset_seen`` at every free-running clk_core edge
(405f828). ``dfe_reset_seen`` comes from its own two-flop synchronizer of ``rst_dfe_n``, which
the core reset does not touch, and the clock runs during every reset, so the flop holds a known
value after the first edge of any reset. An edge tD that comes while the core is in its own reset
is now no loss, and the interface's Clocks and resets table says so in the ``rst_dfe_n`` row, with
the window: from the first clk_core edge after ``rst_core_n`` falls to the second after it rises.

The other flags in the RTL that detect an edge or a first event across one domain's reset were
read for the same fault. The ingress's ``first_word_q`` is armed by the core reset and masks the
gap of the first word taken after it. When a dfe reset outlasts the core reset, that word is the
first after the dfe reset, whose write side starts with no drop count, so the mask changes
nothing. The ring node's ``frame_last`` already follows ``cfg_in_frame`` through the cfg reset,
and the configuration crossing's phases are levels, which each side's reset returns to idle. None
needed a change.

Testbench
---------

The reference model queued a loss at edge tD for every dfe reset. It now keeps the latest core
reset's window and queues no loss when the whole tD window lies in it, and ``core_reset_pulse``
gives it that window at the fall and again at the release. A dfe reset that falls in the clk_core
cycle after the core's release edge may have its tD on either side of the window's end, so
``dfe_reset_assert`` fails it as stimulus; no run makes one (commit ab9f48e lists each change).

The new run ``core_reset_in_dfe_reset`` follows ``dfe_reset_handover`` with the words stopped.
The sign-off command takes twelve runs at most, so it is joined to that run in design.json and in
the gate check's extra bench as ``+test=reset_dfe,dfe_reset_handover,core_reset_in_dfe_reset``.
It makes three dfe resets, each with a core reset inside it. After the first two, one with the
core reset inside the dfe reset and one with edge tD inside the core reset, ``STATUS`` must read
0. The third is the failing case: ``rst_dfe_n`` low from T, ``rst_core_n`` low from T + 15 ns to
T + 42 ns, a strobe at the third edge after the release (beam 5, segment 3, offset 0x1234) and
``rst_dfe_n`` released at about T + 77 ns. 400 cycles later ``STATUS`` must show wait with
``continuity_lost`` at 0 and beam 5, ``HO_LATENCY`` 13, and word 0 after the dfe reset must take
the load, followed by the dwell, the search, lag and capture memory, the tracking memory and two
tracking updates.

On release 3.2's ``sequencer.sv``, with the rest of the tree as it is now, the joined run fails::

    BENCH FAIL t=159110.370 ns: STATUS 0000000000000008 after a core reset inside the dfe reset, expected 0
    BENCH FAIL t=159600.370 ns: STATUS 0000000000000008 after a core reset that held edge tD of the dfe reset, expected 0
    BENCH FAIL t=160450.370 ns: read of 0002: opcode 81 data 0000000000000058, expected opcode 81 data 0000000000000050 under mask ffffffff0000fff8
    BENCH FAIL t=160810.370 ns: HO_LATENCY 0 after the strobe at the third edge after a core reset inside the dfe reset, expected 13

and on release 3.3's it passes::

    [159110.370 ns] STATUS 0000000000000000 after a core reset inside the dfe reset
    [160450.370 ns] STATUS 0000000000000052 after the strobe at the third edge after a core reset inside the dfe reset
    BENCH PASS

With the model's new rule taken out, release 3.3's RTL fails only the second ``STATUS`` check,
the one with edge tD inside the core reset. The failing case itself needed no model change,
because the model's core reset already cleared the loss of an edge tD before it.

Results
-------

The flow took 5 minutes from the RTL to the views in that run. Its final DEF (digest 9794342a...) is
byte for byte that of the build from which views/ and the tables of 2753296 were handed off, and
of a first whole run of ``make signoff`` on that commit, made before the new testbench run was
merged, which passed every check as well (SIGNOFF PASS, 30 passed, and every project check).

**Checks.** The project checks on the release run's database, from the same ``make signoff``:
the view check (every figure within 2.0 ps), the pin check against flow/pins_l48.txt (263 pins,
no difference), the final netlist's equivalence proof, the version trial (0x8103, bits 9 and 15
moved, proved), scan shift through all ten chains, the four-state reset on RTL and netlist, the
clock report at SS, TT and FF, the floorplan check (51.98% at the floorplan), the spare check
(834 spares, 16 version pairs at 0x0303), the gate check on the RTL and on the final netlist (all
twelve runs each) and the release targets (37.606 and 40.680 mW against 43.0 mW, 1.484 and 1.483
mW of leakage against 1.49 mW, 1.78% SLVT against 11.0%) passed, and ``make signoff`` ended with
exit status 0.

.. list-table:: Testbench figures against release 3.2
   :header-rows: 1

   * - Figure
     - Release 3.2 (943f84f)
     - Release 3.3
   * - Mutants caught with the gate check as an extra bench, all and control logic
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20 (survivors 15, 21, 29 and 94, 101, 103, as in release 3.2)
   * - Mutants caught by the testbench alone, in the plain run's note
     - 24 of 30 (80.0%), 17 of 20
     - 24 of 30 (80.0%), 17 of 20
   * - Lines and branches, testbench alone
     - 99.1%, 98.3%
     - 99.1%, 98.3%
   * - Simulation time of all runs in the bench check
     - 12.3 s
     - 25.2 s (17.1 s without the new run in the first run of 2753296)
   * - Netlist simulations (sign-off ``gatesim``)
     - all passed
     - all passed, the joined run with ``core_reset_in_dfe_reset`` on both netlists from all four
       starts

.. list-table:: Sign-off slack by mode and corner (ps)
   :header-rows: 1

   * - Mode, corner
     - Release 3.2, setup / hold
     - Release 3.3, setup / hold
   * - func, SS
     - +19.0 / +52.3
     - +19.3 / +49.1
   * - func, TT
     - +143.2 / +27.6
     - +145.2 / +34.5
   * - func, FF
     - +191.4 / +17.0
     - +198.7 / +20.7
   * - shift, SS
     - +833.9 / +54.1
     - +854.7 / +49.1
   * - shift, TT
     - +852.1 / +36.5
     - +866.3 / +34.5
   * - shift, FF
     - +862.1 / +20.9
     - +872.4 / +20.7

Sign-off's worst endpoints (its timing tables, ``timing/MODE/CORNER/sta.tsv``)::

    func SS setup  +19.3  u_search/copy_clear[1] -> u_search/g_lane[12].u_lane/sum_i[18]
                   +19.8  u_search/copy_clear[3] -> u_search/g_lane[25].u_lane/sum_i[19]
    func FF hold   +20.7  u_filter/word_data[65] -> u_corr_out/pending_word[0][8] (scan input)
                   +21.0  u_filter/word_data[85] -> u_corr_out/pending_word[0][81] (scan input)
                   +21.6  u_packer/mem_write[3] -> u_capture_3/u_ram/we_in

**Port paths.** In sign-off's tables at SS, ``corr_ready`` keeps +41.4 ps of setup (into
``u_corr_out/overruns[44]``), ``ho_strobe`` +49.8 ps (into ``u_seq/time_q[8]``) and the outputs
+111.7 ps (``dmd_carrier[1]``). At FF, hold on the inputs is +23.5 ps for ``dfe_data[1]``, +32.1
ps for ``corr_ready`` (into ``u_corr_out/overruns[48]``) and +33.1 ps for ``ho_time[17]``.
``make path_classes CLASS_MARGIN=5000 CLASS_SUMMARY_ARGS=--by-type`` on the same layout with the
flow's extraction agrees within 3 ps on these ports this time (+24.6, +32.0 and +32.4 ps of hold
at FF, +44.6 and +52.2 ps of setup at SS); release 3.2's 15 ps gap on ``ho_beam[2]`` does not
appear. Its worst classes, func setup at SS::

    class                              count   worst     depth  cell  wire          skew
    inside a unit                      22971    15.1      1/31   98%    2%     -24 to 23
    between units                       7443    15.3      7/23   97%    3%     -26 to 26
    port in corr_                        151    44.6      9/11   97%    3%             -
    port in ho_                           28    52.2       7/8   93%    7%             -
    gate enable                           27    58.8      6/14   95%    5%     -192 to 3
    port out dmd_                         23    82.8       4/4   94%    6%      -2 to -1
    memory                              1119   125.8       3/6   93%    7%      -16 to 7

and func hold at FF::

    between units                       3771    20.8       2/8   96%    4%     -11 to 13
    inside a unit                      26995    22.9      1/10   98%    2%       -8 to 8
    port in dfe_                         922    24.6       3/6   92%    8%             -
    memory                              1085    25.1       3/5   83%   17%     -15 to -3
    port out corr_                        99    28.9       3/3   98%    2%      -2 to -1
    port in corr_                         22    32.0       6/8   94%    6%             -
    port in ho_                           28    32.4       4/5   94%    6%             -

**Power, leakage, IR, clocks and cells.**

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.2
     - Release 3.3
   * - Power, workload and two handovers
     - 37.72 and 40.78 mW
     - 37.61 and 40.68 mW
   * - Leakage, workload and two handovers
     - 1.486 and 1.484 mW
     - 1.484 and 1.483 mW
   * - Static IR drop, VDD and VSS
     - 1.04% and 1.00%
     - 1.07% and 1.13%
   * - Cells synthesized and final, SLVT share
     - 74,115 and 92,242, 1.99%
     - 74,079 and 92,228, 1.78%
   * - clk_core insertion at SS, skew (clock report)
     - 272.8 to 317.5 ps, 44.7 ps
     - 280.3 to 315.3 ps, 35.0 ps
   * - Mean clk_core arrival at the registers, SS, TT and FF (sign-off)
     - 285.4, 220.9 and 186.2 ps
     - 285.3, 221.2 and 186.6 ps
   * - Worst region gate enable at SS and FF
     - +147.1 and +504.3 ps
     - +199.6 and +517.0 ps (egress gate)

The leakage target of 1.49 mW is met with 0.006 mW to spare; the memories leak 1.418 mW of it.
Sign-off's unjudged clock_skew figure reads 81.4 ps (81.9 ps in release 3.2).

``signoff run signoff/bsync_l48.toml --release -j 7 --out build/signoff-release`` on the same
build took about 55 minutes, beside a CI run, and ended in SIGNOFF FAIL on the mutation check
alone, every other check passed::

    FAIL  mutants      1 of 2 items passed, 2976 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); see build/signoff-release/mutants/mutants.csv
    SIGNOFF FAIL bsync_l48 (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults

The survivors are 14, 15, 20, 21 and 29 in the whole draw and 94, 101 and 103 in control logic,
release 3.2's; 14 and 20 are caught by the gate check, which a release does not count. The new
run changed no survivor.

What was not run: a strobe aimed at the second clk_core edge after ``rst_dfe_n`` falls, and a dfe
reset whose edge tD falls on the first edge of a core reset or on the last two edges of its
window.
