Landerneau-BSYNC integration notes
==================================

Landerneau-BSYNC is a flat hard block, placed once on the modem die between the front end on its
west side and the demodulator on its east side. Samples come in on clk_dfe at the west edge and
leave on clk_core at the east edge together with the correction words and the handover inputs.
The register ring enters and leaves at the south edge beside the test ports, and clk_core comes
from the chip's trunk at the middle of the north edge. What the block does at its ports is
specified in the Landerneau-BSYNC interface, and these notes add what the chip needs to place,
clock, time, test and power it.

``make views`` builds the hand-off views from the final database: GDS, a LEF abstract, Liberty
models at SS and FF, the netlist, SPEF at both corners and the constraints. The abstract and the
two models are also committed in views/ (``make handoff``), and sign-off holds them equal to a
fresh build. views/release_3.2/, views/release_3.1/, views/release_3.0/, views/release_2.1/,
views/release_2.0/, views/release_1.3/ and views/release_1.2/ keep the models of those releases. Each
model is written in a session with its own corner alone. The models keep the clock-to-output arcs
without the 5% derate of the block's constraints and the setup and hold checks with it, so the
level above must derate the block's arcs as it derates its own cells. ``make view_check``
compares five port paths of each model with the routed block at its corner. The Liberty models
carry the insertion delay of clk_core, clk_dfe and clk_cfg as clock tree path arcs, so the chip's
trees can be balanced against them. The memories have no layout in the kit, so the GDS holds them
as empty cells under their macro names (``fakeram_256x128``, ``fakeram_256x64``,
``fakeregfile_64x64``, ``fakeram7_128x64``), and the chip's GDS merge must supply them.

Release 3.3
-----------

Release 3.3 replaces release 3.2 in place. Its outline, pins, memories and flow are release 3.2's,
and its RTL repairs one more fault that lost a handover strobe around a reset (Landerneau-BSYNC
interface, Clocks and resets, and Resets below):

- A core reset that ends while ``rst_dfe_n`` is still asserted leaves ``continuity_lost`` at 0,
  and a strobe from the third clk_core edge after its release starts a handover whose loads wait
  for the first word after the dfe reset. Release 3.2 took a second loss at the core's first edge
  out of reset, which set ``continuity_lost`` and cancelled a strobe at the third edge.
- ``ID`` reads 0x4253594E43000303.
- The layout was built again. The abstract and both timing models in views/ are the new layout's,
  and release 3.2's stay in views/release_3.2/.
- The insertion delay of clk_core is 280.3 to 315.3 ps at SS, 214.7 to 244.2 ps at TT and 175.7
  to 206.4 ps at FF, and its mean arrival at the registers is 285.3 ps at SS, 221.2 ps at TT and
  186.6 ps at FF (285.4, 220.9 and 186.2 ps in release 3.2). The chip's trunk must be balanced
  again against the new models.
- Power is 37.61 mW on the workload with 1.484 mW of leakage, and the static drop is 1.07% on
  VDD and 1.13% on VSS.
- The spare cells moved with the placement, and the spare table below is release 3.3's. The
  scan chains hold the same flops as in release 3.2.
- The block is signed off: its sign-off ended in SIGNOFF PASS (README, Targets and results).

The figures in the sections below come from release 3.3's release run (commit f9bc69b), unless a
paragraph names another.

Release 3.2
-----------

Release 3.2 replaces release 3.1 in place. Its outline, pins, memories and flow are release 3.1's,
and its RTL repairs two faults that lost a handover strobe around a reset (Landerneau-BSYNC
interface, Clocks and resets, and Resets below):

- A strobe during a dfe reset, after the edge at which the core first sees it, starts a handover
  whose loads wait for the first word after the reset. Release 3.1 lost every strobe from the
  reset's assertion to two clk_core edges after its release.
- The words dropped in a core reset are added to ``DROPS`` and are no loss of continuity, so a
  strobe from the third clk_core edge after the release starts a handover. Release 3.1 set
  ``continuity_lost`` with the first word after the reset and cancelled such a strobe.
- ``ID`` reads 0x4253594E43000302.
- The layout was built again. Its abstract and both timing models are kept in
  views/release_3.2/, and release 3.1's in views/release_3.1/.
- The insertion delay of clk_core is 272.8 to 317.5 ps at SS, 209.0 to 244.2 ps at TT and 173.7
  to 207.8 ps at FF, and its mean arrival at the registers is 285.4 ps at SS, 220.9 ps at TT and
  186.2 ps at FF (287.3, 223.1 and 188.9 ps in release 3.1). The chip's trunk must be balanced
  again against the new models.
- Power is 37.72 mW on the workload with 1.486 mW of leakage, and the static drop is 1.04% on
  VDD and 1.00% on VSS.
- The spare cells and scan chains moved with the placement. The spare table and the chain table
  were release 3.2's, and chains 2 and 5 hold 1,831 flops each.
- Its sign-off ended in SIGNOFF PASS (run record of release 3.2).

Release 3.1
-----------

Release 3.1 replaces release 3.0 in place. Its RTL differs only in ``ID``, which reads
0x4253594E43000301, and its outline, pins, memories and function are release 3.0's. The layout was
built again, so for the level above:

- The abstract and both timing models in views/ are the new layout's; release 3.0's stay in
  views/release_3.0/.
- The insertion delay of clk_core is 283.3 to 325.4 ps at SS, 214.6 to 253.9 ps at TT and 175.1
  to 219.0 ps at FF, and its mean arrival at the registers is 287.3 ps at SS, 223.1 ps at TT and
  188.9 ps at FF (282.4, 218.1 and 183.5 ps in release 3.0). The chip's trunk must be balanced
  again against the new models.
- Power is 37.51 mW on the workload with 1.481 mW of leakage, and the static drop is 1.04% on VDD
  and 1.10% on VSS.
- The spare cells moved with the placement.
- The block is not signed off: its sign-off ended in SIGNOFF FAIL on a netlist simulation that
  ran out of time, with every other check passed (README, Targets and results).

Release 3.0
-----------

Release 3.0 is the 48-lag derivative at 888 ps. Its function differs from release 2.1 only in the
search window, and it has an outline and pin positions of its own, so the chip floorplan must
take it as a new block. For the level above:

- The outline is 240.732 × 162.000 um (core 236.412 × 157.680 um at 2.16 um from each edge),
  against release 2.1's 233.982 × 157.680 um. The pin map below gives the new positions.
- Every signal pin keeps its edge, layer and order and its offset from the middle of its edge,
  rounded to the track pitch: north and south pins are 3.36 um further east and east and west
  pins 2.16 um further north than in release 2.1. clk_core stays at the middle of the north edge
  (120.348 um). The M9 straps keep their x positions and span the taller core.
- The abstract and both timing models in views/ are the new layout's; release 2.1's stay in
  views/release_2.1/.
- The insertion delay of clk_core is 290.5 to 324.4 ps at SS, 217.7 to 246.0 ps at TT and 177.9
  to 206.8 ps at FF, and its mean arrival at the registers is 282.4 ps at SS, 218.1 ps at TT and
  183.5 ps at FF (289.3, 222.7 and 186.8 ps in release 2.1). The chip's trunk must be balanced
  again against the new models.
- Power is 37.42 mW on the workload and 40.45 mW on the testbench's run with two handovers, with
  1.483 mW of leakage. The static drop is 1.04% on VDD and 1.09% on VSS.
- The search window is ``LAGS`` = 48 positions, -24 to +23 samples, and a handover's first
  searched block starts at least 24 samples after every replica (Landerneau-BSYNC interface,
  Search). Software writes lag words 0 to 47 of each carrier, and a ring access waits at most 48
  cycles for lag memory.
- ``ID`` reads 0x4253594E43000300 (0x4253594E43000301 from release 3.1).
- The 834 spare cells and the version pairs are placed again on the new outline, as the spare
  table gives.

The figures in the sections below come from release 2.1's whole run (commit 528a641) unless a
paragraph names another. The pin map is release 3.0's (commit e4fc90e), which releases 3.1 and
3.2 keep, and the scan chain table and the spare table are release 3.2's (commit 84cbcf1).

Release 2.1
-----------

Release 2.1 is the 1.125 GHz grade with its power brought down. It drops into the place of release
2.0 with the same pins, outline, memories, function and clock. For the level above:

- Power on the workload is 37.2 mW against release 2.0's 47.9 mW, and leakage 1.48 mW against
  1.57 mW. On the testbench's run with two handovers it is 39.6 mW against 57.4 mW. The static
  drop is 1.06% on each rail, against 1.50% (see Power).
- Each memory's clock now passes a gate of its own, and the handover pipeline's registers a gate
  that opens only while the sequencer loads. These 16 leaf gates lie below the nine region gates,
  whose trunk plan is unchanged. In shift mode ``scan_en`` opens them all, as it opens the region
  gates.
- The insertion delay of clk_core is 292 to 324 ps at SS, 221 to 245 ps at TT and 180 to 205 ps
  at FF, against release 2.0's 254 to 279, 197 to 217 and 165 to 186 ps, and its mean arrival at
  the registers is 289.3 ps at SS, 222.7 ps at TT and 186.8 ps at FF (250.8, 196.1 and 167.1 ps
  before). The chip's trunk must be balanced again against the new models (see Clocks).
- The timing models in views/ are the new layout's. Release 2.0's stay in views/release_2.0/.
- ``ID`` reads 0x4253594E43000201.
- The pins are unchanged, and ``make pin_check`` holds the new abstract to the pin file. The 834
  spare cells and the version bit pairs are placed again, at the positions of the new spare
  table.

Release 2.0
-----------

Release 2.0 is the 1.125 GHz grade of the block, laid out again from its RTL. It drops into the
place of release 1.3, the 1.0625 GHz grade. For the level above:

- clk_core has a period of 888 ps (1.125 GHz) in place of 941 ps. The other clocks and every port
  budget in nanoseconds are unchanged (see Port timing), so each clk_core budget now leaves 53 ps
  less to the block and to its neighbour.
- The insertion delay of clk_core is 254 to 279 ps at SS, 197 to 217 ps at TT and 165 to 186 ps
  at FF, against release 1.3's 249 to 281, 194 to 219 and 162 to 186 ps, and its mean arrival at
  the registers is 250.8 ps at SS and 167.1 ps at FF (245.3 and 162.7 ps before). The chip's trunk
  must be balanced again against the new models (see Clocks).
- The timing models in views/ are the new layout's at 888 ps. Release 1.3's stay in
  views/release_1.3/.
- ``ID`` reads 0x4253594E43000200.
- The pins are unchanged. ``make pin_check`` holds the new abstract to release 1.1's pin file,
  every signal pin and the M9 straps exact to the nanometre.
- The status clear of release 1.3 is built into the RTL, so the registers behave as in release
  1.3. All 834 spare cells are free again, at the positions of the new spare table.
- Power on the workload is 47.9 mW against release 1.3's 46.6 mW at 941 ps and 47.6 mW on its
  layout at 888 ps, and the static drop stays at 1.50% (see Power).

Release 1.3's figures are in its own commit's notes.

Outline and pins
----------------

The tables in this section and under Pin positions are written by ``make pin_map`` from the final
database, so they follow the layout. ``PIN_MAP_DB`` points the target at another database.

.. include:: integration_pins.rst

The west edge carries the samples below the capture memories, the east edge the demodulator,
correction and handover ports, and the south edge the ring near its middle with the test ports
west of it. The pin placer of release 1.1 placed the pins of each edge for short wires, so the bits
of a bus are not in order. From release 1.2 every pin stays there: flow/pins.txt lists each signal
pin's edge, layer, centre and shape and each supply strap, written by ``make pin_file`` from
release 1.1's abstract (commit 677a2f2) and never edited by hand. The floorplan places every port
from it and stops on a port that the file lacks or an entry that the netlist lacks, and
``make pin_check`` holds the built abstract's pins and straps to the file to the nanometre. Their
positions are listed under Pin positions and in the LEF abstract.

Signals use no layer above M7 inside the block. M8 and M9 carry the power grid, and its top
straps on M9 are the VDD and VSS pins in the table above. They run the height of the core, and the
chip's grid must land on every one of them, because the block's IR drop (see Power) was computed
with each of them fed.

Clocks
------

clk_core passes the test clock mux at its pin and then a planned trunk of placed buffers that ends
in one gate per region (Landerneau-BSYNC clock trunk plan). The specification caps its insertion
delay at 350 ps at every flop and memory clock pin at every corner, so that the block matches both
neighbours. Below the region gates, each memory has its own leaf gate and the handover pipeline
another (specification, Leaf gates), and the insertion delay counts through them. The clock
report (``make clock_report``) measured these figures with extracted parasitics on release 3.3's
layout in its release run:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion over all regions (ps)
     - Skew (ps)
   * - SS
     - 280.3 to 315.3
     - 35.0
   * - TT
     - 214.7 to 244.2
     - 29.5
   * - FF
     - 175.7 to 206.4
     - 30.7

The ranges of each region at SS and FF are written by the clock report from the same database:

.. include:: clock_regions.rst

Every clk_core budget below counts from the mean arrival of clk_core at the block's registers,
which sign-off measured at 285.3 ps at SS, 221.2 ps at TT and 186.6 ps at FF in release 3.3's
release run.
The east neighbour exchanges ``dmd_``, ``corr_`` and ``ho_`` with the block, so it must clock its
own registers on these ports at the same arrival, with the chip's trunk bringing the edge to both
clock pins at the same time. Any difference between the two arrivals comes out of the budgets. A
neighbour clocked later than the block gains setup margin on our outputs and loses the same on
their hold, and it loses setup margin on the inputs that it drives into us. An earlier one does
the reverse. The west neighbour meets the block on clk_dfe only, where the same holds against our
mean clk_dfe arrival (141.3 ps at SS, 86.1 ps at FF, same run).

clk_dfe and clk_cfg are asynchronous to clk_core and to each other. Each has its own test clock
mux at its pin and an ordinary tree. The ingress FIFO and the ring crossing synchronize everything
that passes between the domains, so the chip needs no phase relation between the three clocks.
clk_dfe must not run faster than 250 MHz, for which the core's draining of the FIFO is sized
(Landerneau-BSYNC specification, Sample flow), and it must run during a core reset (see
Resets). The mean clk_cfg arrival at the ring registers is 109.4 ps at SS (same run).

scan_clk is used in shift mode only (see Test). In functional use ``test_mode`` blocks it at the
three muxes, and it should be held low so that the balance buffers in front of the clk_dfe and
clk_cfg muxes stay quiet.

Port timing
-----------

A budget counts from the mean arrival of the port's clock at the block's own port registers, not
from the clock pin, because the neighbours see the same trunk. An input delay is the time after
that edge by which the neighbour's data must be at our pin. An output delay is the time that the
neighbour keeps for its wire and setup, so our output is valid at the pin one period minus that
figure after the edge. Every minimum delay is 0, which means that an input must not change before
that edge and that our outputs hold their value until it.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - Samples in
     - West
     - ``dfe_data``, ``dfe_valid``
     - clk_dfe
     - 1.8 ns
     -
   * - Samples out
     - East
     - ``dmd_valid``, ``dmd_carrier``, ``dmd_i``, ``dmd_q``
     - clk_core
     -
     - 350 ps
   * - Corrections
     - East
     - ``corr_valid``, ``corr_carrier``, ``corr_word``
     - clk_core
     -
     - 470 ps
   * - Correction ready
     - East
     - ``corr_ready``
     - clk_core
     - 470 ps
     -
   * - Handover
     - East
     - ``ho_strobe``, ``ho_beam``, ``ho_time``
     - clk_core
     - 420 ps
     -
   * - Register ring
     - South
     - ``cfg_in_frame``, ``cfg_in_data``, ``cfg_out_frame``, ``cfg_out_data``
     - clk_cfg
     - 5 ns
     - 5 ns
   * - Scan, shift mode
     - South
     - ``scan_in``, ``scan_out``
     - scan_clk
     - 1 ns
     - 1 ns
   * - Scan, functional mode
     - South
     - ``scan_in``, ``scan_out``
     - the chain's own clock
     - 100 ps
     - 100 ps

These are the budgets of the Landerneau-BSYNC interface (Port timing). constraints/func.sdc and
constraints/shift.sdc apply them from the mean arrival, and the sign-off of level ``bsync_l48``
holds them a second time, in signoff/bsync_l48.limits.toml for the specification's ports and in
signoff/bsync_common.toml, which signoff/bsync_l48.toml includes, for ``corr_ready`` and the scan
ports. The functional scan budget only keeps the chain ends timed, since the chains carry no data
in that mode.

Every input was timed as driven by a BUFx2_ASAP7_75t_R, the clock pins included, and every output
with a load of 3 fF. A weaker driver or a longer wire at the top takes its extra delay out of the
budget, and a buffer next to the pin restores the assumption. Every output comes straight from a
register through its port buffer. The clocked inputs pass a few cells to their registers, up to
nine for ``corr_ready`` and up to 14 for the ring's inputs on their 10 ns clock (``make
path_classes``). The run record of release 3.3 gives its worst port paths. For setup at SS with
sign-off's extraction, ``corr_ready`` into ``u_corr_out/overruns[44]`` has +41.4 ps, ``ho_strobe``
into ``u_seq/time_q[8]`` +49.8 ps and ``dmd_carrier[1]`` +111.7 ps. For hold at FF with the
flow's extraction, ``dfe_data[1]`` into the FIFO's storage has +24.6 ps, ``corr_ready`` into
``u_corr_out/overruns[48]`` +32.0 ps and ``ho_time[17]`` into ``u_seq/time_q[17]`` +32.4 ps. So
both neighbours must keep to the budgets and to the minimum delay of 0 exactly.

Three interfaces have a protocol beyond sampled data, and the interface document gives their
rules:

- The correction port is valid and ready. A presented word stays with its carrier until a cycle
  with ``corr_valid`` and ``corr_ready`` both high, it is never withdrawn, and the block never waits
  for the demodulator (Landerneau-BSYNC interface, Correction words).
- The register ring carries 12-byte frames on clk_cfg. The block is node 0x42, forwards frames
  for other nodes one cycle later and answers its own within the bound that the interface gives
  (Register ring).
- ``ho_strobe`` is a one-cycle request on clk_core, sampled together with ``ho_beam`` and
  ``ho_time``. It has no acknowledge, and a later strobe replaces an earlier one (Handover).

Resets
------

Each domain has its own active-low reset: ``rst_core_n`` on the north edge beside clk_core,
``rst_dfe_n`` on the west edge and ``rst_cfg_n`` on the south edge. A reset is asserted
asynchronously and released through two flops in its own domain. Inputs sampled at the first two
rising edges of that clock after the pin rises are ignored, and the next edge can take a transfer.
The clock must run while its reset is asserted, for at least four of its own cycles and at least
two clk_cfg cycles, and clk_dfe must run for at least two of its cycles while ``rst_core_n`` is
asserted, because the FIFO's write side takes the core reset only at a clk_dfe edge.

The resets need no order. Each side of the FIFO and of the ring crossing stays flushed until both
of its resets are released, so the three can be released in any order. At power-up we assert all
three with the clocks running. After any use of shift mode all three must be asserted again
before functional use.

A reset of one domain alone does the following at the ports. The full effect on the state is in
the Landerneau-BSYNC interface, Clocks and resets.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While asserted
     - After release
   * - ``rst_core_n``
     - ``dmd_valid`` and ``corr_valid`` are 0. ``ho_strobe`` is ignored. Words on ``dfe_*`` are
       dropped and counted. A ring request for the block gets the not-ready response (0xFE)
     - Registers hold their reset values and the sequencer is idle. Samples pass again with the
       NCOs at zero and the replicas stopped until the next handover. The dropped words are added
       to ``DROPS`` with the first word after the reset, and ``continuity_lost`` stays 0, so a
       strobe from the third clk_core edge after the release starts a handover. The memories keep
       their contents
   * - ``rst_dfe_n``
     - Words on ``dfe_*`` are ignored and no new sample reaches ``dmd_*``. When the core first
       sees the reset, one or two clk_core edges after ``rst_dfe_n`` falls, the sequencer drops to
       idle, queued correction words are deleted and ``continuity_lost`` is set, unless the core is
       in its own reset at that edge. A word already
       presented stays until it is taken. A later strobe during the reset starts a handover whose
       loads wait for the first word after it. The ring works on
     - The word count restarts at zero. ``continuity_lost`` stays set only if no strobe came during
       the reset. Tracking resumes after a strobe during or after the reset. NCOs, replicas and
       registers keep their values
   * - ``rst_cfg_n``
     - The ring node forwards nothing (``cfg_out_frame`` is 0) and drops a frame in progress
       without a response. The core works on
     - An access that was already issued to the core completes there, but its response is not
       sent, so the ring master sees none. Core registers keep their values

Test
----

Shift mode is set with ``test_mode`` at 1, held for the whole test, and ``scan_en`` at 1 while
the chains shift. ``test_mode`` switches the muxes of all three domains to scan_clk and holds the
reset synchronizers released, and ``scan_en`` opens every clock gate through its test enable.
scan_clk runs at up to 200 MHz. ``scan_en`` must change only between shifts with scan_clk low,
because it is held by case analysis in the shift constraints and is therefore not timed. Only shift
is signed off, so no capture timing is claimed.

The ten chains, traced through the final database by ``make pin_map``:

.. include:: integration_chains.rst

The 76 spare flops (see Spare cells) are on no chain, with their scan inputs tied low, so a scan
test covers neither them nor the spare gates until a fix puts them to use.

While the chains shift, the tester must hold every functional input steady at any value and ignore
every functional output, as the shift constraints assume. The reset pins have no effect while
``test_mode`` is 1. The memories are not protected in shift mode, because their enables come from
logic behind the shifting flops, so their contents must be taken as lost after a test. After the
test, ``test_mode`` and ``scan_en`` return to 0, the block is reset as above, and software loads
the prediction table and the filter's gains again.

In functional use ``scan_in`` should be tied to a constant. ``scan_out`` follows the last flop of
each chain and toggles, so it should reach only the chip's test logic.

Power
-----

On the testbench's sustained workload (functional mode, TT, clk_core at 888 ps) release 3.3's
release run gives 37.61 mW for the block:

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
   * - Clock network
     - 4.42
   * - Flops
     - 7.32
   * - Other logic
     - 2.76
   * - Memories, from their views on the workload (estimate)
     - 1.51
   * - Memories, the specification's figures for IR analysis (estimate)
     - 21.60
   * - Total
     - 37.61

The memories take 23.11 mW of the total. Sign-off adds the specification's per-memory figures for
IR analysis to each memory on top of what its view gives, which is why they stand as a row of
their own. Each memory is clocked only when it is accessed, so its view's part is small, most of
it the memories' leakage of 1.42 mW. Leakage is 1.484 mW of the total, and the SLVT share of the
cells is 1.8%. On the testbench's run with two handovers the block takes 40.68 mW. The activity
comes from a run without cell delays, so glitch power is left out.

The static IR drop is computed at that power with ideal supplies on the block's own M9 pin straps,
so it is the block's part of the chip's drop only. The drops of the levels add, and the
specification's limit of 3% per rail is the block's share of the chip's limit. The block's own
drop in release 3.3's release run is 1.07% on VDD (7.48 mV) and 1.13% on VSS (7.94 mV), of the
0.7 V supply at TT, both at a clock buffer on the east edge, so 1.87 points of the block's share
are left on the worse rail. The chip's grid, from its supply to the block's M9 straps, must stay
within the chip's limit minus these figures on each rail. Each memory has its own M6 and M7
straps up to the M8 and M9 mesh at 21.6 um (run record "Power grid over the memories").

Spare cells
-----------

The layout carries spare cells for a fix by a change of metal alone (Landerneau-BSYNC
specification, Spare cells). They come in modules of 23 cells (NAND, NOR, AOI, OAI, AO22, XOR,
XNOR, inverters, buffers, two SDFHx1 flops and their tie cells), with every input tied low and
every output open. The clk_core spare flops hang on the ungated branch of the nearest region tap,
and the module nearest each other domain's flops holds two flops on that domain's tree, so a fix
needs no change to a clock tree. A fix lists the spares that it uses in a file that
``make spare_check SPARES_USED=FILE`` takes. The check then holds those connected and every other
spare as released.

The version field of ``ID`` is set the same way. ``make version_trial`` moves the wires of the
two bits in which 0x0303 and 0x8103 differ (9 and 15) to the other tie cell of their pairs on a
copy of the final database, which gives version 0x8103 with no cell added or moved,
and proves the copy's netlist equal to the RTL with that
version. With the netlist left unchanged, the same proof ends without an answer and the target
fails.

.. include:: integration_spares.rst

Estimates
---------

The memories are fakeram macros of the ASAP7 kit, whose timing and power views are typical only.
Every figure that passes through a memory is therefore an estimate. That covers timing on paths
to and from the memories (derated by 10% each way instead of 5%), the arcs of the block's Liberty
models that involve them, the insertion delay at the memory clock pins, the memory power, and the
IR drop that rests on it. These figures must be checked again with the real memories' views.

Pin positions
-------------

Every signal pin, in order along its edge:

.. include:: integration_pin_list.rst
