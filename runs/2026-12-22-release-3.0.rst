Release 3.0: the 48-lag derivative at 888 ps
============================================

Release 3.0 is commit e4fc90e. One ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
that commit built it from the RTL to GDS and signed it off as level ``bsync_l48`` in 2,648 s, the
sign-off command itself taking 1,867 s at 8 threads. The run ends in SIGNOFF OPEN on the mutation
check alone, and every project check passes::

    OPEN  mutants      1 of 2 items passed, 1857 s
    figures: bench_search_cycles=4202 bench_handover_cycles=13 bench_dropped_samples=0 synth_cells=74231
      ... power_mw=37.42 period_ns=0.888 setup_slack_ns=0.006832 hold_slack_ns=0.021554
    SIGNOFF OPEN bsync_l48 (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record
    release_targets bsync_l48 power_mw: 37.420 mW, target 43.0 mW: pass
    release_targets bsync_l48 leakage_power_mw: 1.483 mW, target 1.49 mW: pass
    release_targets bsync_l48_handovers power_mw: 40.445 mW, target 43.0 mW: pass
    release_targets bsync_l48_handovers leakage_power_mw: 1.482 mW, target 1.49 mW: pass
    release_targets slvt_share: 1.83% (1678 of 91928 cells), target 11.0%: pass
    RELEASE TARGETS PASS

The project checks in that run: the view check (every figure within 2.0 ps), the pin check
against flow/pins_l48.txt (263 pins and 22 straps, no difference), the final netlist's
equivalence proof (19 s), the version trial (0x8103, four bits moved, proved), scan shift through
all ten chains, the four-state reset on RTL and netlist, the clock report at SS, TT and FF, the
floorplan check, the gate check on the RTL and on the final netlist (twelve runs each), the release
targets on both runs and the spare check (834 spares, 23.8 um of reach at most). ``signoff run
--release`` was not run.

The mutation check draws its mutants from the RTL, so at 48 lags the draw changed. It catches 25
of 30 and 17 of 20 in control logic, as in release 2.1. The survivors are 14, 15, 20, 21 and 29
and in control logic 94, 101 and 103. Survivor 15 is new to the list: it clears bit 18 of carrier
2's replica load delay in ``replica_lfsr``, which only a delay of 262,144 chips or more sets. No
bench run plants a delay that long (``long_delay`` uses 6,000 chips), and the bench is locked in
this release, so it stays in signoff/pending with that cause.

Trial and what changed
----------------------

The outline comes from the first synthesis at 48 lags (specification, Floorplan). The trial ran
the whole flow at 888 ps with scan, gates, OCV and uncertainty. Placed timing at SS was +46.7 ps,
inside the 5% that routing needs, so no RTL change was made. Global routing gave +16.8 ps setup at
SS and +25.0 ps hold at FF, and the trial's sign-off read +6.9 ps setup on ``corr_ready`` into
``u_corr_out/corr_valid``. The placed picture is doc/images/placed_units.png.

The placed figure is the flow's estimate after detailed placement with ideal clocks, and its
report was read for the worst path only, not by class. After routing the
lane accumulators keep 15.3 ps in the flow's timing at SS (the leakage stage's floor), the replica
shift into ``g_lane[0].u_lane/replica`` 27.0 ps, and the sample copies ``copy_i``, ``copy_q`` and
``copy_clear`` 65.0 ps.

Two changes came from the review of release 2.1 before the release run:

- The leakage stage gives port paths a floor of their own. Release 2.1's port paths had lost up to
  106 ps of sign-off slack to the swap (``ho_*`` from 120.0 to 14.2 ps) for at most 1 uW of
  leakage at TT (runs/2026-12-22-skew-and-slack-gap.rst). Each path from an input or to an output
  now keeps 40 ps, which is release 2.0's 26.3 ps plus the 10.7 ps by which sign-off read port
  paths under the flow, or its own slack before the swap where that was lower (eleven paths). The
  first version of the stage missed port paths that a register path to the same endpoint hides,
  and its end check failed the stage on ``corr_ready`` into ``u_corr_out/overruns[39]``; the stage
  now searches port paths on their own.
- ``make release_targets`` judges power and leakage on the two-handover run as well.

Against release 2.1
-------------------

Release 2.1's figures are from its own run (commit 528a641, runs/2026-12-22-release-2.1.rst) and
its rebuild (``make release_2.1``), whose abstract and models equal views/release_2.1/.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1
     - Release 3.0
   * - Lags, window
     - 32, -16 to +15
     - 48, -24 to +23
   * - Cells synthesized (sign-off size)
     - 69,499
     - 74,231
   * - Lag search cells, synthesized (``make cells``)
     - 14,039 (first synthesis at 32 lags)
     - 18,658
   * - Cells in the final layout
     - 87,070
     - 91,928
   * - Core and die
     - 229.66 × 153.36 and 233.98 × 157.68 um
     - 236.41 × 157.68 and 240.73 × 162.00 um
   * - Utilization at the floorplan (with taps) and routed
     - 52.4% and 59.7%
     - 51.99% and 58.5%
   * - Setup at SS, func and shift (sign-off)
     - +11.7 and +806.6 ps
     - +6.8 and +809.0 ps
   * - Setup at TT and FF, func (sign-off)
     - +124.2 and +182.0 ps
     - +128.8 and +186.7 ps
   * - Hold at SS, TT and FF, func (sign-off)
     - +42.0, +22.3 and +15.0 ps
     - +49.0, +35.4 and +21.6 ps
   * - Hold at SS, TT and FF, shift (sign-off)
     - +46.8, +32.3 and +21.3 ps
     - +49.0, +35.4 and +21.6 ps
   * - Lag accumulate, replica shift, sample copies (flow, SS)
     - at the 15 ps floor, not listed, not listed
     - +15.3, +27.0 and +65.0 ps
   * - clk_core insertion at SS, TT and FF (clock report)
     - 292 to 324, 221 to 245 and 180 to 205 ps
     - 290.5 to 324.4, 217.7 to 246.0 and 177.9 to 206.8 ps
   * - clk_core skew at SS (clock report)
     - 32.2 ps
     - 33.9 ps
   * - Sign-off's clock_skew figure
     - 76.5 ps
     - 63.7 ps
   * - Worst region gate enable at SS and FF
     - +133 and +484 ps
     - +209.9 and +528.7 ps
   * - Gated share of clk_core flops
     - 99.0% of 13,409
     - 99.1% of 14,723
   * - SLVT share
     - 2.0%
     - 1.83%
   * - Leakage, workload and two handovers
     - 1.480 mW
     - 1.483 and 1.482 mW
   * - Power, workload and two handovers
     - 37.25 and 39.64 mW
     - 37.42 and 40.45 mW
   * - Static IR drop, VDD and VSS
     - 1.06% and 1.06%
     - 1.04% and 1.09%
   * - Search and handover cycles
     - 4,170 and 13
     - 4,202 and 13

The routed utilization is the final layout's cell and macro area over the core
((13,467 + 8,320) / 37,277, sign-off placement). Sign-off's clock_skew figure is the spread of
scan_clk's arrival over every sink in shift mode at SS. On release 2.1 its pins were
``u_seq/parity_s`` and ``u_ring/request_data[50]``, which no path joins
(runs/2026-12-22-skew-and-slack-gap.rst). The clock report counts clk_core's sinks in func mode
with their late arrival, and that is the figure held to 80 ps.

Worst paths by class
--------------------

``make path_classes CLASS_MARGIN=5000 CLASS_SUMMARY_ARGS=--by-type`` on the final layout, func
setup at SS with the flow's extraction::

    class                              count   worst     depth  cell  wire          skew
    between units                       7712    15.0      8/26   97%    3%     -29 to 21
    inside a unit                      22658    15.1      1/28   98%    2%     -10 to 10
    port in corr_                        152    15.3      9/11   97%    3%             -
    port out dmd_                         23    40.9       4/4   93%    7%    -12 to -11
    port in ho_                           28    53.0       7/8   95%    5%             -
    memory                              1158    57.7      3/12   94%    6%      -24 to 9
    gate enable                           27    76.9      5/10   95%    5%    -191 to 23
    port out corr_                        99   160.3       2/4   99%    1%    -14 to -10
    leaf gate enable                      16   275.1       1/4   95%    5%   -128 to -83

    between units, worst 5:
         15.0  u_predict_1/read_data_q[23]$_DFFE_PP_/QN -> u_seq/g_rate[1].part_low_low[21]$_DFFE_PP_/D
         15.2  u_regs/taps[77]$_DFFE_PP_/QN -> u_replica/g_carrier[2].u_lfsr/late_q$_DFFE_PP_/D
         15.2  u_bridge/acc_write$_DFFE_PP_/QN -> u_regs/outs[20]$_DFFE_PP_/D
         15.2  u_predict_0/read_data_q[34]$_DFFE_PP_/QN -> u_seq/g_rate[0].part_low_low[16]$_DFFE_PP_/D
         15.3  u_wipeoff/w_word_q[3]$_DFF_P_/QN -> u_packer/capture_done$_DFF_P_/D
    inside a unit, worst 5:
         15.1  u_filter/code_3[1]$_DFF_P_/QN -> u_filter/result[0]$_DFF_P_/D
         15.1  u_seq/load_delay[2]$_DFFE_PP_/QN -> u_seq/delay_max_low[5]$_DFFE_PP_/D
         15.1  u_replica/g_carrier[2].u_lfsr/position_q[0]$_DFFE_PP_/QN -> u_replica/g_carrier[2].u_lfsr/sr1_q[5]$_DFFE_PP_/D
         15.1  u_filter/state_r[18]$_DFFE_PP_/QN -> u_filter/frequency_base[21]$_DFFE_PP_/D
         15.1  u_seq/g_carrier[1].part_high_low[9]$_DFFE_PP_/QN -> u_seq/g_carrier[1].pair_high[26]$_DFFE_PP_/D
    port in corr_, worst 5:
         15.3  corr_ready -> u_corr_out/corr_valid$_DFFE_PP_/D
         35.9  corr_ready -> u_corr_out/overruns[32]$_DFFE_PP_/D
         37.6  corr_ready -> u_corr_out/overruns[34]$_DFFE_PP_/D
         38.5  corr_ready -> u_corr_out/corr_word[81]$_DFFE_PP_/D
         38.8  corr_ready -> u_corr_out/overruns[35]$_DFFE_PP_/D
    port in ho_, worst 5:
         53.0  ho_strobe -> u_seq/time_q[14]$_DFFE_PP_/D
         59.5  ho_strobe -> u_seq/time_q[10]$_DFFE_PP_/D
         61.7  ho_strobe -> u_seq/time_q[2]$_DFFE_PP_/D
         62.7  ho_strobe -> u_seq/time_q[9]$_DFFE_PP_/D
         63.4  ho_strobe -> u_seq/time_q[15]$_DFFE_PP_/D
    gate enable, worst 5:
         76.9  ho_strobe -> u_gate_seq/enable_q$_DFF_P_/D
        122.6  u_rst_core/sync_q$_DFF_PP0_/QN -> u_gate_replica/enable_q$_DFF_P_/D
        150.7  u_rst_core/sync_q$_DFF_PP0_/QN -> u_gate_wipeoff/enable_q$_DFF_P_/D
        209.9  u_rst_core/sync_q$_DFF_PP0_/QN -> u_gate_egress/u_icg/ENA
        217.7  u_rst_core/sync_q$_DFF_PP0_/QN -> u_gate_seq/u_icg/ENA

The full lists, hold and shift included, are in the target's classes.txt. Sign-off's worst setup
path is the one port path that kept its slack before the swap, ``corr_ready`` into
``u_corr_out/corr_valid``: +15.3 ps in the flow, +6.8 ps at sign-off. Its input carries four hold
buffers, which the input's minimum budget needs, so its margin is set by hold repair, not by the
leakage stage. It is below release 2.0's 26.3 ps on that path, and the stage did not take it.
The worst hold path is ``dfe_data[42]`` into ``u_ingress/storage_q[1][42]`` at FF (+21.6 ps).

Power by region
---------------

``make power_measure`` on both runs, mW at TT with the fixed memory figures:

.. list-table::
   :header-rows: 1

   * - Region
     - Workload
     - Two handovers
   * - ingress
     - 0.83
     - 0.83
   * - wipeoff
     - 4.30
     - 4.25
   * - replica
     - 4.13
     - 4.12
   * - capture
     - 13.16
     - 14.13
   * - search
     - 6.60
     - 8.80
   * - track
     - 1.52
     - 1.46
   * - seq
     - 4.60
     - 4.58
   * - egress
     - 1.40
     - 1.42
   * - cfg, clk_dfe and clk_cfg domains, trunk and ports
     - 0.88
     - 0.85
   * - Total
     - 37.42
     - 40.45

By kind on the workload: clock network 4.25, registers 7.32, other logic 2.73, memories 23.11
(21.6 of it the fixed figure) and leakage 1.48 mW; on the two-handover run 4.92, 9.08, 3.20, 23.25
and 1.48 mW.

Not checked
-----------

Every figure through a memory rests on typical-only views. The survivors' lines were not compared
one by one with release 2.1's, whose list was not kept. The trial's placed worst paths were read
from the flow's own reports and were not classed with ``make path_classes``, which reads a routed
layout.
