Release 2.1: the 1.125 GHz grade's power recovery from a clean checkout
=======================================================================

We ran ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 528a641, beside the
checkout, so that sign-off's lock check finds the locked files. It rebuilt release 2.1 from the
RTL to GDS and the views at 888 ps, ran the whole sign-off of level ``bsync_1125`` in 1,662 s
and then the project's checks. The whole run took 1,952 s and ended with make's exit status 0,
every project check passing. The final DEF is byte for byte that of the working build whose
abstract and timing models were handed off in 88d659e. A trial of the same run on 88d659e, before
the gate check's mend, gave the same DEF and sign-off figures and failed only the gate check's
``strobe_offsets``, as release 2.0 did.

::

    PASS  slack        39 of 39 items passed
    PASS  power        5 of 5 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
          note: 39029 markers lie in 16 rules that stock blocks break too, and are not judged
    OPEN  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    figures: ... synth_cells=69499 ... power_mw=37.245 period_ns=0.888 setup_slack_ns=0.011665 hold_slack_ns=0.015046
    SIGNOFF OPEN bsync_1125 (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

The mutation check reports the same five survivors as release 2.0 (13, 14, 20, 21 and 29 in its
list, and 94, 101 and 103 in control logic). Survivor 29 is the lag wrapper's read register, 28 in
release 2.0's list, at its new line behind the two port gates. No enable of a new leaf gate
survives, so the cause in signoff/pending stands. ``signoff run --release`` was not run.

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
     - pass, 18 s
   * - ``version_trial``
     - pass, four bits moved to give 0x8103
   * - ``scan_shift``
     - pass, ten chains, no mismatch
   * - ``reset_xcheck``
     - pass, RTL and netlist
   * - ``clock_report``
     - pass at SS, TT and FF, with 9 region gates and 16 leaf gates
   * - ``check_floorplan``
     - pass, 52.40% at the floorplan
   * - ``gate_check``
     - pass, all 12 runs
   * - ``release_targets``
     - pass
   * - ``spare_check``
     - pass, 834 spares, version 0x0201

Sign-off's power check gives the workload's power and leakage, and ``make release_targets``
holds them and the final DEF's SLVT share to release 2.1's own targets::

    release_targets power_mw: 37.245 mW, target 43.0 mW: pass
    release_targets leakage_power_mw: 1.480 mW, target 1.49 mW: pass
    release_targets slvt_share: 1.96% (1708 of 87070 cells), target 11.0%: pass
    RELEASE TARGETS PASS

Power
-----

Power comes from sign-off's power check at TT with the workload's activity on the final netlist,
split by ``make power_measure`` (runs/2026-12-22-power-measure.rst). Release 2.0's figures are
from its own run (ab165f6). The second workload is the testbench's ``two_handovers`` run, which
``signoff/bsync_1125_handovers.toml`` names, on both releases' final databases; its tables come
from ``make power_measure POWER_TEST=two_handovers`` on each. Every figure is an estimate, because
the memory views are typical only and the activity has no glitches.

.. list-table:: Power by kind (mW)
   :header-rows: 1

   * - Kind
     - 2.0, workload
     - 2.1, workload
     - 2.0, two handovers
     - 2.1, two handovers
   * - Clock network
     - 4.98
     - 4.25
     - 5.64
     - 4.84
   * - Flops
     - 8.56
     - 7.17
     - 9.90
     - 8.52
   * - Other logic
     - 2.91
     - 2.72
     - 3.25
     - 3.04
   * - Memories, Liberty part
     - 9.84
     - 1.51
     - 17.02
     - 1.64
   * - Memories, fixed figure
     - 21.60
     - 21.60
     - 21.60
     - 21.60
   * - Total
     - 47.89
     - 37.25
     - 57.40
     - 39.64
   * - Leakage, inside the rows above
     - 1.57
     - 1.48
     - 1.56
     - 1.48

.. list-table:: Power by clock region (mW, with the fixed memory figure)
   :header-rows: 1

   * - Region
     - 2.0, workload
     - 2.1, workload
     - 2.0, two handovers
     - 2.1, two handovers
   * - ingress
     - 0.75
     - 0.84
     - 0.75
     - 0.84
   * - wipeoff
     - 4.48
     - 4.38
     - 4.46
     - 4.35
   * - replica
     - 4.27
     - 4.12
     - 4.27
     - 4.12
   * - capture
     - 14.92
     - 13.17
     - 19.24
     - 14.08
   * - search
     - 8.59
     - 6.38
     - 13.89
     - 7.95
   * - track
     - 1.55
     - 1.51
     - 1.47
     - 1.45
   * - seq
     - 11.13
     - 4.61
     - 11.13
     - 4.61
   * - egress
     - 1.37
     - 1.40
     - 1.39
     - 1.43
   * - cfg
     - 0.19
     - 0.21
     - 0.16
     - 0.18
   * - clk_dfe and clk_cfg domains, trunk and ports
     - 0.63
     - 0.65
     - 0.63
     - 0.65

By unit on the workload, the prediction memories fell from 8.45 to 3.99 mW, the lag memories from
7.56 to 5.36 mW, the capture memories from 14.32 to 12.68 mW and the sequencer from 1.67 to
0.23 mW, and the clock network at the top level from 4.94 to 4.20 mW, since most of the seq tree
now hangs behind the pipeline gate. The other units moved by less than 0.15 mW each. The hold
buffers rose from 0.12 to 0.16 mW and the balance buffers from 0.06 to 0.10 mW.

.. list-table:: Memory clock edges per access
   :header-rows: 1

   * - Memory
     - 2.0, workload
     - 2.1, workload
     - 2.0, two handovers
     - 2.1, two handovers
   * - Capture (each)
     - 26.1 to 26.4
     - 1.0
     - 28.8
     - 1.0
   * - Lag, read port
     - 137.0 to 236.9
     - 1.0
     - 372.4
     - 1.0
   * - Lag, write port
     - 137.0
     - 1.0
     - 131.9
     - 1.0
   * - Prediction (each)
     - 11,807.3
     - 1.2 (7 edges, 6 accesses)
     - 5,486.1
     - 1.1 (8 edges, 7 accesses)
   * - Tracking
     - 3.4
     - 1.0
     - 4.1
     - 1.0

Each memory in release 2.1 takes one edge more than it has accesses: the probe counts the first
clock edge of the run, at which the four-state simulation still has the enable unknown, as a
rising edge of the gated clock. The gate check judges every edge after reset and finds none
without an access.

.. list-table:: Region gates open against work, on the workload (share of 96,196 cycles)
   :header-rows: 1

   * - Region
     - Open
     - Work
     - Clocked power without work, 2.0
     - Clocked power without work, 2.1
   * - ingress
     - 99.2%
     - 99.1%
     - 0.000 mW
     - 0.000 mW
   * - wipeoff
     - 99.2%
     - 99.2%
     - 0.003 mW
     - 0.003 mW
   * - replica
     - 99.2%
     - 81.7%
     - 0.574 mW
     - 0.553 mW
   * - capture
     - 14.0%
     - 13.1%
     - 0.132 mW
     - 0.028 mW
   * - search
     - 9.1%
     - 9.1%
     - 0.019 mW
     - 0.005 mW
   * - track
     - 1.4%
     - 1.2%
     - 0.014 mW
     - 0.010 mW
   * - seq
     - 73.6%
     - 0.1%
     - 7.055 mW
     - 0.572 mW
   * - egress
     - 99.2%
     - 99.1%
     - 0.001 mW
     - 0.001 mW
   * - cfg
     - 6.1%
     - 0.9%
     - 0.072 mW
     - 0.071 mW

The region gates open as before, since their enables did not change. What a region clocks while
it has no work fell where the leaf gates hold its memories or pipeline back: in seq from 7.06 to
0.57 mW, the state, status and dump registers that the seq gate still clocks in tracking. On the
two-handover run the shares are alike (seq open 74.0% with work in 0.1%, 7.05 mW without work
in release 2.0 and 0.57 mW in 2.1).

.. list-table:: Leakage and threshold voltage (standard cells but fill and taps)
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - SLVT cells
     - 9,569 of 86,734 (11.0%)
     - 1,708 of 87,070 (2.0%), 755 of them in the clock network
   * - LVT and RVT cells
     - 8,921 and 68,244
     - 8,979 and 76,383
   * - Standard cell leakage at TT
     - 0.148 mW (SLVT 0.128)
     - 0.062 mW (SLVT 0.041)
   * - Memory leakage at TT
     - 1.418 mW
     - 1.418 mW
   * - SLVT cells outside the clock network with more than 40 ps of setup slack
     - 8,893
     - 138

The leakage stage moved 9,217 cells (flow/leakage.tcl's report): SLVT to LVT where a path kept
15 ps of setup, and LVT to RVT after. The SLVT cells left outside the clock network lie mostly
on paths with 20 to 40 ps of slack (783 of 953).

Setup and hold
--------------

Sign-off's slack at each mode and corner, in ps.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Release 2.0, setup / hold
     - Release 2.1, setup / hold
   * - func, SS
     - +26.3 / +51.6
     - +11.7 / +42.0
   * - func, TT
     - +129.3 / +29.5
     - +124.2 / +22.3
   * - func, FF
     - +179.3 / +19.3
     - +182.0 / +15.0
   * - shift, SS
     - +852.9 / +54.6
     - +806.6 / +46.8
   * - shift, TT
     - +864.8 / +36.8
     - +833.5 / +32.3
   * - shift, FF
     - +871.1 / +21.4
     - +848.2 / +21.3

Release 2.1's worst setup paths at SS are inputs: ``ho_strobe`` into ``u_gate_seq/enable_q``
(+11.7 ps) and into ``u_seq/time_q[9]`` (+14.2 ps), and ``corr_ready`` into
``u_corr_out/overruns[61]`` (+15.2 ps). The leakage stage spent the slack of these paths down to
its 15 ps floor in the flow's timing, which reads them a few ps higher than sign-off. The worst
hold path is ``ho_time[20]`` into ``u_seq/time_q[20]`` at FF (+15.0 ps).

Paths by class
--------------

``make path_classes CLASS_MARGIN=5000 CLASS_SUMMARY_ARGS=--by-type`` on the final layout times
every endpoint with the flow's own extraction, one corner a session, and gives each class its
worst five paths. The leaf gates' enables form a class of their own. Release 2.0's lists are in
its record. Setup in func at SS:

::

    func_slow_setup: 30504 endpoints

    class                              count   worst     depth  cell  wire          skew
    inside a unit                      20295    15.0      1/25   98%    2%     -13 to 14
    between units                       7433    15.0      8/23   97%    3%     -24 to 23
    port in corr_                        166    15.4     11/13   97%    3%             -
    port in ho_                           28    17.5       5/6   96%    4%             -
    gate enable                           27    22.8      6/10   94%    6%    -185 to 22
    port out dmd_                         23    24.5       4/4   95%    5%      -7 to -4
    memory                              1158    75.9      3/11   94%    6%     -23 to 12
    port out corr_                        99   183.6       2/4   99%    1%      -5 to -3
    port out scan_                         9   346.5       3/4   90%   10%      -5 to 14
    leaf gate enable                      16   350.0       2/3   94%    6%   -133 to -84
    port in scan_                          9   465.5       4/6   96%    4%             -
    port in rst_                          14   777.3       3/3   95%    5%             -
    port in dfe_                        1102  1463.3      9/13   97%    3%             -
    port in cfg_                         116  3946.9     14/19   98%    2%             -
    port out cfg_                          9  4685.5       2/2   94%    6%             -

    depth: median/most cells between the registers; cell and wire: shares of the data delay;
    skew: capture minus launch clock arrival, in ps

    inside a unit, worst 5:
         15.0  u_filter/slip_q[0]$_DFFE_PP_/QN -> u_filter/d_sum[19]$_DFFE_PP_/D
         15.1  u_filter/multiply_gain[10]$_DFFE_PP_/QN -> u_filter/u_multiplier/digit_q[1][21]$_DFF_P_/D
         15.1  u_seq/doppler_base[17]$_DFFE_PP_/QN -> u_seq/g_carrier[3].multiplicand[31]$_DFFE_PP_/D
         15.1  u_filter/multiply_gain[1]$_DFFE_PP_/QN -> u_filter/u_multiplier/digit_q[3][20]$_DFF_P_/D
         15.1  u_search/u_energy/magnitude_i[14]$_DFF_P_/QN -> u_search/u_energy/high_low_i[17]$_DFF_P_/D

    between units, worst 5:
         15.0  u_regs/lengths[71]$_DFFE_PP_/QN -> u_seq/load_delay[71]$_DFFE_PP_/D
         15.1  u_regs/scales[12]$_DFFE_PP_/QN -> u_seq/g_carrier[0].part_high_high[16]$_DFFE_PP_/D
         15.1  u_regs/scales[12]$_DFFE_PP_/QN -> u_seq/g_carrier[0].part_high_high[18]$_DFFE_PP_/D
         15.1  u_corr/dump_q[1][3][19]$_DFFE_PP_/QN -> u_filter/de_q[3][17]$_DFFE_PP_/D
         15.2  u_regs/scales[19]$_DFFE_PP_/QN -> u_seq/g_carrier[1].part_low_low[23]$_DFFE_PP_/D

    port in corr_, worst 5:
         15.4  corr_ready -> u_corr_out/corr_valid$_DFFE_PP_/D
         16.4  corr_ready -> u_corr_out/overruns[61]$_DFFE_PP_/D
         17.7  corr_ready -> u_corr_out/corr_word[64]$_DFFE_PP_/D
         17.7  corr_ready -> u_corr_out/corr_word[95]$_DFFE_PP_/D
         18.0  corr_ready -> u_corr_out/corr_word[87]$_DFFE_PP_/D

    port in ho_, worst 5:
         17.5  ho_strobe -> u_seq/time_q[9]$_DFFE_PP_/D
         18.8  ho_strobe -> u_seq/time_q[8]$_DFFE_PP_/D
         20.4  ho_strobe -> u_seq/time_q[6]$_DFFE_PP_/D
         21.7  ho_strobe -> u_seq/time_q[5]$_DFFE_PP_/D
         24.1  ho_strobe -> u_seq/time_q[10]$_DFFE_PP_/D

    gate enable, worst 5:
         22.8  ho_strobe -> u_gate_seq/enable_q$_DFF_P_/D
        133.3  u_rst_core/sync_q$_DFF_PP0_/QN -> u_gate_capture/u_icg/ENA
        141.5  u_ingress/carrier_q[1]$_DFFE_PP_/QN -> u_gate_replica/enable_q$_DFF_P_/D
        146.4  u_ingress/carrier_q[1]$_DFFE_PP_/QN -> u_gate_wipeoff/enable_q$_DFF_P_/D
        156.4  u_rst_core/sync_q$_DFF_PP0_/QN -> u_gate_capture/enable_q$_DFF_P_/D

    port out dmd_, worst 5:
         24.5  u_egress/e2_i_q[3]$_DFFE_PP_/QN -> dmd_i[3]
         26.6  u_egress/e2_i_q[8]$_DFFE_PP_/QN -> dmd_i[8]
         32.1  u_egress/e2_i_q[4]$_DFFE_PP_/QN -> dmd_i[4]
         34.5  u_egress/e2_i_q[1]$_DFFE_PP_/QN -> dmd_i[1]
         37.1  u_egress/e2_q_q[5]$_DFFE_PP_/QN -> dmd_q[5]

    memory, worst 5:
         75.9  u_bridge/acc_wdata[32]$_DFFE_PP_/QN -> u_capture_0/u_ram/wd_in[96]
         91.3  u_bridge/acc_wdata[17]$_DFFE_PP_/QN -> u_capture_0/u_ram/wd_in[81]
        102.3  u_bridge/acc_wdata[43]$_DFFE_PP_/QN -> u_capture_0/u_ram/wd_in[107]
        108.0  u_bridge/acc_wdata[31]$_DFFE_PP_/QN -> u_capture_0/u_ram/wd_in[95]
        121.6  u_bridge/acc_wdata[6]$_DFFE_PP_/QN -> u_capture_0/u_ram/wd_in[70]

    port out corr_, worst 5:
        183.6  u_corr_out/corr_word[19]$_DFFE_PP_/QN -> corr_word[19]
        184.6  u_corr_out/corr_word[49]$_DFFE_PP_/QN -> corr_word[49]
        185.4  u_corr_out/corr_valid$_DFFE_PP_/QN -> corr_valid
        200.0  u_corr_out/corr_word[3]$_DFFE_PP_/QN -> corr_word[3]
        200.5  u_corr_out/corr_word[36]$_DFFE_PP_/QN -> corr_word[36]

    port out scan_, worst 5:
        346.5  u_filter/memory_write_data[51]$_DFFE_PP_/QN -> scan_out[6]
        355.8  u_packer/pack[0][73]$_DFFE_PP_/QN -> scan_out[0]
        356.0  u_packer/pack[0][77]$_DFFE_PP_/QN -> scan_out[1]
        381.0  u_packer/pack[2][122]$_DFFE_PP_/QN -> scan_out[2]
        384.5  u_packer/pack[3][80]$_DFFE_PP_/QN -> scan_out[3]

    leaf gate enable, worst 5:
        350.0  u_filter/memory_enable$_DFF_P_/QN -> u_track/u_clock_gate/u_icg/ENA
        411.0  u_seq/state[2]$_DFFE_PP_/QN -> u_seq/u_load_clock_gate/u_icg/ENA
        457.5  u_packer/mem_enable[1]$_DFF_P_/QN -> u_capture_1/u_clock_gate/u_icg/ENA
        457.7  u_seq/predict_enable[1]$_DFF_P_/QN -> u_predict_1/u_clock_gate/u_icg/ENA
        461.3  u_search/u_energy/mem_write_enable[1]$_DFF_P_/QN -> u_lag_1/u_write_clock_gate/u_icg/ENA

    port in scan_, worst 5:
        465.5  scan_in[5] -> u_seq/g_rate[1].pair_low[12]$_DFFE_PP_/SI
        476.5  scan_in[1] -> u_search/g_lane[15].u_lane/chain_i[19]$_DFF_P_/SI
        477.0  scan_in[2] -> u_search/g_lane[9].u_lane/chain_i[15]$_DFF_P_/SI
        480.6  scan_in[6] -> u_seq/g_carrier[1].part_low_high[9]$_DFFE_PP_/SI
        482.1  scan_in[0] -> u_search/g_lane[23].u_lane/chain_i[19]$_DFF_P_/SI

    port in rst_, worst 5:
        777.3  rst_dfe_n -> u_rst_dfe_core/sync_q$_DFF_PP0_/RESETN
        781.8  rst_core_n -> u_rst_core/sync_q$_DFF_PP0_/RESETN
        785.3  rst_dfe_n -> u_rst_dfe_core/meta_q$_DFF_PP0_/RESETN
        790.4  rst_cfg_n -> u_rst_cfg_core/sync_q$_DFF_PP0_/RESETN
        790.5  rst_cfg_n -> u_rst_cfg_core/meta_q$_DFF_PP0_/RESETN

    port in dfe_, worst 5:
       1463.3  dfe_valid -> u_ingress/storage_q[2][52]$_DFFE_PP_/D
       1463.4  dfe_valid -> u_ingress/storage_q[2][45]$_DFFE_PP_/D
       1463.7  dfe_valid -> u_ingress/storage_q[2][51]$_DFFE_PP_/D
       1463.9  dfe_valid -> u_ingress/storage_q[2][32]$_DFFE_PP_/D
       1464.4  dfe_valid -> u_ingress/storage_q[2][43]$_DFFE_PP_/D

    port in cfg_, worst 5:
       3946.9  cfg_in_frame -> u_ring/request_data[25]$_DFFE_PP_/D
       3948.6  cfg_in_frame -> u_ring/request_data[20]$_DFFE_PP_/D
       3949.2  cfg_in_frame -> u_ring/request_data[10]$_DFFE_PP_/D
       3949.8  cfg_in_frame -> u_ring/request_data[4]$_DFFE_PP_/D
       3950.5  cfg_in_frame -> u_ring/request_data[12]$_DFFE_PP_/D

    port out cfg_, worst 5:
       4685.5  u_ring/cfg_out_data[4]$_DFF_P_/QN -> cfg_out_data[4]
       4692.1  u_ring/cfg_out_data[7]$_DFF_P_/QN -> cfg_out_data[7]
       4692.4  u_ring/cfg_out_data[6]$_DFF_P_/QN -> cfg_out_data[6]
       4693.5  u_ring/cfg_out_data[0]$_DFF_P_/QN -> cfg_out_data[0]
       4693.8  u_ring/cfg_out_data[2]$_DFF_P_/QN -> cfg_out_data[2]

Hold in func at FF:

::

    func_fast_hold: 30386 endpoints

    class                              count   worst     depth  cell  wire          skew
    port in ho_                           28    17.7       3/4   90%   10%             -
    port in dfe_                         948    19.4       3/6   91%    9%             -
    inside a unit                      24074    22.2      1/10   98%    2%       -5 to 6
    between units                       4035    22.5       2/7   97%    3%     -12 to 10
    memory                              1085    23.9       3/5   85%   15%      -16 to 1
    port in corr_                          6    26.6       7/8   99%    1%             -
    gate enable                           27    30.8       2/4   84%   16%      -94 to 7
    port out corr_                        99    38.5       2/4   98%    2%       -1 to 1
    port in scan_                         10    44.0       4/7   93%    7%             -
    port in cfg_                          16    53.1      4/11   90%   10%             -
    port out cfg_                          9    93.7       2/2   87%   13%             -
    port out scan_                        10    97.2       3/4   80%   20%      -2 to 10
    port out dmd_                         23    99.7       4/4   88%   12%      -3 to -1
    leaf gate enable                      16   111.7       2/3   87%   13%    -77 to -42

    depth: median/most cells between the registers; cell and wire: shares of the data delay;
    skew: capture minus launch clock arrival, in ps

    port in ho_, worst 5:
         17.7  ho_time[20] -> u_seq/time_q[20]$_DFFE_PP_/D
         20.2  ho_time[15] -> u_seq/time_q[15]$_DFFE_PP_/D
         20.6  ho_time[23] -> u_seq/time_q[23]$_DFFE_PP_/D
         20.7  ho_time[0] -> u_seq/time_q[0]$_DFFE_PP_/D
         20.7  ho_time[14] -> u_seq/time_q[14]$_DFFE_PP_/D

    port in dfe_, worst 5:
         19.4  dfe_data[37] -> u_ingress/storage_q[0][37]$_DFFE_PP_/D
         19.5  dfe_data[37] -> u_ingress/storage_q[2][37]$_DFFE_PP_/D
         19.6  dfe_data[37] -> u_ingress/storage_q[1][37]$_DFFE_PP_/D
         20.4  dfe_data[43] -> u_ingress/storage_q[0][43]$_DFFE_PP_/D
         20.6  dfe_data[43] -> u_ingress/storage_q[1][43]$_DFFE_PP_/D

    inside a unit, worst 5:
         22.2  u_search/u_energy/write_data[62]$_DFFE_PP_/QN -> u_search/u_energy/write_data[35]$_DFFE_PP_/SI
         22.2  u_filter/word_data[90]$_DFFE_PP_/QN -> u_filter/word_data[85]$_DFFE_PP_/SI
         22.4  u_search/u_energy/write_data[58]$_DFFE_PP_/QN -> u_search/u_energy/write_data[20]$_DFFE_PP_/SI
         22.5  u_search/u_energy/write_data[43]$_DFFE_PP_/QN -> u_search/u_energy/write_data[38]$_DFFE_PP_/SI
         22.7  u_search/g_lane[11].u_lane/chain_q[4]$_DFF_P_/QN -> u_search/g_lane[12].u_lane/sum_q[18]$_DFF_P_/SI

    between units, worst 5:
         22.5  u_filter/word_data[85]$_DFFE_PP_/QN -> u_corr_out/pending_valid[0]$_DFFE_PP_/SI
         22.8  u_filter/word_data[93]$_DFFE_PP_/QN -> u_wipeoff/fraction_q[0][15]$_DFFE_PP_/SI
         23.4  u_track/read_q$_DFF_P_/QN -> u_filter/wb_df[78]$_DFFE_PP_/SI
         23.8  u_packer/read_parity$_DFFE_PP_/QN -> u_capture_3/read_data_q[63]$_DFFE_PP_/SI
         24.0  u_search/g_lane[3].u_lane/chain_q[19]$_DFF_P_/QN -> u_lag_0/read_data_q[51]$_DFFE_PP_/SI

    memory, worst 5:
         23.9  u_seq/staging[0]$_DFFE_PP_/QN -> u_predict_0/u_ram/wd_in[0]
         24.1  u_seq/staging[19]$_DFFE_PP_/QN -> u_predict_0/u_ram/wd_in[19]
         24.2  u_search/u_energy/write_data[49]$_DFFE_PP_/QN -> u_lag_0/u_ram/wdata_in[49]
         24.3  u_seq/staging[15]$_DFFE_PP_/QN -> u_predict_0/u_ram/wd_in[15]
         24.4  u_seq/staging[41]$_DFFE_PP_/QN -> u_predict_0/u_ram/wd_in[41]

    port in corr_, worst 5:
         26.6  corr_ready -> u_corr_out/pending_valid[1]$_DFFE_PP_/D
         29.7  corr_ready -> u_corr_out/corr_carrier[0]$_DFFE_PP_/D
         30.3  corr_ready -> u_corr_out/corr_carrier[1]$_DFFE_PP_/D
         32.3  corr_ready -> u_corr_out/corr_valid$_DFFE_PP_/D
         46.9  corr_ready -> u_corr_out/pending_valid[0]$_DFFE_PP_/D

    gate enable, worst 5:
         30.8  u_replica/n2_valid$_DFF_P_/QN -> u_gate_track/enable_q$_DFF_P_/SI
         35.0  u_capture_3/read_data_q[7]$_DFFE_PP_/QN -> u_gate_capture/enable_q$_DFF_P_/SI
         38.6  u_search/u_energy/tag5[1]$_DFF_P_/QN -> u_gate_search/enable_q$_DFF_P_/SI
         40.0  u_filter/adjust_deltas[8]$_DFFE_PP_/QN -> u_gate_wipeoff/enable_q$_DFF_P_/SI
         44.1  u_gate_track/enable_q$_DFF_P_/QN -> u_gate_replica/enable_q$_DFF_P_/SI

    port out corr_, worst 5:
         38.5  u_corr_out/corr_word[54]$_DFFE_PP_/QN -> corr_word[54]
         38.7  u_corr_out/corr_word[57]$_DFFE_PP_/QN -> corr_word[57]
         39.0  u_corr_out/corr_word[26]$_DFFE_PP_/QN -> corr_word[26]
         39.2  u_corr_out/corr_word[10]$_DFFE_PP_/QN -> corr_word[10]
         39.2  u_corr_out/corr_word[33]$_DFFE_PP_/QN -> corr_word[33]

    port in scan_, worst 5:
         44.0  scan_in[5] -> u_seq/g_rate[1].pair_low[12]$_DFFE_PP_/SI
         44.4  scan_in[0] -> u_search/g_lane[23].u_lane/chain_i[19]$_DFF_P_/SI
         46.4  scan_in[7] -> u_seq/g_carrier[1].pair_low[24]$_DFFE_PP_/SI
         47.1  scan_in[6] -> u_seq/g_carrier[1].part_low_high[9]$_DFFE_PP_/SI
         47.4  scan_in[4] -> u_lag_3/read_data_q[23]$_DFFE_PP_/SI

    port in cfg_, worst 5:
         53.1  cfg_in_data[0] -> u_ring/opcode[0]$_DFFE_PP_/D
         53.3  cfg_in_frame -> u_ring/frame_last$_DFF_P_/D
         57.4  cfg_in_data[0] -> u_ring/request_address[8]$_DFFE_PP_/D
         59.1  cfg_in_data[5] -> u_ring/request_address[5]$_DFFE_PP_/D
         59.6  cfg_in_data[5] -> u_ring/request_address[13]$_DFFE_PP_/D

    port out cfg_, worst 5:
         93.7  u_ring/cfg_out_data[1]$_DFF_P_/QN -> cfg_out_data[1]
         96.1  u_ring/cfg_out_data[3]$_DFF_P_/QN -> cfg_out_data[3]
         96.9  u_ring/cfg_out_frame$_DFF_P_/QN -> cfg_out_frame
         98.0  u_ring/cfg_out_data[5]$_DFF_P_/QN -> cfg_out_data[5]
         98.6  u_ring/cfg_out_data[2]$_DFF_P_/QN -> cfg_out_data[2]

    port out scan_, worst 5:
         97.2  u_seq/staging[59]$_DFFE_PP_/QN -> scan_out[5]
        100.0  u_bridge/u_sync_acknowledge/sync_q$_DFF_P_/QN -> scan_out[9]
        103.8  u_packer/pack[3][80]$_DFFE_PP_/QN -> scan_out[3]
        104.1  u_packer/pack[2][122]$_DFFE_PP_/QN -> scan_out[2]
        111.5  u_seq/staging[35]$_DFFE_PP_/QN -> scan_out[4]

    port out dmd_, worst 5:
         99.7  u_egress/e2_valid_q$_DFF_P_/QN -> dmd_valid
        117.7  u_egress/e2_i_q[6]$_DFFE_PP_/QN -> dmd_i[6]
        126.9  u_egress/e2_i_q[0]$_DFFE_PP_/QN -> dmd_i[0]
        128.9  u_egress/e2_i_q[7]$_DFFE_PP_/QN -> dmd_i[7]
        132.6  u_egress/e2_i_q[2]$_DFFE_PP_/QN -> dmd_i[2]

    leaf gate enable, worst 5:
        111.7  u_packer/mem_enable[3]$_DFF_P_/QN -> u_capture_3/u_clock_gate/u_icg/ENA
        117.0  u_search/u_energy/mem_read_enable[0]$_DFF_P_/QN -> u_lag_0/u_read_clock_gate/u_icg/ENA
        124.3  u_seq/predict_enable[0]$_DFF_P_/QN -> u_predict_0/u_clock_gate/u_icg/ENA
        131.8  u_search/u_energy/mem_write_enable[3]$_DFF_P_/QN -> u_lag_3/u_write_clock_gate/u_icg/ENA
        132.0  u_search/u_energy/mem_read_enable[3]$_DFF_P_/QN -> u_lag_3/u_read_clock_gate/u_icg/ENA

Clocks
------

From ``make clock_report`` on each database, with extracted parasitics. Insertion counts through
the leaf gates to every flop and memory clock pin. Enable slack is the region gate's enable
against its own clock, and the leaf gates' worst against theirs.

.. list-table::
   :header-rows: 1

   * - Region
     - Insertion at SS, 2.0 / 2.1 (ps)
     - Insertion at FF, 2.0 / 2.1 (ps)
     - Enable slack at SS, 2.0 / 2.1 (ps)
     - Leaf gates, worst enable slack at SS / FF (ps)
   * - ingress
     - 260 to 271 / 303 to 310
     - 168 to 179 / 192 to 197
     - 315 / 356
     - none
   * - wipeoff
     - 260 to 268 / 307 to 324
     - 167 to 178 / 195 to 205
     - 182 / 359
     - none
   * - replica
     - 262 to 272 / 305 to 319
     - 166 to 180 / 194 to 203
     - 178 / 343
     - none
   * - capture
     - 262 to 273 / 292 to 306
     - 172 to 182 / 180 to 195
     - 283 / 133
     - 4 memory gates, 458 / 660
   * - search
     - 269 to 279 / 303 to 313
     - 174 to 186 / 184 to 202
     - 123 / 175
     - 8 memory port gates, 461 / 661
   * - track
     - 255 to 264 / 302 to 320
     - 168 to 174 / 188 to 203
     - 177 / 311
     - 1 memory gate, 350 / 613
   * - seq
     - 254 to 264 / 292 to 309
     - 165 to 178 / 183 to 200
     - 156 / 228
     - 2 memory gates and the pipeline gate, 411 / 610
   * - egress
     - 254 to 263 / 311 to 317
     - 169 to 174 / 199 to 205
     - 174 / 272
     - none
   * - cfg
     - 260 to 275 / 309 to 319
     - 169 to 182 / 195 to 204
     - 190 / 299
     - none

Skew over all clk_core sinks is 32.2 ps at SS, 24.6 ps at TT and 24.7 ps at FF (25.0, 20.9 and
21.1 ps in release 2.0), and the latest pin at SS is at 324.0 ps, 26 ps under the cap. Each
memory gate's clock comes about 90 ps before its macro pin, and every macro pin lies inside its
region's range. The pipeline gate's registers lie at 303 to 309 ps at SS, inside the seq range.
The capture gate's enable lost 150 ps of its slack to the leakage stage and keeps 133 ps. The
gated share is 99.0% of 13,409 clk_core flops, as before. Sign-off's own skew figure, which no
limit judges, reads 76.5 ps (46.2 ps in release 2.0), and its port skew items pass, at most
10.5 ps for clk_core against 44.4 ps.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Cells synthesized and in the final layout
     - 69,999 and 86,734
     - 69,499 and 87,070
   * - Cell and macro area
     - 20,914 um²
     - 20,902 um²
   * - Utilization at the floorplan and routed
     - 52.4% and 59.8%
     - 52.4% and 59.7%
   * - Static IR drop, VDD and VSS
     - 1.49% and 1.50%
     - 1.06% and 1.06% (7.41 and 7.43 mV)
   * - DRC: markers judged, stock markers not judged
     - 0, 37,092 in 15 rules
     - 0, 39,029 in 16 rules
   * - Search and handover cycles, dropped samples
     - 4,170 and 13, 0
     - 4,170 and 13, 0
   * - ``ID``
     - 0x4253594E43000200
     - 0x4253594E43000201

Not run
-------

- ``signoff run --release``.
- DRC on the windows that no seed drew. Seeds 1 to 14 on the same layout checked 273 of the 384
  windows with the default one, all with 0 markers judged (runs/2026-12-22-drc-windows-2.1.rst).
- Flat timing across a hierarchy does not apply to this flat block.
