Release 1.3 timed at 888 ps, and the first flow at 888 ps
==========================================================

Before changing anything for the 1.125 GHz grade we timed release 1.3's routed database at
888 ps. The database was rebuilt with ``make eco`` at commit 3b1b64b, whose flow and RTL are those
of release 1.3's commit 84f5894 (``make release_1.3`` does the same from that commit). We ran
``make path_classes CLASS_PERIOD=888 CLASS_PERIOD_FROM=941`` on it with release 1.3's own
constraints, which times a copy of them with clk_core and the one-period bounds at 888 ps, with
the layout's own SPEF, one corner a session, setup at SS and hold at SS and FF in both modes. We
also ran sign-off's slack check on the same layout and constraints at 888 ps, with its own
extraction.

Sign-off's figures
------------------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup at 941 ps (release 1.3's run)
     - Setup at 888 ps
     - Hold at 888 ps
   * - func, SS
     - +28.4 ps
     - −24.6 ps (43 endpoints, −317.8 ps in all)
     - +45.2 ps
   * - func, TT
     - 
     - +116.0 ps
     - +25.0 ps
   * - func, FF
     - 
     - +175.3 ps
     - +14.5 ps
   * - shift, SS
     - +894.5 ps
     - +841.5 ps
     - +49.4 ps
   * - shift, FF
     - 
     - +865.9 ps
     - +17.0 ps

::

    FAIL  slack        38 of 39 items passed, 354 s
          fail setup/func/SS: -0.024637 ns (at least 0), u_regs/taps[80]$_DFFE_PP_/QN to
          u_replica/g_carrier[2].u_lfsr/sr1_q[0]$_DFFE_PP_/D; 43 of 30241 endpoints miss, by 0.3178 ns in all

Hold does not move with the period, and the shift mode keeps its 5 ns.

Classes
-------

The flow's extraction reads the worst path 9 ps lower than sign-off's (+19.4 against +28.4 ps at
941 ps), so it counts 131 failing endpoints where sign-off counts 43. All fail setup in func at SS,
and none fails hold or in shift. Depth is the number of cells between the registers (median/most),
the shares split the data delay, and skew is capture minus launch clock arrival.

::

    func_slow_setup: 131 endpoints

    class                              count   worst     depth  cell  wire          skew
    crossing u_regs > u_replica            4   -33.6     14/17  100%    0%    -20 to -12
    inside u_seq                          34   -30.6     20/24   99%    1%       -4 to 7
    inside u_search                       16   -24.2     21/23   99%    1%       -3 to 3
    crossing u_regs > u_seq               43   -21.7     18/23   99%    1%       1 to 10
    inside u_filter                        4   -19.2     21/23  100%    0%       -4 to 0
    crossing u_regs > u_filter             1   -18.5     19/19   99%    1%      -8 to -8
    crossing u_ingress > u_replica         7   -17.6     21/24   98%    2%     -10 to -3
    crossing u_corr > u_filter             9   -10.2     16/22   99%    1%        5 to 7
    port in corr_                         12    -9.8      9/10   98%    2%             -
    inside u_wipeoff                       1    -1.9     18/18  100%    0%      -2 to -2

The worst paths of the four largest classes:

::

    crossing u_regs > u_replica
      -33.6  u_regs/taps[80]$_DFFE_PP_/QN -> u_replica/g_carrier[2].u_lfsr/sr1_q[0]$_DFFE_PP_/D
      -25.2  u_regs/taps[19]$_DFFE_PP_/QN -> u_replica/g_carrier[0].u_lfsr/sr1_q[0]$_DFFE_PP_/D
    inside u_seq
      -30.6  u_seq/time_q[12]$_DFFE_PP_/QN -> u_seq/g_rate[1].part_high_high[15]$_DFFE_PP_/D
      -22.0  u_seq/g_carrier[2].multiplicand[27]$_DFFE_PP_/QN -> u_seq/g_carrier[2].part_high_low[24]$_DFFE_PP_/D
    inside u_search
      -24.2  u_search/g_lane[1].u_lane/replica$_DFF_P_/QN -> u_search/g_lane[1].u_lane/sum_i[19]$_DFF_P_/D
      -20.0  u_search/copy_i[2][0]$_DFF_P_/QN -> u_search/g_lane[20].u_lane/sum_i[19]$_DFF_P_/D
    crossing u_regs > u_seq
      -21.7  u_regs/scales[20]$_DFFE_PP_/QN -> u_seq/g_carrier[1].part_low_low[19]$_DFFE_PP_/D
      -21.1  u_regs/scales[37]$_DFFE_PP_/QN -> u_seq/g_carrier[2].part_low_low[14]$_DFFE_PP_/D
    port in corr_
       -9.8  corr_ready -> u_corr_out/corr_word[43]$_DFFE_PP_/D
       -9.7  corr_ready -> u_corr_out/overruns[8]$_DFFE_PP_/D

With the margin raised to 5 ns, the classes that pass keep: memory paths +148.3 ps, gate enables
+97.4 ps (the replica gate's enable register), ``ho_`` inputs +102.5 ps, ``corr_`` outputs
+173.1 ps and ``dmd_`` outputs +326.6 ps.

Diagnosis
---------

Every failing path spends 97% or more of its delay in cells, and no skew larger than 21 ps stands
against it. These depths met 941 ps, and synthesis and repair had sized their cells for that
period and no further, so a period 53 ps shorter leaves each one short by what it had less than
53 ps of slack. Wire, placement and the clock are not the cause, so the first fix to try is to
synthesize and lay out the same RTL at 888 ps.

First flow at 888 ps
--------------------

The whole flow at commit bebb84e, the merged RTL with version 0x0200 and the constraints at
888 ps, took 126 s for its layout stages. Its own timing at the finish stage:

::

    finish: slow setup wns 26.5 ps tns 0.0 ps, hold wns 44.6 ps tns 0.0 ps
    finish: fast setup wns 185.4 ps tns 0.0 ps, hold wns 15.6 ps tns 0.0 ps
    finish: clk_core slow insertion 254.2 to 279.2 ps, skew 25.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3's layout at 888 ps
     - Flow at 888 ps (bebb84e)
   * - Worst setup at SS (flow's extraction)
     - −33.6 ps
     - +26.5 ps
   * - Worst hold at FF (flow's extraction)
     - +14.2 ps
     - +15.6 ps
   * - Synthesized cells and area
     - 68,938 and 18,196 um² (release 1.2's RTL at 941 ps)
     - 69,582 and 18,273 um²
   * - Cells in the final netlist
     - 85,087
     - 86,734
   * - SLVT share of those
     - 4.3%
     - 11.0%
   * - clk_core insertion at SS, skew
     - 249.1 to 281.0 ps, 31.9 ps
     - 254.2 to 279.2 ps, 25.0 ps

These are the flow's figures and an estimate until sign-off has timed the layout. The plan of the
grade (Landerneau-BSYNC 1.125 GHz grade) keeps the RTL as it is on this evidence.
