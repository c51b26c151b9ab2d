Release 2.0's power by kind, unit, region, memory and threshold voltage
=======================================================================

Sign-off gives release 2.0 47.89 mW on the workload at TT and 888 ps, with 31.44 mW in the
memories and 1.57 mW of leakage, but it does not say where the clock edges go or which memories
and cells take the rest. We split that figure by kind, unit, clock region, memory and threshold
voltage, from the sign-off folder and the flow folder that release 2.0's clean-clone run left
(run record "Release 2.0: the 1.125 GHz grade from a clean checkout"), and put release 1.3's
layout at 888 ps beside it.

::

    make power_measure POWER_RUN_DIR=CLONE/build/signoff-full POWER_FLOW_DIR=CLONE/build/flow \
        POWER_LABEL=release_2.0
    make power_measure POWER_RUN_DIR=build/r13_888/signoff-power \
        POWER_FLOW_DIR=build/release_1.3/build/eco/flow \
        POWER_SPEF=build/release_1.3/build/eco/flow/final/bsync.spef \
        POWER_LABEL=release_1.3_888 POWER_BESIDE=build/measure/release_2.0

Each run takes under a minute and writes its tables to ``build/measure/LABEL/tables.rst``.

How the tables are made
-----------------------

The router walks the clock networks of the final database from the four clock ports
(``scripts/power_cells.tcl``). Every cell passed on the way is a clock network cell, and every
register or memory reached gets the region gate above it, or the ungated branch or other domain
that clocks it. The same script times the layout at SS in mode func with the constraints and
sign-off's SS extraction, and gives each SLVT cell the worst setup slack through its outputs.
``scripts/power_tables.py`` joins this with sign-off's instance powers, its activity file and its
report. Instance powers plus the fixed memory figure come to sign-off's 47.889 mW, and the script
stops if they do not, or if the database and the power report are not one build.

Registers and memories go to the region whose gate or ungated branch clocks them, and clock cells
to the region of the gate or tap above them. Logic in a unit goes to that unit's region in the
specification's Units table, so the ring node's logic counts in cfg although its registers are on
clk_cfg. Hold, repair and port buffers and the top module's own gates have no unit, and each goes
to the unit of the first cell that its output reaches, or to the ports.

For the memories and the region gates the testbench's workload runs once more on the RTL, with a
probe that ``scripts/power_probe.py`` writes from the layout's list of gated registers. It names
the 13,271 registers behind the nine gates by their RTL names, and at every clk_core edge it notes
whether each gate passed the edge, whether any register behind it took a new value, and whether
each memory's clock rose with its enable high. A region has work at an edge when at least one of
its registers changes there. Registers change only at rising edges, so the probe compares their
values in the low phase before and after each edge. These counts are exact. The activity file of
sign-off's netlist run gives the same edges and accesses as estimates from toggle rate and duty,
and they agree to the cycle.

Power by kind
-------------

The kinds come out exactly as sign-off splits them (clock network 4.98, registers 8.56, other
logic 2.91 mW). The fixed figure is the power that sign-off adds to each memory, 3.0 mW for a
256x128, 1.8 mW for a 256x64 and 1.2 mW for the others, on top of its Liberty power.

===================================  =======  ========  =========  =======  ======  =======
kind                                 cells    internal  switching  leakage  total   share %
===================================  =======  ========  =========  =======  ======  =======
clock: test clock muxes                    6     0.002      0.002    0.000   0.005      0.0
clock: trunk, taps and ungated legs       21     0.129      0.067    0.001   0.196      0.4
clock: balance buffers                    69     0.043      0.018    0.000   0.061      0.1
clock: region clock gates                  9     0.014      0.018    0.000   0.032      0.1
clock: tree buffers and inverters        577     1.912      2.744    0.027   4.683      9.8
clock: other cells on clock nets           4     0.000      0.000    0.000   0.000      0.0
clock network                            686     2.100      2.849    0.028   4.977     10.4
sequential                            14,662     8.311      0.245    0.008   8.564     17.9
combinational                         71,386     1.011      1.784    0.112   2.907      6.1
fill and tap                         447,041     0.000      0.000    0.000   0.000      0.0
memories, Liberty part                    11     8.413      0.010    1.418   9.842     20.6
memories, fixed figure                     0         -          -        -  21.600     45.1
total                                533,786    19.835      4.888    1.566  47.889    100.0
===================================  =======  ========  =========  =======  ======  =======

Units and regions
-----------------

Numbered copies are joined (``u_capture_*`` holds four), and so are the gate, reset synchronizer and
clock mux wrappers. Cells at the top level are grouped by what made them: the clock network, repair,
hold and port buffers, the spare cells and the top module's own gates. The 72 clk_core spare flops
hang on the ungated branches and take every edge, which costs 0.10 mW.

=========================  ======  =======  =========  ========  =========  =======  =====  ============  ==========  =======
unit                       copies  cells    registers  internal  switching  leakage  total  memory fixed  with fixed  share %
=========================  ======  =======  =========  ========  =========  =======  =====  ============  ==========  =======
u_capture_*                     4    2,076        516     1.796      0.006    0.516  2.317        12.000      14.317     29.9
u_predict_*                     2      287        130     4.593      0.000    0.258  4.852         3.600       8.452     17.6
u_lag_*                         4      828        260     2.240      0.007    0.516  2.762         4.800       7.562     15.8
clock network (top level)       -      671          0     2.083      2.829    0.028  4.940         0.000       4.940     10.3
u_wipeoff                       1    6,172      1,455     2.446      0.606    0.004  3.056         0.000       3.056      6.4
u_seq                           1   12,815      1,637     1.626      0.000    0.044  1.670         0.000       1.670      3.5
u_corr                          1    2,883        886     1.307      0.221    0.003  1.531         0.000       1.531      3.2
u_track                         1      159         65     0.044      0.001    0.129  0.174         1.200       1.374      2.9
u_replica                       1    5,834        778     1.083      0.086    0.008  1.177         0.000       1.177      2.5
repair buffers                  -    7,381          0     0.149      0.805    0.017  0.971         0.000       0.971      2.0
u_corr_out                      1    1,873        551     0.726      0.000    0.003  0.730         0.000       0.730      1.5
u_search                        1   13,781      3,462     0.554      0.110    0.019  0.683         0.000       0.683      1.4
u_ingress                       1    4,325      1,239     0.563      0.067    0.001  0.631         0.000       0.631      1.3
u_packer                        1    2,460        866     0.164      0.005    0.001  0.170         0.000       0.170      0.4
u_egress                        1      138         46     0.100      0.024    0.000  0.124         0.000       0.124      0.3
hold buffers                    -    8,889          0     0.084      0.033    0.001  0.118         0.000       0.118      0.2
spare cells                     -      834         76     0.101      0.000    0.000  0.101         0.000       0.101      0.2
top module logic                -    2,976          0     0.011      0.045    0.002  0.057         0.000       0.057      0.1
u_filter                        1    9,375      1,892     0.036      0.002    0.011  0.050         0.000       0.050      0.1
u_gate_*                        9       62          9     0.026      0.018    0.000  0.044         0.000       0.044      0.1
u_regs                          1    1,068        489     0.040      0.000    0.001  0.041         0.000       0.041      0.1
port buffers                    -      252          0     0.017      0.021    0.003  0.041         0.000       0.041      0.1
u_bridge                        1    1,109        170     0.017      0.000    0.001  0.018         0.000       0.018      0.0
u_ring                          1      458        121     0.015      0.001    0.000  0.016         0.000       0.016      0.0
u_rst_*                         7       33         14     0.010      0.000    0.000  0.010         0.000       0.010      0.0
u_clkmux_*                      3        6          0     0.002      0.002    0.000  0.005         0.000       0.005      0.0
fill and tap cells              -  447,041          0     0.000      0.000    0.000  0.000         0.000       0.000      0.0
=========================  ======  =======  =========  ========  =========  =======  =====  ============  ==========  =======

===========================  =======  =========  ========  =========  =======  =====  ============  ==========  =======
region                       cells    registers  internal  switching  leakage  total  memory fixed  with fixed  share %
===========================  =======  =========  ========  =========  =======  =====  ============  ==========  =======
ingress                        4,414        154     0.473      0.273    0.002  0.749         0.000       0.749      1.6
wipeoff                        8,088      1,456     2.942      1.531    0.007  4.481         0.000       4.481      9.4
replica                       10,657      1,675     2.928      1.329    0.016  4.273         0.000       4.273      8.9
capture                        7,336      1,385     2.099      0.300    0.521  2.920        12.000      14.920     31.2
search                        18,790      3,729     2.945      0.297    0.546  3.788         4.800       8.588     17.9
track                         12,380      1,968     0.161      0.044    0.147  0.353         1.200       1.553      3.2
seq                           16,201      1,772     6.621      0.601    0.312  7.534         3.600      11.134     23.2
egress                         2,742        612     1.049      0.313    0.005  1.367         0.000       1.367      2.9
cfg                            3,851        658     0.135      0.053    0.004  0.192         0.000       0.192      0.4
clk_dfe domain                 1,164      1,118     0.384      0.105    0.002  0.490         0.000       0.490      1.0
clk_cfg domain                   153        135     0.024      0.007    0.000  0.032         0.000       0.032      0.1
trunk, muxes and scan clock       45          0     0.061      0.027    0.000  0.088         0.000       0.088      0.2
ports                            166          0     0.012      0.009    0.002  0.023         0.000       0.023      0.0
unassigned                   447,799          0     0.000      0.000    0.000  0.000         0.000       0.000      0.0
===========================  =======  =========  ========  =========  =======  =====  ============  ==========  =======

How the instances were assigned:

=============================================  =======  ======
assigned by                                    cells    total
=============================================  =======  ======
fill, tap or unused spare                      447,799   0.000
unit                                            51,111   1.720
unit that it drives                             19,481   1.187
clock pin behind the region gate                13,282  17.869
clock pin in another domain                      1,253   0.345
clock network below its gate or branch             642   4.889
clock pin on the ungated branch                    138   0.191
clock network above the gates                       44   0.088
unit, by that unit's registers                      19   0.000
unit that it drives, by that unit's registers       16   0.000
unit that it drives, a test clock mux                1   0.000
=============================================  =======  ======

Memories
--------

Edges are rising edges at the macro's clock pin and accesses those edges with ``ce_in`` (or
``ren_in``, ``wen_in``) high, counted on the RTL run. The activity columns are the estimates.

=============  =======  ======  ========  ======  ================  ===============  ===============  ==================  ==========  ========
memory         region   edges   accesses  writes  edges per access  enable, no edge  edges, activity  accesses, activity  Liberty mW  fixed mW
=============  =======  ======  ========  ======  ================  ===============  ===============  ==================  ==========  ========
u_capture_0    capture  13,494       516     256              26.2                0           13,494                 516       0.555     3.000
u_capture_1    capture  13,494       512     256              26.4                0           13,494                 512       0.554     3.000
u_capture_2    capture  13,494       512     256              26.4                0           13,494                 512       0.554     3.000
u_capture_3    capture  13,494       518     256              26.1                0           13,494                 518       0.555     3.000
u_lag_0 read   search    8,765        64       -             137.0                0            8,765                  64       0.683     1.200
u_lag_0 write  search    8,765        64       -             137.0                0            8,765                  64           -         -
u_lag_1 read   search    8,765        37       -             236.9                0            8,765                  37       0.682     1.200
u_lag_1 write  search    8,765        64       -             137.0                0            8,765                  64           -         -
u_lag_2 read   search    8,765        37       -             236.9                0            8,765                  37       0.682     1.200
u_lag_2 write  search    8,765        64       -             137.0                0            8,765                  64           -         -
u_lag_3 read   search    8,765        37       -             236.9                0            8,765                  37       0.683     1.200
u_lag_3 write  search    8,765        64       -             137.0                0            8,765                  64           -         -
u_predict_0    seq      70,844         6       5          11,807.3                0           70,844                   6       2.360     1.800
u_predict_1    seq      70,844         6       5          11,807.3                0           70,844                   6       2.360     1.800
u_track        track     1,355       399     157               3.4                0            1,355                 399       0.172     1.200
=============  =======  ======  ========  ======  ================  ===============  ===============  ==================  ==========  ========

The memories take 31.44 mW, two thirds of the block, and 21.6 mW of that is the fixed figure. By
the Liberty part the two prediction memories dominate with 4.72 mW, twice the four capture
memories, though each is accessed 6 times in the run (5 writes and one read). They hang on the
seq tree, and the seq gate stays open whenever the sequencer is not idle, so each
takes 70,844 edges, 11,807 for every access. The capture memories take 26 edges per access and
the lag memories 137 to 237, while the tracking memory is accessed at one edge in 3.4.

Region gates against work
-------------------------

Shares of the workload's 96,196 clk_core cycles. Clocked is the power of the tree below the gate
plus the internal power of the registers and memories on it, and "without work" is its share for
the open edges without work. That share is an estimate, because it takes every edge to cost the
same. "Memory only" counts open edges without work at which a memory of the region was accessed.

=======  =========  ======  =================  ======  ==========  ===============  =================  =========  ===========  ==========  ===============
region   registers  open %  open % (activity)  work %  open edges  edges with work  open without work  of open %  memory only  clocked mW  without work mW
=======  =========  ======  =================  ======  ==========  ===============  =================  =========  ===========  ==========  ===============
ingress        107    99.2               99.2    99.1      95,464           95,374                 90        0.1            0       0.309            0.000
wipeoff      1,455    99.2               99.2    99.2      95,466           95,380                 86        0.1            0       3.105            0.003
replica      1,664    99.2               99.2    81.7      95,467           78,604             16,863       17.7            0       3.250            0.574
capture      1,382    14.0               14.0    13.1      13,494           12,647                847        6.3            0       2.108            0.132
search       3,722     9.1                9.1     9.1       8,765            8,709                 56        0.6            0       2.953            0.019
track        1,957     1.4                1.4     1.2       1,355            1,163                192       14.2            0       0.102            0.014
seq          1,738    73.6               73.6     0.1      70,844               80             70,764       99.9            0       7.063            7.055
egress         597    99.2               99.2    99.1      95,464           95,371                 93        0.1            0       1.183            0.001
cfg            649     6.1                6.1     0.9       5,834              869              4,965       85.1            0       0.085            0.072
=======  =========  ======  =================  ======  ==========  ===============  =================  =========  ===========  ==========  ===============

The seq gate is open in 73.6% of the cycles, and its registers change in 80 of them. Of its 70,764
edges without work, 123 come before the handover, 18,316 between the handover and the end of the
search and 52,325 in tracking (from a copy of the probe that also printed its counts at the
handover and at the end of the search). At about 7.1 mW, 4.6 of it in the prediction memories,
these edges cost more than all the other regions' clocked power without work together. The
replica gate passes 16,863 edges without work, all but one before the first handover, while the
samples keep it open and no replica register changes, which costs about 0.57 mW. The cfg gate is idle for 85% of its open edges but
costs only 0.07 mW. The other regions have work at more than 85% of their open edges.

Threshold voltage
-----------------

Standard cells are every cell but the memories, fillers and taps, as sign-off counts them (86,734,
of which 9,569 or 11.0% are SLVT). Leakage is at TT.

==========================  =======  =======  ===========  ==========  =========  ===========
threshold voltage           cells    share %  clock cells  leakage mW  leakage %  nW per cell
==========================  =======  =======  ===========  ==========  =========  ===========
SLVT                          9,569     11.0          609       0.128       86.3         13.3
LVT                           8,921     10.3           75       0.011        7.3          1.2
RVT                          68,244     78.7            2       0.009        6.4          0.1
standard cells               86,734    100.0          686       0.148      100.0          1.7
memories (Liberty)               11        -            0       1.418          -    128,900.0
fill and tap (not counted)  447,041        -            0       0.000          -            -
==========================  =======  =======  ===========  ==========  =========  ===========

Worst setup slack through the outputs of the SLVT cells, at SS in mode func with sign-off's SS
extraction, in ps. Each bin includes its upper bound. The 609 SLVT clock network cells are left
out of the bins.

========================  =====  ==========
slack (ps)                cells  leakage mW
========================  =====  ==========
0 or less                     0       0.000
0 to 10                       0       0.000
10 to 20                      0       0.000
20 to 40                     67       0.001
40 to 80                  2,228       0.024
over 80                   6,665       0.075
no timed path                 0       0.000
over 40 (sum)             8,893       0.099
clock network (left out)    609       0.028
SLVT cells                9,569       0.128
========================  =====  ==========

The memories leak 1.42 of the 1.57 mW. Of the 0.148 mW that the standard cells leak, SLVT cells
take 86%. Of the 8,960 SLVT cells outside the clock network, 8,893 sit on paths with more than
40 ps of setup slack and 6,665 on paths with more than 80 ps, and none is under 20 ps. Hold, the
fast corner and shift mode were not looked at here.

Release 1.3 at 888 ps beside it
-------------------------------

The second command measures the power and IR run on release 1.3's layout at 888 ps (run record
"Release 2.0: the 1.125 GHz grade from a clean checkout", Other figures) and prints its key
columns beside release 2.0's. That run kept no extraction, so its slack is timed with the flow's
SPEF, and its probe ran on release 2.0's RTL, which differs from release 1.3's only in the version
constant. The memory and gate counts are therefore the same in both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 at 888 ps
     - Release 2.0
   * - Power on the workload
     - 47.61 mW
     - 47.89 mW
   * - Clock network
     - 4.825 mW in 730 cells
     - 4.977 mW in 686 cells
   * - Registers and other logic
     - 8.553 and 2.794 mW
     - 8.564 and 2.907 mW
   * - SLVT cells
     - 3,619 of 85,087 (4.3%)
     - 9,569 of 86,734 (11.0%)
   * - Standard cell leakage
     - 0.076 mW
     - 0.148 mW
   * - SLVT cells outside the clock network with more than 40 ps
     - 850 of 2,950 (533 at 0 ps or less)
     - 8,893 of 8,960

Checks, and what was not run
----------------------------

The probe also counts register changes at edges that a gate held back, and the tables stop when
there is one. All nine regions count none. We saw it fail once: with the seq gate's own enable
register (``u_gate_seq/enable_q``, on the ungated branch) listed among the seq registers in a copy
of the cell table, the run counted 11 such edges and ``power_tables.py`` stopped with
``registers changed at edges that their gate held back: {'seq': 11}``. With release 2.0's cell
table and release 1.3's sign-off folder it stopped on 584,832 instances that differ between the
two builds.

The RTL, model and testbench of the probe run are those of release 2.0, and the run passed with
the bench's own figures (search 4,170 cycles, handover 13, no dropped samples). The probe counts
96,196 clk_core cycles, the count that sign-off's activity run gives. The layout timed with the
constraints and sign-off's extraction reads +30.2 ps at worst, where sign-off reads +26.3 ps on
the ``corr_ready`` port path, so single slacks can differ by a few ps from sign-off's.

Activity comes from a run without cell delays, so glitch power is left out, and the memory views
are typical-only, so every power figure here is an estimate. The work counts are for the workload
run alone. Shift mode, hold and the fast corner were not timed.
