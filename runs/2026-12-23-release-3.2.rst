Release 3.2: handover strobes around resets
===========================================

Release 3.2 is commit 943f84f. It is release 3.1 with two RTL repairs, each of which lost a
handover strobe that the interface accepts, and ``ID`` 0x4253594E43000302. The flow, the outline,
the pins and the memories are release 3.1's. One ``make signoff SIGNOFF_ARGS=--record`` from a
clean clone of that commit built it from the RTL to GDS (3 minutes) and signed it off as level
``bsync_l48``, the sign-off command itself taking 2,272 s at 8 threads::

    PASS  bench        18 of 18 items passed, 291 s
    PASS  slack        39 of 39 items passed, 376 s
    PASS  drc          3 of 3 items passed, 1819 s
    PASS  mutants      2 of 2 items passed, 2219 s
    PASS  gatesim      24 of 24 items passed, 2261 s
    figures: bench_search_cycles=4202 bench_handover_cycles=13 synth_cells=74115 power_mw=37.722 setup_slack_ns=0.019032 hold_slack_ns=0.017047
    SIGNOFF PASS bsync_l48: 29 passed; not applicable: frozen, antenna, levels, faults, record

The faults
----------

**A strobe during a dfe reset.** The sequencer registered the synchronized dfe reset's level as a
loss of continuity (``lost_q <= continuity_gap | dfe_reset_seen``), and a loss wins over a strobe
at the same edge. So every strobe from the reset's assertion to two edges after its release went
to idle with ``continuity_lost`` set, while ``beam_q`` still took the strobe's beam. The held loss
also held ``discard``, so the NCOs' and replicas' pending loads would have been cleared in every
cycle of the reset. The sequencer now registers the rising edge of ``dfe_reset_seen`` (one flop,
``dfe_reset_q``), so the loss and the discard come once, at the edge at which the core first sees
the reset, and a later strobe starts a handover whose loads wait for word 0 after the reset.

**A strobe just after a core reset.** The FIFO's write side stores the count of the words dropped
while it is flushed for a core reset with the first word it accepts after it, and the read side
turned any non-zero count into ``continuity_gap``. The sequencer took that as a loss and
cancelled a strobe made from the third edge after the release until that word (the 15th to 19th
edge). The core's word count starts again with the reset, so those words break no continuity. A
flop set by the core reset (``first_word_q``) now masks the gap of the first word taken after it,
and ``DROPS`` still adds its count.

Both rules are stated in the interface (Clocks and resets, Ingress FIFO) and the integration
notes (Resets), with the outcome of a strobe at the edge at which the core first sees a dfe reset:
the loss wins, as at any loss. A search of the RTL for the same causes found no other reset level
held into a loss, a discard or the correction queue, and no other path from a drop count to a
loss.

Testbench
---------

The model, the monitor, the tasks, the gate bookkeeping and the status clear run encoded the old
rules and were changed only for the two new ones (commit 08bc7b4 lists each change): the model
takes a dfe reset as a loss at its edge tD (the first or second clk_core edge after the fall), in
order with the strobes, and a core reset's drops as a count without a loss; the status clear run,
whose write after a core reset needed a loss, now gets it from a 40 ns dfe reset. Two runs join
the reset runs, so the bench keeps twelve plusargs:

- ``dfe_reset_handover`` (``+test=reset_dfe,dfe_reset_handover``): a strobe in the middle of a 48
  ns dfe reset with the front end idle, then words; ``STATUS``, ``HO_LATENCY``, the load by word
  0, the dwell, search and two tracking updates; then strobes at the first and second edge after
  a release.
- ``core_reset_handover`` (``+test=reset_core,core_reset_handover``): words at full rate through
  a 30 ns core reset and a strobe at the third edge after it; ``STATUS`` and ``DROPS`` (10) 300
  cycles later, then load, dwell, search and two tracking updates.

Each fails on release 3.1's ``sequencer.sv`` and ``ingress_fifo.sv`` with the rest of the tree
as it is now, and passes on release 3.2's::

    dfe_reset_handover:  BENCH FAIL t=14070.370 ns: read of 0002: opcode 81 data 0000000000000058, expected opcode 81 data 0000000000000050 under mask ffffffff0000fff8
    core_reset_handover: BENCH FAIL t=13300.370 ns: read of 0002: opcode 81 data 0000000000010028, expected opcode 81 data 0000000000000020 under mask ffffffff0000fff8

(``STATUS`` idle with ``continuity_lost`` set, where load or wait was due.) With the old RTL the
joined ``reset_core`` already fails at t=42160.370 ns, since it now expects ``continuity_lost`` at
0 after a core reset in traffic. The gate check of both new runs fails on the repaired RTL when
the bench still takes those first words as a discard (``seq gate open at edge 16292, where the
region has none``).

A first run of the same kind on 84cbcf1, the commit before, passed every check and failed only
on signoff/pending's row for the final netlist's ``long_delay,delay_limits``, which release 3.1
had listed after a time-out. With ``patience`` at 8 and no other work on the machine that run took
752 to 769 s from each of its four starts (1.50 to 1.54 us of simulated time a second), so the
row was removed (943f84f) and the run repeated. The layout of both runs is the same: their DEF,
abstract and timing models are byte for byte those of the build from which views/ were handed
off, and the release run's figures below equal the first run's.

Results
-------

**Checks.** The project checks on the release run's database, from the same ``make signoff``:
the view check (every figure within 2.0 ps), the pin check against flow/pins_l48.txt (263 pins,
no difference), the final netlist's equivalence proof, the version trial (0x8103, three bits
moved, proved), scan shift through all ten chains, the four-state reset on RTL and netlist, the
clock report at SS, TT and FF, the floorplan check (52.01% at the floorplan), the spare check
(834 spares, 16 version pairs at 0x0302), the gate check on the RTL and on the final netlist (all
twelve runs each) and the release targets (37.722 and 40.780 mW against 43.0 mW, 1.486 and 1.484
mW of leakage against 1.49 mW, 1.99% SLVT against 11.0%) passed, and ``make signoff`` ended with
exit status 0.

.. list-table:: Mutation check and coverage against release 3.1
   :header-rows: 1

   * - Figure
     - Release 3.1 (98ab6e2)
     - Release 3.2
   * - Mutants caught with the gate check as an extra bench, all and control logic
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20 (survivors 15, 21, 29 and 94, 101, 103, as in release 3.1)
   * - Mutants caught by the testbench alone, as ``--release`` counts them
     - 24 of 30, 17 of 20
     - 24 of 30 (80.0%) in the plain run's note, 25 of 30 in the ``--release`` run; 17 of 20
       (85.0%)
   * - Lines and branches, testbench alone
     - 98.8%, 98.2%
     - 99.1%, 98.3%
   * - Simulation time of all runs in the bench check
     - 29.8 s (a loaded machine)
     - 12.3 s
   * - Netlist simulations (sign-off ``gatesim``)
     - 23 of 24, a time-out
     - all passed; ``long_delay,delay_limits`` on the final netlist in 752 to 769 s

.. list-table:: Sign-off slack by mode and corner (ps)
   :header-rows: 1

   * - Mode, corner
     - Release 3.1, setup / hold
     - Release 3.2, setup / hold
   * - func, SS
     - +18.9 / +37.1
     - +19.0 / +52.3
   * - func, TT
     - +140.6 / +31.9
     - +143.2 / +27.6
   * - func, FF
     - +193.7 / +16.9
     - +191.4 / +17.0
   * - shift, SS
     - +799.3 / +37.1
     - +833.9 / +54.1
   * - shift, TT
     - not listed
     - +852.1 / +36.5
   * - shift, FF
     - +845.5 / +16.9
     - +862.1 / +20.9

Sign-off's worst endpoints (its timing tables, ``timing/MODE/CORNER/sta.tsv``)::

    func SS setup  +19.0  u_search/g_lane[8].u_lane/replica -> u_search/g_lane[8].u_lane/sum_q[19]
                   +19.4  u_search/copy_clear[5] -> u_search/g_lane[47].u_lane/sum_i[17]
    func TT setup +143.2  corr_ready -> u_corr_out/corr_word[80]
    func FF setup +191.4  corr_ready -> u_corr_out/corr_word[49]
    func SS hold   +52.3  ho_beam[2] -> u_seq/beam_q[2]
    func FF hold   +17.0  ho_beam[2] -> u_seq/beam_q[2]
                   +20.9  u_wipeoff/fraction_q[0][9] -> u_wipeoff/fraction_q[0][0] (scan input)
    shift FF hold  +20.9  the same scan path
    shift SS setup +833.9 rst_cfg_n -> _10807_/A

**Port paths.** In sign-off's tables ``corr_ready`` keeps +47.8 ps of setup at SS (into
``u_corr_out/overruns[44]``) and +25.4 ps of hold at FF (into ``corr_carrier``), and ``ho_*``
+66.8 ps of setup (``ho_strobe`` into ``u_seq/time_q[2]``, +67.6 ps into the seq gate's enable
register). The outputs keep +312.7 ps (``dmd_q[1]``) and +193.6 ps (``corr_word[43]``) at SS.
``make path_classes`` with the flow's extraction reads ``corr_ready`` at +39.0 ps, against 26.5
ps in release 3.1. It also reads hold at FF 15 ps lower than sign-off on the clk_core input
ports: ``ho_beam[2]`` +1.9 ps and ``corr_ready`` into ``corr_carrier`` +8.8 ps, where sign-off has
+17.0 and +25.4 ps. The ``dfe_`` ports agree within 1 ps (+23.4 and +24.3 ps), so the gap lies in
where each session takes clk_core's mean arrival for the input delays; it was not traced further.

Worst five of each class, ``make path_classes CLASS_MARGIN=5000 CLASS_SUMMARY_ARGS=--by-type`` on
the final layout with the flow's extraction, func setup at SS::

    between units, worst 5:
    15.0  u_regs/scales[43]$_DFFE_PP_/QN -> u_seq/g_carrier[2].part_high_high[21]$_DFFE_PP_/D
    15.2  u_regs/outs[1]$_DFFE_PP_/QN -> u_replica/n1_chips[2]$_DFF_P_/D
    15.2  u_filter/wb_valid$_DFF_P_/QN -> u_replica/g_carrier[2].u_lfsr/position_q[9]$_DFFE_PP_/D
    15.3  u_regs/outs[33]$_DFFE_PP_/QN -> u_replica/g_carrier[1].u_lfsr/late_q$_DFFE_PP_/D
    15.3  u_predict_1/read_data_q[42]$_DFFE_PP_/QN -> u_seq/g_rate[1].part_high_high[20]$_DFFE_PP_/D

    inside a unit, worst 5:
    15.0  u_search/u_energy/magnitude_i[0]$_DFF_P_/QN -> u_search/u_energy/high_low_i[15]$_DFF_P_/D
    15.1  u_search/u_energy/return3_carrier[1]$_DFF_P_/QN -> u_search/u_energy/write_data[47]$_DFFE_PP_/D
    15.1  u_seq/g_carrier[0].multiplicand[3]$_DFFE_PP_/QN -> u_seq/g_carrier[0].part_low_low[17]$_DFFE_PP_/D
    15.1  u_search/g_lane[9].u_lane/replica$_DFF_P_/QN -> u_search/g_lane[9].u_lane/sum_i[19]$_DFF_P_/D
    15.1  u_corr_out/overruns[16]$_DFFE_PP_/QN -> u_corr_out/overruns[28]$_DFFE_PP_/D

    port in corr_, worst 5:
    39.0  corr_ready -> u_corr_out/corr_word[84]$_DFFE_PP_/D
    39.4  corr_ready -> u_corr_out/corr_word[80]$_DFFE_PP_/D
    40.4  corr_ready -> u_corr_out/corr_word[49]$_DFFE_PP_/D
    40.6  corr_ready -> u_corr_out/corr_word[61]$_DFFE_PP_/D
    41.6  corr_ready -> u_corr_out/corr_word[34]$_DFFE_PP_/D

    port in ho_, worst 5:
    55.9  ho_time[13] -> u_seq/time_q[13]$_DFFE_PP_/D
    61.2  ho_strobe -> u_seq/time_q[2]$_DFFE_PP_/D
    63.7  ho_strobe -> u_seq/time_q[1]$_DFFE_PP_/D
    63.9  ho_strobe -> u_seq/time_q[12]$_DFFE_PP_/D
    64.2  ho_strobe -> u_seq/time_q[9]$_DFFE_PP_/D

    gate enable, worst 5:
    64.3  ho_strobe -> u_gate_seq/enable_q$_DFF_P_/D
    147.1  u_rst_core/sync_q$_DFF_PP0_/QN -> u_gate_egress/u_icg/ENA
    173.9  u_bridge/acc_address[1]$_DFFE_PP_/QN -> u_gate_ingress/enable_q$_DFF_P_/D
    177.2  u_filter/word_valid$_DFF_P_/QN -> u_gate_egress/enable_q$_DFF_P_/D
    181.0  u_rst_core/sync_q$_DFF_PP0_/QN -> u_gate_replica/enable_q$_DFF_P_/D

and func hold at FF::

    port in ho_, worst 5:
    1.9  ho_beam[2] -> u_seq/beam_q[2]$_DFFE_PP_/D
    15.8  ho_time[22] -> u_seq/time_q[22]$_DFFE_PP_/D
    16.0  ho_time[21] -> u_seq/time_q[21]$_DFFE_PP_/D
    16.0  ho_time[20] -> u_seq/time_q[20]$_DFFE_PP_/D
    17.5  ho_strobe -> u_seq/beam_q[1]$_DFFE_PP_/D

    port in corr_, worst 5:
    8.8  corr_ready -> u_corr_out/corr_carrier[0]$_DFFE_PP_/D
    8.8  corr_ready -> u_corr_out/corr_carrier[1]$_DFFE_PP_/D
    12.8  corr_ready -> u_corr_out/overruns[0]$_DFFE_PP_/D
    18.3  corr_ready -> u_corr_out/corr_valid$_DFFE_PP_/D
    23.4  corr_ready -> u_corr_out/pending_valid[1]$_DFFE_PP_/D

    between units, worst 5:
    21.5  u_filter/word_data[53]$_DFFE_PP_/QN -> u_corr_out/pending_word[3][7]$_DFFE_PP_/SI
    21.6  u_filter/word_data[61]$_DFFE_PP_/QN -> u_corr_out/pending_word[0][61]$_DFFE_PP_/D
    22.9  u_filter/word_data[70]$_DFFE_PP_/QN -> u_corr_out/pending_word[2][70]$_DFFE_PP_/D
    23.4  u_filter/word_data[71]$_DFFE_PP_/QN -> u_corr_out/pending_word[0][71]$_DFFE_PP_/D
    24.7  u_predict_0/read_data_q[54]$_DFFE_PP_/QN -> u_seq/staging[6]$_DFFE_PP_/SI

    inside a unit, worst 5:
    21.7  u_wipeoff/fraction_q[0][9]$_DFFE_PP_/QN -> u_wipeoff/fraction_q[0][0]$_DFFE_PP_/SI
    22.6  u_search/g_lane[7].u_lane/sum_i[16]$_DFF_P_/QN -> u_search/g_lane[8].u_lane/sum_i[17]$_DFF_P_/SI
    22.6  u_packer/pack[3][68]$_DFFE_PP_/QN -> u_packer/pack[3][80]$_DFFE_PP_/SI
    22.7  u_search/g_lane[0].u_lane/sum_q[15]$_DFF_P_/QN -> u_search/parity$_DFFE_PP_/SI
    22.9  u_search/g_lane[44].u_lane/chain_i[5]$_DFF_P_/QN -> u_search/g_lane[46].u_lane/chain_i[0]$_DFF_P_/SI

    port in dfe_, worst 5:
    23.4  dfe_data[37] -> u_ingress/storage_q[13][37]$_DFFE_PP_/D
    23.4  dfe_data[34] -> u_ingress/storage_q[12][34]$_DFFE_PP_/D
    23.8  dfe_data[34] -> u_ingress/storage_q[3][34]$_DFFE_PP_/D
    23.8  dfe_data[34] -> u_ingress/storage_q[4][34]$_DFFE_PP_/D
    23.8  dfe_data[34] -> u_ingress/storage_q[6][34]$_DFFE_PP_/D

    memory, worst 5:
    24.4  u_search/u_energy/write_data[48]$_DFFE_PP_/QN -> u_lag_1/u_ram/wdata_in[48]
    24.6  u_search/u_energy/write_data[57]$_DFFE_PP_/QN -> u_lag_1/u_ram/wdata_in[57]
    25.5  u_packer/pack[1][110]$_DFFE_PP_/QN -> u_capture_1/u_ram/wd_in[110]
    25.5  u_packer/pack[1][50]$_DFFE_PP_/QN -> u_capture_1/u_ram/wd_in[50]
    25.6  u_packer/pack[0][69]$_DFFE_PP_/QN -> u_capture_0/u_ram/wd_in[69]

**Power, leakage, IR and cells.**

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1
     - Release 3.2
   * - Power, workload and two handovers
     - 37.51 and 40.54 mW
     - 37.72 and 40.78 mW
   * - Leakage, workload and two handovers
     - 1.481 and 1.479 mW
     - 1.486 and 1.484 mW
   * - Static IR drop, VDD and VSS
     - 1.04% and 1.10%
     - 1.04% and 1.00%
   * - Cells synthesized and final, SLVT share
     - 74,571 and 91,496, 1.5%
     - 74,115 and 92,242, 1.99%
   * - clk_core insertion at SS, skew (clock report)
     - 283.3 to 325.4 ps, 42.1 ps
     - 272.8 to 317.5 ps, 44.7 ps
   * - Mean clk_core arrival at the registers, SS, TT and FF (sign-off)
     - 287.3, 223.1 and 188.9 ps
     - 285.4, 220.9 and 186.2 ps
   * - Worst region gate enable at SS and FF
     - +234.6 and +527.4 ps
     - +147.1 and +504.3 ps (egress gate)

The leakage target of 1.49 mW is met with 0.004 mW to spare; the memories leak 1.418 mW of it.

``signoff run signoff/bsync_l48.toml --release -j 8 --out build/signoff-release`` on the same
build took 2,202 s and ended in SIGNOFF FAIL on the mutation check alone, every other check
passed, the record check included::

    FAIL  mutants      1 of 2 items passed, 2065 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); see build/signoff-release/mutants/mutants.csv
    SIGNOFF FAIL bsync_l48 (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults

The survivors are 14, 15, 20, 21 and 29 in the whole draw and 94, 101 and 103 in control logic,
release 3.1's; 14 and 20 are caught by the gate check, which a release does not count. The two
new runs changed no survivor.

What was not run: a trace of the 15 ps gap between the flow's and sign-off's hold at FF on the
clk_core input ports, and a strobe aimed at the second clk_core edge after ``rst_dfe_n`` falls.
