Release 2.1: sign-off's clock skew figure, and the flow's slack against sign-off's by path class
================================================================================================

Release 2.1's sign-off run on the rebuilt commit 528a641 (``signoff run signoff/bsync_1125.toml
--only timing,electrical``) records ``clock_skew_ns = 0.076487`` from its clocks check, while
``make clock_report`` gives 32.2 ps of clk_core skew at SS. The same run reads the east inputs at
+11.7 ps of setup slack, where the leakage stage had held the flow's own timing at 15 ps. We timed
the final layout of that rebuild (build/release_2.1/build/flow/final) in the router's timer,
loaded as the clock report and ``make path_classes`` load it (LEF, the corner's Liberty,
``read_db``, the project's constraints through ``read_constraints``, propagated clocks, then a SPEF
file), once with sign-off's own extraction (its parasitics/SS.spef, which is byte for byte its TT
and FF files) and once with the flow's. Sign-off's scripts were not read. Where both read the same
path, our timing with sign-off's SPEF is within 0.4 ps of sign-off's setup figures (``ho_strobe``
into ``u_gate_seq/enable_q`` +12.1 against +11.7 ps, into ``u_seq/time_q[9]`` +14.2 against
+14.2 ps).

Sign-off's skew figure
----------------------

The figure is the spread of the clock arrival over every clock sink in shift mode at SS, where
scan_clk reaches all three domains through their clock muxes. Each sink's arrival is the mean of
its early and late arrival, which is also how sign-off's ``clock_arrival_*`` figures come out: our
means are 453.6, 333.2 and 267.3 ps for scan_clk at SS, TT and FF against sign-off's 454.2, 333.5
and 267.3 ps, and 288.5 ps for clk_core in func at SS against 289.3 ps. Over the 14,673 register
clock pins and the memories' second clock pins we get 76.7 ps, sign-off 76.5 ps::

    spread shift SS scan_clk middle: 14677 sinks, mean 453.598 ps, 438.922 ps at u_seq/parity_s$_DFFE_PP_/CLK
      to 515.588 ps at u_ring/request_data[50]$_DFFE_PP_/CLK, spread 76.666 ps
    path shift SS scan_clk: 0 timed paths from u_seq/parity_s$_DFFE_PP_/CLK to the cell of u_ring/request_data[50]$_DFFE_PP_/CLK
    path shift SS scan_clk: 0 timed paths from u_ring/request_data[50]$_DFFE_PP_/CLK to the cell of u_seq/parity_s$_DFFE_PP_/CLK

The earliest sink is ``u_seq/parity_s`` (a clk_core register) and the latest ``u_ring/request_data[50]``
(a clk_cfg register). No timing path joins them in either direction, so they are not a launch and
capture pair. In shift mode the core's sinks span 438.9 to 466.1 ps (27.2 ps, as in func), the
FIFO's write side 468.9 to 472.1 ps and the ring node's 135 sinks 514.6 to 515.6 ps. So sign-off's
figure is the core tree's own spread plus the ring node's tree arriving about 63 ps after the core
mean on the test clock. The clock report counts clk_core sinks alone, in func mode, with the late
arrival: 28.3 ps with sign-off's SPEF (296.7 to 325.0 ps) and 32.2 ps with the extraction that it
runs itself. It does not count the other domains, which have clocks of their own in func mode,
and it never times shift mode.

.. list-table:: Skew measures on release 2.1's final layout with sign-off's SPEF (ps)
   :header-rows: 1

   * - Measure
     - SS
     - TT
     - FF
   * - clk_core sinks in func, late arrival (the clock report's measure)
     - 28.3
     - 21.6
     - 22.6
   * - scan_clk sinks in shift, mean of early and late (sign-off's figure)
     - 76.7
     - 51.2
     - 35.3
   * - scan_clk sinks in shift, late and early arrival
     - 82.0 and 71.4
     - 55.4 and 46.9
     - 37.3 and 33.4
   * - ``report_clock_skew -setup``, clk_core, register and memory pairs
     - 55.0
     - 44.4
     - 40.4
   * - ``report_clock_skew -setup``, clk_core, gate enable checks included
     - 195.8
     - 143.7
     - 113.4
   * - ``report_clock_skew -setup``, scan_clk, register and memory pairs
     - 127.9
     - 85.8
     - 58.2

The ``report_clock_skew`` rows are launch less capture latency less the reconvergence credit,
without the 28 ps uncertainty that the command adds. With the gate enables included the worst
pair is ``u_rst_core/sync_q`` into ``u_gate_seq/u_icg/CLK``, whose early clock is the plan's. In
shift mode the worst register pair crosses from the ring node's tree to the core's
(``u_bridge/request_q`` into ``u_bridge/u_sync_request/meta_q``, no common clock path below the
port). The same trees give hold pairs such as ``u_bridge/rdata_q[20]`` into
``u_ring/request_data[20]``, with 123.8 ps of skew and +129 ps or more of hold slack at SS. None
of these sets sign-off's figure.

Slack gap by class
------------------

We added ``CLASS_SPEF`` to the path_classes block of the Makefile (its default is the flow's SPEF,
as before) and ran it twice on the rebuild, func setup at SS and hold at FF, every endpoint::

    make path_classes THREADS=2 CLASS_FLOW_DIR=build/release_2.1/build/flow CLASS_MARGIN=5000 \
      CLASS_RUNS="func:slow:setup func:fast:hold" CLASS_DIR=build/gap/flow
    make path_classes ... CLASS_DIR=build/gap/signoff \
      CLASS_SPEF=build/release_2.1/build/signoff-slack/parasitics/SS.spef

``scripts/slack_gap.py`` joins the two path lists by endpoint (the worse path where an endpoint
ends two), groups the classes of ``scripts/path_classes.tcl`` and takes the flow's worst 300
endpoints of each group. The gap is sign-off's SPEF less the flow's, so a negative gap is slack
that the flow sees and sign-off does not. The seq gate's enable register is fed by ``ho_strobe``,
and path_classes.tcl files it as a gate enable, so it has a row of its own.

.. list-table:: Setup in func at SS, worst 300 endpoints a class (ps)
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst, flow / sign-off's SPEF
     - Gap, median
     - Gap, worst, and its endpoint
     - Gap, worst over the whole class
   * - Inside a unit
     - 300
     - 15.0 / 18.1
     - +6.0
     - +1.4, ``u_wipeoff/n2_sine[7]``
     - −3.7 (20,214)
   * - Between units
     - 300
     - 15.0 / 16.5
     - +8.3
     - +0.2, ``u_search/u_energy/write_data[44]``
     - −6.8 (7,343)
   * - Memories in and out
     - 300
     - 75.9 / 90.1
     - +9.9
     - +2.2, ``u_capture_1/u_ram/wd_in[98]``
     - −3.3 (1,158)
   * - Region gate enables from registers
     - 26
     - 133.3 / 143.5
     - +6.3
     - −0.7, ``u_gate_egress/enable_q``
     - the same
   * - Leaf gate enables
     - 16
     - 350.0 / 361.4
     - +2.8
     - +0.1, ``u_seq/u_load_clock_gate``
     - the same
   * - In from ``corr_ready``
     - 166
     - 15.4 / 15.4
     - +0.5
     - −2.0, ``u_corr_out/overruns[12]``
     - the same
   * - In from ``ho_*``
     - 28
     - 17.5 / 14.2
     - −3.6
     - −6.7, ``u_seq/beam_q[2]``
     - the same
   * - In from ``ho_strobe`` to the seq gate's enable
     - 1
     - 22.8 / 12.1
     - −10.7
     - −10.7, ``u_gate_seq/enable_q``
     - the same
   * - Out to ``dmd_*``
     - 23
     - 24.5 / 35.7
     - +9.3
     - −1.8, ``dmd_i[0]``
     - the same
   * - Out to ``corr_*``
     - 99
     - 183.6 / 187.5
     - +3.2
     - +2.5, ``corr_word[10]``
     - the same

.. list-table:: Hold in func at FF, worst 300 endpoints a class (ps)
   :header-rows: 1

   * - Class
     - Worst, flow / sign-off's SPEF
     - Gap, median
     - Gap, worst, and its endpoint
   * - Inside a unit
     - 22.2 / 21.5
     - −0.4
     - −1.2, ``u_corr/sum_q[0][8]``
   * - Between units
     - 22.5 / 21.9
     - −0.6
     - −3.4, ``u_capture_0/read_data_q[103]``
   * - Memories in and out
     - 23.9 / 23.7
     - −1.2
     - −2.5, ``u_track/u_ram/wd_in[11]``
   * - Region and leaf gate enables
     - 30.8 / 31.1 and 111.7 / 110.3
     - −0.8 and −1.4
     - −5.6, ``u_gate_ingress/enable_q``
   * - In from ``ho_*`` and ``corr_ready``
     - 17.7 / 18.3 and 26.6 / 26.2
     - −0.2 and −0.8
     - −2.6, ``u_seq/time_q[19]``
   * - Out to ``dmd_*`` and ``corr_*``
     - 99.7 / 99.7 and 38.5 / 38.0
     - −2.6 and −0.6
     - −6.3, ``dmd_i[1]``

The register classes read higher in sign-off's extraction, by 3 to 10 ps at the median, and the
worst of their 942 compared endpoints is 0.7 ps lower. The input paths differ. ``corr_ready``
reads the same, and the ``ho_*`` paths read up to 10.7 ps lower. On the worst one, sign-off's SPEF
adds 8.6 ps to the data path (5.5 ps in ``rebuffer1528``, which drives the strobe to five loads
across the block, 3.4 ps in the first AND5 and 1.8 ps on the wire into the register) and moves
the reference clock of the input delay 3.3 ps later, against 1.7 ps later at the capture clock
and 0.5 ps more setup time.
The port nets run from the east edge to the sequencer, and sign-off's extraction loads these long
nets more than the flow's. The outputs leave their registers through one buffer and read higher
in sign-off, like the register paths. Hold moves by a few ps at most, the same way in every class,
and the swap to a higher threshold only slows a data path. Our hold reading with sign-off's SPEF
is +18.3 ps on ``ho_time[20]``, where sign-off reports +15.0 ps, so for hold sign-off's own figure
lies 3.3 ps below ours.

What the swap took from the ports
---------------------------------

The leakage stage's input database, 13_hold_eco, has the final routing (the swap keeps every
footprint and the finish stage adds only fill), so sign-off's SPEF times it too. We ran
path_classes.tcl directly on it with the flow's leakage.spef and with sign-off's SPEF.

.. list-table:: Worst setup slack at SS before and after the leakage stage (ps)
   :header-rows: 1

   * - Paths
     - Release 2.0, sign-off
     - 2.1 before, flow / sign-off's SPEF
     - 2.1 after, flow / sign-off's SPEF
   * - In from ``corr_ready``
     - +26.3
     - 33.8 / 34.3
     - 15.4 / 15.4
   * - In from ``ho_*``
     - not recorded (flow +130.3)
     - 122.3 / 120.0
     - 17.5 / 14.2
   * - ``ho_strobe`` to the seq gate's enable
     - not recorded (flow +154.0)
     - 103.3 / 94.5
     - 22.8 / 12.1
   * - Out to ``dmd_*``
     - not recorded (flow +330.8)
     - 94.9 / 110.3
     - 24.5 / 35.7
   * - Inside a unit and between units
     - +32.3 (flow +26.5)
     - 24.6 / 27.7
     - 15.0 / 16.5

Release 2.0's figures are from its record: sign-off's worst setup path was ``corr_ready`` into
``u_corr_out/overruns[45]`` at +26.3 ps, so every input and output path had at least that, and
its next path, between units, +32.3 ps. ``scripts/port_leakage.tcl`` finds the combinational cells
between each group of east ports and its registers, and times their leakage with the masters of
flow/leakage.tcl's change list and with the masters before it::

    port leakage TT ho_* in: 85 cells, 9 changed, 0.040 uW saved of 0.040 uW before the swap
    port leakage TT corr_ready in: 330 cells, 194 changed, 0.918 uW saved of 0.998 uW before the swap
    port leakage TT dmd_* out: 87 cells, 64 changed, 0.031 uW saved of 0.034 uW before the swap
    port leakage TT corr_* out: 206 cells, 0 changed, 0.000 uW saved of 0.000 uW before the swap
    port leakage TT every changed cell: 9217 cells, 9217 changed, 23.513 uW saved of 25.471 uW before the swap

At SS the same cells save 6.2 of the stage's 149.9 uW (the stage's own summary gives 149.9 uW,
0.5496 to 0.3997 mW). Some of the ``corr_ready`` cells also lie on register paths, so 0.99 uW at
TT is an upper bound. Release 2.1's leakage is 1.480 mW against its target of 1.49 mW, so keeping
these cells would still meet it.

Proposed floors
---------------

- Paths between registers, into and out of memories, and region and leaf gate enables driven by a
  register: keep 15 ps in the flow's timing. Sign-off's extraction reads them no lower than the
  flow by more than 0.7 ps near the floor and 6.8 ps over all 28,757 endpoints, so sign-off keeps
  8 ps or more.
- Paths from a clocked east input (``ho_*``, ``corr_ready``) and to a clocked east output
  (``dmd_*``, ``corr_*``), wherever they end, the seq gate's enable register included: 40 ps in
  the flow's timing. Release 2.0's margin on these paths, +26.3 ps in sign-off, plus the largest
  gap that we measured on them, 10.7 ps, gives 37 ps. The swap saved at most 0.99 uW at TT on these
  cells, so the stage can leave them alone at little cost. A path that was under 40 ps before the
  stage (``corr_ready``, +34.3 ps in sign-off) keeps its cells and its slack.
- Hold keeps the hold ECO's margin, as now.

Not checked
-----------

We timed only release 2.1's final layout and its 13_hold_eco database, setup at SS and hold at FF
in func mode for the classes, and did not run a leakage stage with the proposed floors. Release
2.0 was not rebuilt, and its sign-off slack on ``ho_*`` and ``dmd_*`` is not in its record.
Sign-off's ``output_setup/func/SS`` item reads +65.3 ps on ``dmd_i[3]``, where our timing with its
SPEF and the project's constraints reads +35.7 ps on the same path. Why the ring node's tree lies
63 ps after the core's on the test clock was not traced. Scripts: scripts/clock_spread.tcl
(arrival at every sink, spreads, and ``report_clock_skew`` with and without the gate checks),
scripts/slack_gap.py and scripts/port_leakage.tcl, each run by hand from /work/main with
``FLOW_DIR``, ``FLOW_SDC`` and ``PLATFORM_DIR`` set as ``make path_classes`` sets them.
