Release 2.0: the 1.125 GHz grade from a clean checkout
======================================================

We ran ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit ab165f6, beside the
checkout, so that sign-off's lock check finds the locked files. It rebuilt the grade from the RTL
to GDS and the views at 888 ps in about 150 s, ran the whole sign-off of level ``bsync_1125`` in
1,698 s and then the project's checks. The whole run took 1,954 s and ended with make's exit
status 2, because the gate check failed one run. The final DEF, the abstract and both timing
models are byte for byte those of the working build that was handed off in ab165f6.

::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
          note: 37092 markers lie in 15 rules that stock blocks break too, and are not judged
    OPEN  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    figures: ... synth_cells=69999 ... power_mw=47.889 period_ns=0.888 setup_slack_ns=0.026324 hold_slack_ns=0.019325
    SIGNOFF OPEN bsync_1125 (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

The mutation check reports the same five survivors at the same lines as release 1.3 (13, 14, 20,
21 and 28 in its list, and 94, 101 and 103 in control logic), so the cause in signoff/pending
stands. ``signoff run --release`` was not run.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``view_check``
     - pass, every figure within 2.0 ps
   * - ``pin_check``
     - pass
   * - ``equivalence_final``
     - pass, 19 s
   * - ``version_trial``
     - pass, five bits moved to give 0x8103
   * - ``scan_shift``
     - pass, ten chains, no mismatch
   * - ``reset_xcheck``
     - pass, RTL and netlist
   * - ``clock_report``
     - pass at SS, TT and FF
   * - ``check_floorplan``
     - pass, 52.44% at the floorplan
   * - ``gate_check``
     - fail, 11 of 12 runs: ``strobe_offsets``
   * - ``spare_check``
     - pass, 834 spares, version 0x0200

The gate check's miss::

    BENCH FAIL t=86270.732 ns: capture gate open at edge 97104, where the region has none
    BENCH FAIL t=90366.188 ns: search gate open at edge 101716, where the region has none
    BENCH FAIL t=94070.036 ns: track gate open at edge 105887, where the region has none
    BENCH FAIL t=137496.344 ns: capture gate open without work 8717 times in all
    BENCH FAIL t=137496.344 ns: search gate open without work 4171 times in all
    BENCH FAIL t=137496.344 ns: track gate open without work 13 times in all

The run's burst of strobes gives three strobes within about 20 edges. At 888 ps a word takes the
second strobe's load before the third strobe comes, and that word reaches ``dmd_*`` after it. The
handover that the bench prints (delays 276, dwell from block 21) is that second load. The gate
bookkeeping of the locked testbench (``gate_word``) spends the third strobe's pending load on the
second load's word and marks the dwell as cancelled, so it never sees the third strobe's dwell
start, and it judges the capture, search and track gates open without work for that dwell. The
bench alone passes the run with every output checked against the model. We ran the gate check
once more on a copy of the bench in the build folder in which ``gate_word`` takes a load only
when no strobe came after its word, and ``strobe_offsets`` passed. At 941 ps the second strobe's
load was not taken before the third strobe, so the run passed there. The testbench is locked for
this grade, so the miss stays in signoff/pending and tb/README.rst.

Setup and hold
--------------

Sign-off's slack at each mode and corner, in ps. Release 1.3 at 941 ps is sign-off's slack
check run again on the rebuild of its commit (``make release_1.3``, whose DEF equals its run's),
and at 888 ps the same database timed at the new period (runs/2026-12-22-timing-888.rst).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Release 1.3 at 941 ps, setup / hold
     - Release 1.3 at 888 ps, setup / hold
     - Release 2.0 at 888 ps, setup / hold
   * - func, SS
     - +28.4 / +45.2
     - −24.6 / +45.2
     - +26.3 / +51.6
   * - func, TT
     - +169.0 / +25.0
     - +116.0 / +25.0
     - +129.3 / +29.5
   * - func, FF
     - +228.3 / +14.5
     - +175.3 / +14.5
     - +179.3 / +19.3
   * - shift, SS
     - +894.5 / +49.4
     - +841.5 / +49.4
     - +852.9 / +54.6
   * - shift, TT
     - +910.2 / +35.8
     - +857.2 / +35.8
     - +864.8 / +36.8
   * - shift, FF
     - +918.9 / +17.0
     - +865.9 / +17.0
     - +871.1 / +21.4

Release 2.0's worst setup path is ``corr_ready`` into ``u_corr_out/overruns[45]`` (+26.3 ps),
then ``u_corr/dump_q[4][0][19]`` into ``u_filter/de_q[0][13]`` (+32.3 ps). Its worst hold path
is ``ho_time[18]`` into ``u_seq/time_q[18]`` at FF (+19.3 ps).

Paths by class
--------------

``make path_classes CLASS_MARGIN=5000 CLASS_SUMMARY_ARGS=--by-type`` times every endpoint with the
flow's own extraction, one corner a session, and gives each class its worst five paths. The
flow's extraction and sign-off's differ by about 10 ps on single paths, either way: release 1.3's
worst path reads 9 ps lower in the flow, and release 2.0's ``corr_ready`` path 11 ps higher, so
the two lists do not always start on the same path. Setup in func at SS, release 1.3 at 941 ps:

::

    func_slow_setup: 30488 endpoints

    class                              count   worst     depth  cell  wire          skew
    between units                       7431    19.4      8/31   96%    4%     -25 to 25
    inside a unit                      20271    22.4      1/29   98%    2%      -9 to 11
    port in corr_                        167    43.2      9/11   97%    3%             -
    gate enable                           27   150.4      5/10   93%    7%    -143 to 15
    port in ho_                           28   155.5       6/7   93%    7%             -
    memory                              1183   201.3       3/8   94%    6%     -12 to 10
    port out corr_                        99   226.1       2/2   99%    1%      13 to 15
    port out scan_                         9   290.5       4/5   92%    8%       8 to 10
    port out dmd_                         23   379.6       2/2   99%    1%      13 to 15
    port in scan_                          9   525.2       4/4   96%    4%             -
    port in rst_                          14   840.1       2/3   96%    4%             -
    port in dfe_                        1102  1592.1       7/8   96%    4%             -
    port in cfg_                         116  4225.6     10/11   97%    3%             -
    port out cfg_                          9  4730.6       2/2   97%    3%             -

Release 1.3 at 888 ps. Its clk_core paths are those at 941 ps, 53.0 ps lower, and the ``dfe_``
and ``cfg_`` ports keep their slack:

::

    func_slow_setup: 30488 endpoints

    class                              count   worst     depth  cell  wire          skew
    between units                       7431   -33.6      8/31   96%    4%     -25 to 25
    inside a unit                      20271   -30.6      1/29   98%    2%      -9 to 11
    port in corr_                        167    -9.8      9/11   97%    3%             -
    gate enable                           27    97.4      5/10   93%    7%    -143 to 15
    port in ho_                           28   102.5       6/7   93%    7%             -
    memory                              1183   148.3       3/8   94%    6%     -12 to 10
    port out corr_                        99   173.1       2/2   99%    1%      13 to 15
    port out scan_                         9   237.5       4/5   92%    8%       8 to 10
    port out dmd_                         23   326.6       2/2   99%    1%      13 to 15
    port in scan_                          9   472.2       4/4   96%    4%             -
    port in rst_                          14   787.1       2/3   96%    4%             -
    port in dfe_                        1102  1592.1       7/8   96%    4%             -
    port in cfg_                         116  4225.6     10/11   97%    3%             -
    port out cfg_                          9  4730.6       2/2   97%    3%             -

    depth: median/most cells between the registers; cell and wire: shares of the data delay;
    skew: capture minus launch clock arrival, in ps

    between units, worst 5:
        -33.6  u_regs/taps[80]$_DFFE_PP_/QN -> u_replica/g_carrier[2].u_lfsr/sr1_q[0]$_DFFE_PP_/D
        -25.2  u_regs/taps[19]$_DFFE_PP_/QN -> u_replica/g_carrier[0].u_lfsr/sr1_q[0]$_DFFE_PP_/D
        -21.7  u_regs/scales[20]$_DFFE_PP_/QN -> u_seq/g_carrier[1].part_low_low[19]$_DFFE_PP_/D
        -21.1  u_regs/scales[37]$_DFFE_PP_/QN -> u_seq/g_carrier[2].part_low_low[14]$_DFFE_PP_/D
        -19.9  u_regs/scales[37]$_DFFE_PP_/QN -> u_seq/g_carrier[2].part_low_low[23]$_DFFE_PP_/D

    inside a unit, worst 5:
        -30.6  u_seq/time_q[12]$_DFFE_PP_/QN -> u_seq/g_rate[1].part_high_high[15]$_DFFE_PP_/D
        -29.6  u_seq/time_q[12]$_DFFE_PP_/QN -> u_seq/g_rate[1].part_high_high[12]$_DFFE_PP_/D
        -26.0  u_seq/time_q[12]$_DFFE_PP_/QN -> u_seq/g_rate[1].part_high_high[18]$_DFFE_PP_/D
        -24.2  u_search/g_lane[1].u_lane/replica$_DFF_P_/QN -> u_search/g_lane[1].u_lane/sum_i[19]$_DFF_P_/D
        -22.0  u_seq/g_carrier[2].multiplicand[27]$_DFFE_PP_/QN -> u_seq/g_carrier[2].part_high_low[24]$_DFFE_PP_/D

    port in corr_, worst 5:
         -9.8  corr_ready -> u_corr_out/corr_word[43]$_DFFE_PP_/D
         -9.7  corr_ready -> u_corr_out/overruns[8]$_DFFE_PP_/D
         -8.0  corr_ready -> u_corr_out/overruns[9]$_DFFE_PP_/D
         -7.3  corr_ready -> u_corr_out/corr_word[53]$_DFFE_PP_/D
         -7.0  corr_ready -> u_corr_out/overruns[13]$_DFFE_PP_/D

    gate enable, worst 5:
         97.4  u_rst_core/sync_q$_DFF_PP0_/QN -> u_gate_replica/enable_q$_DFF_P_/D
        132.5  ho_strobe -> u_gate_seq/enable_q$_DFF_P_/D
        141.0  u_ingress/carrier_q[1]$_DFFE_PP_/QN -> u_gate_ingress/enable_q$_DFF_P_/D
        172.0  u_ingress/carrier_q[1]$_DFFE_PP_/QN -> u_gate_wipeoff/enable_q$_DFF_P_/D
        180.4  u_rst_core/sync_q$_DFF_PP0_/QN -> u_gate_track/enable_q$_DFF_P_/D

    port in ho_, worst 5:
        102.5  ho_strobe -> u_seq/time_q[22]$_DFFE_PP_/D
        102.9  ho_strobe -> u_seq/time_q[19]$_DFFE_PP_/D
        103.5  ho_strobe -> u_seq/time_q[20]$_DFFE_PP_/D
        103.9  ho_strobe -> u_seq/time_q[21]$_DFFE_PP_/D
        104.2  ho_strobe -> u_seq/time_q[23]$_DFFE_PP_/D

    memory, worst 5:
        148.3  u_bridge/acc_wdata[42]$_DFFE_PP_/QN -> u_capture_0/u_ram/wd_in[106]
        154.0  u_bridge/acc_wdata[58]$_DFFE_PP_/QN -> u_capture_0/u_ram/wd_in[122]
        170.2  u_bridge/acc_wdata[13]$_DFFE_PP_/QN -> u_capture_0/u_ram/wd_in[77]
        171.8  u_bridge/acc_wdata[20]$_DFFE_PP_/QN -> u_capture_0/u_ram/wd_in[84]
        177.1  u_bridge/acc_wdata[2]$_DFFE_PP_/QN -> u_capture_0/u_ram/wd_in[66]

    port out corr_, worst 5:
        173.1  u_corr_out/corr_word[74]$_DFFE_PP_/QN -> corr_word[74]
        183.0  u_corr_out/corr_word[31]$_DFFE_PP_/QN -> corr_word[31]
        183.6  u_corr_out/corr_word[16]$_DFFE_PP_/QN -> corr_word[16]
        185.3  u_corr_out/corr_word[76]$_DFFE_PP_/QN -> corr_word[76]
        189.2  u_corr_out/corr_word[60]$_DFFE_PP_/QN -> corr_word[60]

    port out scan_, worst 5:
        237.5  u_filter/memory_write_data[31]$_DFFE_PP_/QN -> scan_out[5]
        292.2  u_filter/memory_write_data[6]$_DFFE_PP_/QN -> scan_out[7]
        336.8  u_filter/memory_write_data[20]$_DFFE_PP_/QN -> scan_out[4]
        366.9  u_filter/memory_write_data[62]$_DFFE_PP_/QN -> scan_out[6]
        414.9  u_packer/pack[3][106]$_DFFE_PP_/QN -> scan_out[3]

    port out dmd_, worst 5:
        326.6  u_egress/e2_i_q[8]$_DFFE_PP_/QN -> dmd_i[8]
        327.8  u_egress/e2_i_q[4]$_DFFE_PP_/QN -> dmd_i[4]
        328.0  u_egress/e2_q_q[2]$_DFFE_PP_/QN -> dmd_q[2]
        328.8  u_egress/e2_carrier_q[1]$_DFFE_PP_/QN -> dmd_carrier[1]
        331.7  u_egress/e2_q_q[6]$_DFFE_PP_/QN -> dmd_q[6]

    port in scan_, worst 5:
        472.2  scan_in[6] -> u_replica/g_carrier[2].u_lfsr/snap_sr2_q[1][6]$_DFFE_PP_/SI
        480.9  scan_in[7] -> u_corr/sum_q[2][12]$_DFFE_PP_/SI
        481.9  scan_in[5] -> u_regs/outs[80]$_DFFE_PP_/SI
        499.9  scan_in[0] -> u_search/g_lane[24].u_lane/chain_q[16]$_DFF_P_/SI
        501.3  scan_in[4] -> u_lag_3/read_data_q[63]$_DFFE_PP_/SI

    port in rst_, worst 5:
        787.1  rst_dfe_n -> u_rst_dfe_core/sync_q$_DFF_PP0_/RESETN
        787.2  rst_dfe_n -> u_rst_dfe_core/meta_q$_DFF_PP0_/RESETN
        802.7  rst_core_n -> u_rst_core/sync_q$_DFF_PP0_/RESETN
        822.9  rst_core_n -> u_rst_core/meta_q$_DFF_PP0_/RESETN
        824.1  rst_core_n -> u_rst_core_cfg/sync_q$_DFF_PP0_/RESETN

    port in dfe_, worst 5:
       1592.1  dfe_valid -> u_ingress/storage_q[13][36]$_DFFE_PP_/D
       1592.2  dfe_valid -> u_ingress/storage_q[13][18]$_DFFE_PP_/D
       1592.2  dfe_valid -> u_ingress/storage_q[13][44]$_DFFE_PP_/D
       1592.2  dfe_valid -> u_ingress/storage_q[13][52]$_DFFE_PP_/D
       1592.3  dfe_valid -> u_ingress/storage_q[13][37]$_DFFE_PP_/D

    port in cfg_, worst 5:
       4225.6  cfg_in_frame -> u_ring/request_data[12]$_DFFE_PP_/D
       4233.4  cfg_in_frame -> u_ring/request_data[3]$_DFFE_PP_/D
       4233.5  cfg_in_frame -> u_ring/request_data[30]$_DFFE_PP_/D
       4233.7  cfg_in_frame -> u_ring/request_data[19]$_DFFE_PP_/D
       4234.3  cfg_in_frame -> u_ring/request_data[4]$_DFFE_PP_/D

    port out cfg_, worst 5:
       4730.6  u_ring/cfg_out_data[7]$_DFF_P_/QN -> cfg_out_data[7]
       4730.7  u_ring/cfg_out_frame$_DFF_P_/QN -> cfg_out_frame
       4733.8  u_ring/cfg_out_data[5]$_DFF_P_/QN -> cfg_out_data[5]
       4742.8  u_ring/cfg_out_data[2]$_DFF_P_/QN -> cfg_out_data[2]
       4746.1  u_ring/cfg_out_data[3]$_DFF_P_/QN -> cfg_out_data[3]

Release 2.0 at 888 ps:

::

    func_slow_setup: 30488 endpoints

    class                              count   worst     depth  cell  wire          skew
    between units                       7861    26.5      7/25   96%    4%     -22 to 21
    inside a unit                      19851    34.2      1/27   98%    2%      -10 to 9
    port in corr_                        167    37.1       7/9   96%    4%             -
    gate enable                           27   123.4      8/11   95%    5%    -158 to 10
    port in ho_                           28   130.3       5/5   91%    9%             -
    memory                              1173   130.4       3/8   94%    6%      -12 to 6
    port out corr_                        99   222.9       2/3   99%    1%       -3 to 2
    port out dmd_                         23   330.8       2/2   98%    2%        0 to 2
    port out scan_                         9   405.4       2/3   85%   15%     -16 to -1
    port in scan_                          9   472.4       5/7   96%    4%             -
    port in rst_                          14   731.9       2/5   96%    4%             -
    port in dfe_                        1102  1611.4       8/9   96%    4%             -
    port in cfg_                         116  4178.6     12/14   97%    3%             -
    port out cfg_                          9  4759.1       2/2   97%    3%             -

    depth: median/most cells between the registers; cell and wire: shares of the data delay;
    skew: capture minus launch clock arrival, in ps

    between units, worst 5:
         26.5  u_ingress/word_q[6]$_DFFE_PP_/QN -> u_replica/g_carrier[2].u_lfsr/sr2_q[11]$_DFFE_PP_/D
         26.8  u_corr/dump_q[4][0][19]$_DFFE_PP_/QN -> u_filter/de_q[0][13]$_DFFE_PP_/D
         29.3  u_corr/dump_q[4][0][19]$_DFFE_PP_/QN -> u_filter/de_q[0][17]$_DFFE_PP_/D
         29.3  u_ingress/word_q[6]$_DFFE_PP_/QN -> u_replica/g_carrier[2].u_lfsr/sr2_q[9]$_DFFE_PP_/D
         29.7  u_ingress/word_q[6]$_DFFE_PP_/QN -> u_replica/g_carrier[2].u_lfsr/sr2_q[10]$_DFFE_PP_/D

    inside a unit, worst 5:
         34.2  u_filter/u_multiplier/digit_q[1][0]$_DFF_P_/QN -> u_filter/u_multiplier/pair_low_q[27]$_DFF_P_/D
         35.0  u_filter/u_multiplier/digit_q[1][0]$_DFF_P_/QN -> u_filter/u_multiplier/pair_low_q[25]$_DFF_P_/D
         41.2  u_search/u_energy/return3_carrier[0]$_DFF_P_/QN -> u_search/u_energy/write_data[36]$_DFFE_PP_/D
         43.0  u_filter/u_multiplier/digit_q[1][0]$_DFF_P_/QN -> u_filter/u_multiplier/pair_low_q[26]$_DFF_P_/D
         43.5  u_seq/time_q[13]$_DFFE_PP_/QN -> u_seq/g_rate[0].part_high_high[20]$_DFFE_PP_/D

    port in corr_, worst 5:
         37.1  corr_ready -> u_corr_out/overruns[45]$_DFFE_PP_/D
         41.4  corr_ready -> u_corr_out/overruns[38]$_DFFE_PP_/D
         41.5  corr_ready -> u_corr_out/overruns[43]$_DFFE_PP_/D
         42.7  corr_ready -> u_corr_out/overruns[51]$_DFFE_PP_/D
         46.4  corr_ready -> u_corr_out/overruns[62]$_DFFE_PP_/D

    gate enable, worst 5:
        123.4  u_rst_core/sync_q$_DFF_PP0_/QN -> u_gate_search/u_icg/ENA
        153.6  u_rst_core/sync_q$_DFF_PP0_/QN -> u_gate_replica/enable_q$_DFF_P_/D
        154.0  ho_strobe -> u_gate_seq/enable_q$_DFF_P_/D
        155.5  u_rst_core/sync_q$_DFF_PP0_/QN -> u_gate_seq/u_icg/ENA
        164.0  u_rst_core/sync_q$_DFF_PP0_/QN -> u_gate_search/enable_q$_DFF_P_/D

    port in ho_, worst 5:
        130.3  ho_strobe -> u_seq/time_q[23]$_DFFE_PP_/D
        131.9  ho_strobe -> u_seq/time_q[19]$_DFFE_PP_/D
        131.9  ho_strobe -> u_seq/time_q[20]$_DFFE_PP_/D
        132.0  ho_strobe -> u_seq/time_q[22]$_DFFE_PP_/D
        132.1  ho_strobe -> u_seq/time_q[21]$_DFFE_PP_/D

    memory, worst 5:
        130.4  u_bridge/acc_wdata[4]$_DFFE_PP_/QN -> u_capture_0/u_ram/wd_in[68]
        159.0  u_packer/ring_data[3]$_DFF_P_/QN -> u_capture_3/u_ram/wd_in[62]
        159.5  u_packer/ring_data[3]$_DFF_P_/QN -> u_capture_3/u_ram/wd_in[101]
        160.5  u_packer/ring_data[3]$_DFF_P_/QN -> u_capture_3/u_ram/wd_in[98]
        160.6  u_packer/ring_data[3]$_DFF_P_/QN -> u_capture_3/u_ram/wd_in[104]

    port out corr_, worst 5:
        222.9  u_corr_out/corr_word[51]$_DFFE_PP_/QN -> corr_word[51]
        225.2  u_corr_out/corr_word[35]$_DFFE_PP_/QN -> corr_word[35]
        232.2  u_corr_out/corr_word[52]$_DFFE_PP_/QN -> corr_word[52]
        232.9  u_corr_out/corr_word[77]$_DFFE_PP_/QN -> corr_word[77]
        234.9  u_corr_out/corr_word[46]$_DFFE_PP_/QN -> corr_word[46]

    port out dmd_, worst 5:
        330.8  u_egress/e2_q_q[6]$_DFFE_PP_/QN -> dmd_q[6]
        331.1  u_egress/e2_i_q[3]$_DFFE_PP_/QN -> dmd_i[3]
        332.0  u_egress/e2_carrier_q[1]$_DFFE_PP_/QN -> dmd_carrier[1]
        332.1  u_egress/e2_i_q[0]$_DFFE_PP_/QN -> dmd_i[0]
        333.4  u_egress/e2_i_q[8]$_DFFE_PP_/QN -> dmd_i[8]

    port out scan_, worst 5:
        405.4  u_wipeoff/wb_df_q[39]$_DFFE_PP_/QN -> scan_out[4]
        412.9  u_seq/staging[60]$_DFFE_PP_/QN -> scan_out[5]
        415.3  u_filter/memory_write_data[60]$_DFFE_PP_/QN -> scan_out[6]
        444.7  u_corr_out/corr_word[51]$_DFFE_PP_/QN -> scan_out[7]
        452.5  u_packer/pack[0][88]$_DFFE_PP_/QN -> scan_out[1]

    port in scan_, worst 5:
        472.4  scan_in[1] -> u_search/g_lane[7].u_lane/chain_q[17]$_DFF_P_/SI
        475.2  scan_in[2] -> u_search/g_lane[3].u_lane/chain_q[16]$_DFF_P_/SI
        479.8  scan_in[0] -> u_search/g_lane[10].u_lane/chain_q[10]$_DFF_P_/SI
        480.0  scan_in[4] -> u_lag_3/read_data_q[33]$_DFFE_PP_/SI
        484.5  scan_in[6] -> u_wipeoff/d_q_q[1]$_DFF_P_/SI

    port in rst_, worst 5:
        731.9  rst_core_n -> u_rst_core/sync_q$_DFF_PP0_/RESETN
        748.7  rst_core_n -> u_rst_core/meta_q$_DFF_PP0_/RESETN
        838.8  rst_cfg_n -> u_rst_cfg_core/sync_q$_DFF_PP0_/RESETN
        839.0  rst_cfg_n -> u_rst_cfg_core/meta_q$_DFF_PP0_/RESETN
        841.6  rst_cfg_n -> u_rst_cfg/sync_q$_DFF_PP0_/RESETN

    port in dfe_, worst 5:
       1611.4  dfe_valid -> u_ingress/storage_q[8][20]$_DFFE_PP_/D
       1613.1  dfe_valid -> u_ingress/storage_q[8][30]$_DFFE_PP_/D
       1613.1  dfe_valid -> u_ingress/storage_q[8][23]$_DFFE_PP_/D
       1613.3  dfe_valid -> u_ingress/storage_q[8][33]$_DFFE_PP_/D
       1614.1  dfe_valid -> u_ingress/storage_q[8][36]$_DFFE_PP_/D

    port in cfg_, worst 5:
       4178.6  cfg_in_frame -> u_ring/request_data[4]$_DFFE_PP_/D
       4182.9  cfg_in_frame -> u_ring/request_data[9]$_DFFE_PP_/D
       4192.4  cfg_in_frame -> u_ring/request_data[0]$_DFFE_PP_/D
       4193.1  cfg_in_frame -> u_ring/request_data[7]$_DFFE_PP_/D
       4193.8  cfg_in_frame -> u_ring/request_data[3]$_DFFE_PP_/D

    port out cfg_, worst 5:
       4759.1  u_ring/cfg_out_data[1]$_DFF_P_/QN -> cfg_out_data[1]
       4791.2  u_ring/cfg_out_data[3]$_DFF_P_/QN -> cfg_out_data[3]
       4792.8  u_ring/cfg_out_frame$_DFF_P_/QN -> cfg_out_frame
       4798.7  u_ring/cfg_out_data[5]$_DFF_P_/QN -> cfg_out_data[5]
       4799.8  u_ring/cfg_out_data[2]$_DFF_P_/QN -> cfg_out_data[2]

The lag accumulate, the hazard that the architecture fixes at one cycle, keeps +48.2 ps on
release 2.0 (``u_search/g_lane[28].u_lane/replica`` into its ``sum``, 24 cells), against −24.2 ps
on release 1.3's layout at 888 ps (``g_lane[1]``, 20 cells), both with the flow's extraction.

Hold in func at FF, release 1.3 (the same at both periods):

::

    func_fast_hold: 30370 endpoints

    class                              count   worst     depth  cell  wire          skew
    port in ho_                           28    13.5       3/5   87%   13%             -
    memory                              1085    21.1       3/6   87%   13%       -2 to 8
    between units                       3213    21.9       2/9   96%    4%     -14 to 15
    inside a unit                      24923    23.1      1/10   97%    3%       -6 to 6
    port in dfe_                         881    23.3       3/5   92%    8%             -
    port in corr_                          8    24.5       6/7   97%    3%             -
    port in scan_                         10    26.7       4/7   92%    8%             -
    port in cfg_                          54    27.1       4/6   88%   12%             -
    port out dmd_                         23    32.9       2/2   98%    2%        1 to 2
    port out corr_                        99    33.2       2/2   98%    2%       -0 to 2
    gate enable                           27    35.6       2/5   87%   13%      -76 to 2
    port out cfg_                          9    72.4       2/2   93%    7%             -
    port out scan_                        10   107.8       4/5   84%   16%      -2 to -1

Release 2.0:

::

    func_fast_hold: 30370 endpoints

    class                              count   worst     depth  cell  wire          skew
    port in ho_                           28    11.0       3/3   88%   12%             -
    port in corr_                         70    21.8       6/7   89%   11%             -
    inside a unit                      24103    22.4       1/9   98%    2%       -7 to 7
    between units                       4054    22.9       1/9   96%    4%     -10 to 13
    port in dfe_                         799    24.1       4/6   92%    8%             -
    port in cfg_                          53    24.8       5/7   90%   10%             -
    memory                              1085    25.7       3/5   88%   12%       -4 to 6
    port out corr_                        99    36.1       2/3   97%    3%      -6 to -2
    gate enable                           27    36.7       1/4   79%   21%      -76 to 4
    port in scan_                         10    40.3       5/7   92%    8%             -
    port out dmd_                         23    42.8       2/2   96%    4%      -5 to -3
    port out cfg_                          9    55.3       2/2   94%    6%             -
    port out scan_                        10    69.4       2/3   72%   28%     -12 to -5

Clocks
------

From ``make clock_report`` on each database. Release 1.3's figures at 941 ps are those of its own
run (commit 3b1b64b's doc/clock_regions.rst), and at 888 ps its clock report run again with the
constraints at 888 ps.

.. list-table::
   :header-rows: 1

   * - Region
     - Insertion at SS / FF, release 1.3 (ps)
     - Insertion at SS / FF, release 2.0 (ps)
     - Enable slack at SS / FF, release 1.3 at 941 ps
     - Enable slack at SS / FF, release 1.3 at 888 ps
     - Enable slack at SS / FF, release 2.0
   * - ingress
     - 260–268 / 170–175
     - 260–271 / 168–179
     - 382 / 646
     - 329 / 593
     - 315 / 576
   * - wipeoff
     - 249–264 / 165–175
     - 260–268 / 167–178
     - 284 / 581
     - 231 / 528
     - 182 / 502
   * - replica
     - 250–261 / 162–172
     - 262–272 / 166–180
     - 251 / 566
     - 198 / 513
     - 178 / 502
   * - capture
     - 256–270 / 168–176
     - 262–273 / 172–182
     - 284 / 578
     - 231 / 524
     - 283 / 558
   * - search
     - 256–263 / 165–174
     - 269–279 / 174–186
     - 275 / 572
     - 222 / 519
     - 123 / 472
   * - track
     - 258–266 / 168–176
     - 255–264 / 168–174
     - 287 / 582
     - 234 / 529
     - 177 / 501
   * - seq
     - 267–281 / 172–186
     - 254–264 / 165–178
     - 297 / 590
     - 244 / 537
     - 156 / 495
   * - egress
     - 254–260 / 166–171
     - 254–263 / 169–174
     - 313 / 597
     - 260 / 544
     - 174 / 505
   * - cfg
     - 269–274 / 175–180
     - 260–275 / 169–182
     - 342 / 610
     - 289 / 557
     - 190 / 513

Skew at SS is 31.9 ps on release 1.3 and 25.0 ps on release 2.0. The search gate's enable, which
crosses the block from the sequencer, lost the most: 123 ps at SS against 222 ps on release 1.3's
layout at the same period.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 at 941 ps (its run)
     - Release 2.0 at 888 ps
   * - Gated share of clk_core flops
     - 99.0% of 13,409
     - 99.0% of 13,409
   * - SLVT share of cells
     - 4.3% of 85,087
     - 11.0% of 86,734
   * - Cells synthesized (sign-off's count) and in the final layout
     - 68,927 (release 1.2's RTL) and 85,087
     - 69,999 and 86,734
   * - Utilization at the floorplan and routed
     - 52.2% and 59.3%
     - 52.4% and 59.8%
   * - Die
     - 233.98 × 157.68 um, 36,894 um²
     - the same
   * - Wire length
     - 508,581 um
     - 520,097 um
   * - Power on the workload, leakage
     - 46.59 mW, 1.5 mW
     - 47.89 mW, 1.57 mW
   * - Static IR drop, VDD and VSS
     - 1.49% and 1.50%
     - 1.49% and 1.50%
   * - Search and handover cycles, dropped samples
     - 4,170, 13, 0
     - 4,170, 13, 0

Sign-off's power and ir checks on release 1.3's layout at 888 ps, with its own RTL and model at
the new period, give 47.61 mW on the workload (clock network 4.82, flops 8.55, other logic 2.79,
memories 31.44, leakage 1.49 mW) and 1.49% and 1.50% of static drop. So at the same clock the new
layout takes 0.28 mW more, 0.15 of it in the clock network and 0.07 in leakage, from its larger
trees and the SLVT cells that repair placed. Power and IR rest on typical-only memory views and
are estimates. The DRC check drew its default
77 windows, and runs with other seeds are recorded apart (runs/2026-12-22-drc-windows-2.0.rst).
