Landerneau-BSYNC specification
==============================

Landerneau-BSYNC sits between the modem's front end and its demodulator. It takes four carriers
of 8-bit I/Q from the front end, removes each carrier's Doppler with its own NCO and rotator, and
passes the corrected samples on. When the terminal hands over to a new satellite beam, the block
looks up the beam's predicted delay, Doppler and Doppler rate, loads them into the NCOs and the
pilot replicas, finds the pilot's true delay with a lag search, and then follows the beam with a
vector tracking loop whose corrections it sends to the demodulator.

The block is built flat in ASAP7 as one level, ``bsync``, with clk_core at 1.125 GHz (888 ps) from
release 2.0. Release 1.3 and earlier are the 1.0625 GHz grade (941 ps), with the same function.
What is visible at the ports and registers, with every number that verification needs, is in the
Landerneau-BSYNC interface. This page explains how the block is built to meet it.

Sample flow
-----------

Samples arrive on clk_dfe at 250 MHz as one 64-bit word holding one I/Q pair per carrier. The
core reads one word every four cycles and processes one carrier per cycle, carrier 0 first. At
1.125 GHz it can drain 281.25 M words/s against 250 M words/s arriving, so it idles 512 cycles in
every 4,608. The 1.0625 GHz grade drains 265.6 M words/s and idles 256 cycles in every 4,352.
The constraints give clk_core 888 ps, 1/1.125 GHz rounded down to the picosecond.

A block is 1,024 samples of each carrier, which is 4,096 ns, or 4,608 core cycles at 1.125 GHz and
4,352 at 1.0625 GHz. The search of four carriers takes the same number of cycles in both grades, and
the specification's limit of 4,352 cycles holds for both. Block boundaries
are counted in words by the core, so they stay locked to the front end's rate. Every sample
carries its carrier, its word index in the block, the block's parity and a valid bit through the
core pipeline.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 22 10 52

   * - Unit
     - Module (instance)
     - Region
     - Function
   * - Ingress
     - ``ingress_fifo`` (``u_ingress``)
     - ingress
     - 16-word asynchronous FIFO from clk_dfe to clk_core with Gray pointers, drop counter, and
       the splitter that turns a word into four samples
   * - Wipe-off
     - ``wipeoff`` (``u_wipeoff``)
     - wipeoff
     - One time-shared NCO datapath with four carrier contexts, quarter-wave sine table, complex
       multiply, rounding to 10 bits for the demodulator and 8 bits for capture and tracking
   * - Replicas
     - ``replica_bank`` (``u_replica``), ``replica_lfsr``
     - replica
     - Four pilot generators with position counters, slips and two snapshots per carrier, one
       per block parity
   * - Tracking correlators
     - ``track_corr`` (``u_corr``)
     - replica
     - Early, prompt and late complex correlators per carrier, 24 accumulators of 20 bits, dumped
       after each block
   * - Capture
     - ``capture`` (``u_packer``)
     - capture
     - Packs eight samples of a carrier into a 128-bit word, ping-pong over two blocks, and
       replays a stored block to the search at one sample per cycle through a prefetch buffer
   * - Lag search
     - ``lag_search`` (``u_search``), ``lag_lane``, ``lag_energy``
     - search
     - Two search replica generators, the 48-stage replica shift and its shadow, 48 lanes of two
       20-bit accumulators (96 in all), the unload chain and the energy path into lag memory
   * - Tracking filter
     - ``track_filter`` (``u_filter``)
     - track
     - The shared filter, run once per block from microcode on one pipelined multiplier
   * - Egress
     - ``egress`` (``u_egress``), ``corr_out`` (``u_corr_out``)
     - egress
     - The two east register stages of the samples-out path, and the correction-word queue
   * - Sequencer
     - ``sequencer`` (``u_seq``)
     - seq
     - Handover state machine, prediction read and interpolation, loads, dwell, peak pick and the
       switch to tracking
   * - Configuration
     - ``cfg_ring`` (``u_ring``), ``cfg_bridge`` (``u_bridge``), ``cfg_regs`` (``u_regs``)
     - cfg
     - Ring node on clk_cfg, a four-phase request and acknowledge crossing into clk_core, and the
       register file

The lag count is the parameter ``LAGS`` of ``bsync``, and 32 to 64 are accepted in steps of 8.
Release 3.0 builds the plan's 48 lags, so the search covers -24 to +23 samples around the
predicted delay. Release 2.1, with 32 lags, remains buildable from its own commit
(``make release_2.1``). An accumulator sums at most 1,024 samples of magnitude 128, which is 2^17,
so 20 bits hold the sum exactly.

A search takes 2 cycles from the block's first sample to its start, ``LAGS`` + 1 to load a search
generator and fill the shadow, 4 × 1,024 for the four carriers, ``LAGS`` + 2 to unload carrier 3
and 5 through the energy path to the last lag memory write. That is 4,106 + 2 ``LAGS`` cycles, or
4,202 at 48 lags against the specification's 4,352. This figure is read from the RTL's schedule
and has not yet been measured at 48 lags.

Wrappers
~~~~~~~~

SRAMs, clock gates, clock muxes and synchronizers are used only through these wrappers, which are
the only modules that name a macro or a kit cell.

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Contents
   * - ``bsync_mem_capture``
     - ``u_capture_0`` to ``u_capture_3``
     - fakeram_256x128 (``u_ram``), its clock gate (``u_clock_gate``) and its output register
   * - ``bsync_mem_predict``
     - ``u_predict_0``, ``u_predict_1``
     - fakeram_256x64 (``u_ram``), its clock gate (``u_clock_gate``) and its output register
   * - ``bsync_mem_lag``
     - ``u_lag_0`` to ``u_lag_3``
     - fakeregfile_64x64 (``u_ram``), a clock gate for each port (``u_read_clock_gate``,
       ``u_write_clock_gate``) and its output register
   * - ``bsync_mem_track``
     - ``u_track``
     - fakeram7_128x64 (``u_ram``), its clock gate (``u_clock_gate``) and its output register
   * - ``bsync_clock_gate``
     - ``u_gate_<region>``
     - The region's enable register, reset to 1 and clocked by the ungated branch, and an ICG cell
       with its test enable on ``scan_en``
   * - ``bsync_leaf_clock_gate``
     - ``u_clock_gate``, ``u_read_clock_gate``, ``u_write_clock_gate`` in the memory wrappers,
       ``u_seq/u_load_clock_gate``
     - An ICG cell below a region gate, enabled by the access or load enable of its sinks at the
       same edge, with its test enable on ``scan_en``
   * - ``bsync_clock_mux``
     - ``u_clkmux_core``, ``u_clkmux_dfe``, ``u_clkmux_cfg``
     - Selects ``scan_clk`` when ``test_mode`` is 1
   * - ``bsync_sync``
     - ``u_sync_*``
     - Two-flop synchronizer (``meta_q``, ``sync_q``)
   * - ``bsync_reset_sync``
     - ``u_rst_*``
     - Reset synchronizer: asynchronous assertion, release after two edges, held released when
       ``test_mode`` is 1
   * - ``bsync_id_bit``
     - ``u_regs/g_version[k].u_id_bit``
     - One bit of the ``ID`` version field: a TIEHI and a TIELO cell (``u_tie_high``,
       ``u_tie_low``), of which the bit's value picks one to drive it, both kept

Every memory output is registered in its wrapper before any logic, so a read issued at edge ``t``
gives its data in a register at edge ``t + 2``. A wrapper's ports are ``clk``, ``test_enable``,
``enable``, ``write``, ``address``, ``write_data`` and ``read_data`` (``bsync_mem_lag`` has a read
port and a write port). From release 2.1 the macro's clock passes the wrapper's clock gate, which
opens only at an edge where the macro reads or writes. The kit's views of fakeram7_128x64 and fakeregfile_64x64 are not usable for
simulation, so the testbench has its own models of both.

Pipeline
--------

The core pipeline is named by stages. A sample that the splitter presents at edge ``e`` (stage S)
is in stage N1 at ``e + 1``, where the NCO reads its context and the replica takes its position.
The wipe-off output (stage W) is registered at ``e + 4``, with the sample's replica chips beside it.
The egress registers it at ``e + 5`` and ``e + 6``, so ``dmd_*`` shows the sample from edge
``e + 6``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work
   * - e
     - S
     - Splitter register: valid, carrier, word index, block parity, 8-bit I and Q
   * - e+1
     - N1
     - Context of the carrier selected, with a pending load or committed write-back applied;
       replica position and chips chosen
   * - e+2
     - N2
     - Sine and cosine looked up; context update written back
   * - e+3
     - N3
     - Four products
   * - e+4
     - W
     - Sums rounded to 10 and 8 bits; early, prompt and late chips aligned with the sample
   * - e+5, e+6
     - E1, E2
     - East register stages; E2 drives ``dmd_*``

A carrier's context is read in N1 and written in N2, and the same carrier comes back to N1 four
cycles later at the earliest, so the update needs no bypass. Loads and write-backs never write a
context directly. They are posted as pending and taken at N1 by the carrier-0 sample of the next
eligible word, and that word applies them to all four carriers. A posted load or write-back that
no word has taken yet is discarded by a strobe or lost continuity.

Unit interfaces
---------------

Core units take their region's gated clock ``clk`` and the synchronous core reset ``rst``
(active high). Units with free-running flops also take ``clk_free``, the ungated branch. Flat
vectors hold one field per carrier, carrier 0 in the low bits. Every pulse is one cycle long.
Each unit also gives ``enable_next`` for its region's gate (see Clock gating).

Sample streams
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Signals
     - From, to
     - Meaning
   * - ``s_valid``, ``s_carrier[1:0]``, ``s_word[9:0]``, ``s_parity``, ``s_i[7:0]``, ``s_q[7:0]``
     - ingress to wipe-off, replicas, sequencer
     - Stage S. ``s_parity`` is the block index's low bit
   * - ``s_valid_next``
     - ingress
     - ``s_valid`` at the next edge, for the gate enables
   * - ``w_valid``, ``w_carrier``, ``w_word``, ``w_parity``, ``w_i[7:0]``, ``w_q[7:0]``
     - wipe-off to capture, tracking correlators
     - Stage W, 8-bit corrected sample
   * - ``c_early``, ``c_prompt``, ``c_late``
     - replicas to tracking correlators
     - Chips of the stage-W sample
   * - ``d_valid``, ``d_carrier``, ``d_i[9:0]``, ``d_q[9:0]``
     - wipe-off to egress
     - Stage W, 10-bit corrected sample

Control
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Signals
     - From, to
     - Meaning
   * - ``load_soon``
     - sequencer to all
     - ``load_valid`` rises at the next edge
   * - ``load_valid``, ``load_doppler[127:0]``, ``load_rate[95:0]``, ``load_delay[79:0]``,
       ``load_fraction[7:0]``, ``load_beam[2:0]``
     - sequencer to wipe-off, replicas, filter
     - The handover's values ``f_c``, ``r_c``, ``D_c`` and ``delay & 255``, posted at t0 + 12
   * - ``load_taken``, ``load_word[9:0]``
     - wipe-off to sequencer
     - The pending load was taken by word ``load_word`` of the current block
   * - ``discard``
     - sequencer to all
     - A strobe or lost continuity: drop pending loads, write-backs, slips, searches and queued
       words
   * - ``slip_valid``, ``slip_delta[27:0]``
     - sequencer to replicas and filter
     - The search offsets ``delta_c`` (7 bits each), committed by the replicas at the next word 0
   * - ``wb_soon``, ``wb_valid``, ``wb_dtheta[127:0]``, ``wb_df[127:0]``, ``wb_dr[95:0]``,
       ``wb_slip[15:0]``
     - filter to wipe-off, replicas
     - A write-back, committed at the next word of index 64 or more
   * - ``snap_carrier[1:0]``, ``snap_parity``; ``snap_sr1[13:0]``, ``snap_sr2[13:0]``,
       ``snap_count[20:0]``, ``snap_stopped``
     - search to replicas; back
     - Snapshot read, combinational. ``snap_count`` is the position ``P`` when negative, else
       ``P mod L``
   * - ``capture_on``
     - sequencer to capture
     - Capture the current block (dwell blocks)
   * - ``replay_start``, ``replay_carrier[1:0]``, ``replay_parity``; ``r_valid``, ``r_i``, ``r_q``
     - search to capture; back
     - Replay of a stored block. ``r_valid`` is high for 1,024 consecutive cycles starting
       exactly 4 cycles after ``replay_start``
   * - ``search_start``, ``search_first``, ``search_parity``; ``search_done``,
       ``search_cycles[15:0]``, ``peak_lag[23:0]``, ``peak_energy[191:0]``
     - sequencer to search; back
     - Search of one block, four carriers
   * - ``dump_valid``, ``dump_parity``, ``dump_ei``, ``dump_eq``, ``dump_pi``, ``dump_pq``,
       ``dump_li``, ``dump_lq`` (``[79:0]`` each)
     - tracking correlators to filter, sequencer
     - The sums of a block, five edges after its last sample left the splitter
   * - ``tracking``
     - sequencer to filter
     - Update on each dump while high
   * - ``word_valid``, ``word_carrier[1:0]``, ``word_data[95:0]``
     - filter to correction queue
     - One correction word per cycle, carrier 0 first
   * - ``continuity_gap``, ``dfe_reset_seen``
     - ingress, reset synchronizer to sequencer
     - A word arrived with dropped words before it, never the first word after a core reset; the
       dfe reset is active in the core, and the sequencer takes its first edge as the loss

Ring accesses
~~~~~~~~~~~~~

The bridge issues one access at a time to one target: ``regs``, ``capture``, ``predict``, ``lag``
or ``track``. It raises ``<target>_soon`` two cycles before ``<target>_req``, which stays high until
the target's ``<target>_done`` pulse. ``acc_write``, ``acc_address[15:0]`` and ``acc_wdata[63:0]``
are shared and stable while a request is high. Each target returns ``<target>_rdata[63:0]`` with
its done pulse, and ``regs_error`` for an address that the register table does not list. The
register file raises ``regs_done`` at the first edge after ``regs_req``, so a register write is
taken at exactly one edge.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 16 8 30 30

   * - Instance
     - Macro
     - Count
     - Contents
     - Ports and sharing
   * - ``u_capture_c``
     - fakeram_256x128
     - 4
     - Two 1,024-sample blocks of carrier ``c``, 8 samples a word, address
       ``{parity, word[9:3]}``
     - One port. A capture write comes every 32 cycles and a replay read every 8 while that carrier
       is searched. The write wins, and the prefetch buffer covers the one-cycle slip
   * - ``u_predict_h``
     - fakeram_256x64
     - 2
     - 8 beams × 32 segments, half ``h`` of each 128-bit entry
     - One port. Written from the ring, both halves in one cycle, and read at a handover, which wins
   * - ``u_lag_c``
     - fakeregfile_64x64
     - 4
     - 64-bit energy of lag ``k`` of carrier ``c`` at address ``k``, 0 to 47. The search never
       touches words 48 to 63
     - Read and write ports on clk_core. Read-modify-write by the energy path, except in the first
       block of a dwell. The ring uses the free cycles
   * - ``u_track``
     - fakeram7_128x64
     - 1
     - Gains, states and history of the filter
     - One port. The filter owns it during its work, and the ring waits

The fakeram views are typical-only, so sign-off derates them by 10% and every figure that depends
on them is an estimate.

Ownership and precedence
------------------------

Several parts write the same state, so the design fixes who wins. The outcomes that show at the
ports are in the interface's Shared resources table.

- The NCO and replica contexts have three writers: their own update each sample, the handover
  load and the filter's write-back. The load and the write-back are posted and taken at stage N1
  by the carrier-0 sample of a word, so they never race the update. A load wins over a
  write-back in the same word, and a write-back merges into that word's update as increments.
- The filter writes back and hands out words only in the tracking state. A strobe leaves that
  state at once and discards what no word has taken yet, and the pending correction words. The
  last strobe wins, and a strobe during a load or a search restarts the handover.
- A dwell starts at the first block boundary at least 24 samples (``LAGS``/2) after every replica
  has started, so the search never correlates against the idle chips before a start. Unloads of an
  aborted search are dropped, and the first block of a dwell writes its energies without reading.
- The filter never waits for the demodulator. Each carrier has one pending slot behind the port,
  and a newer word replaces it and counts an overrun.
- The ring waits for a memory that the core owns: at most 3 cycles for capture memory, 48 cycles
  for lag memory (the energy path holds a port for at most ``LAGS`` consecutive cycles)
  and 256 cycles for the tracking memory.

Sequencer
---------

.. list-table::
   :header-rows: 1

   * - State
     - Leaves when
     - To
   * - idle
     - strobe
     - load
   * - load
     - the loads are posted at t0 + 12
     - wait
   * - wait
     - the dwell's first block ``b`` starts (``load_taken`` gives ``w_L``)
     - dwell
   * - dwell
     - the search of block ``b + N - 1`` is done; the slips are posted
     - settle
   * - settle
     - the dump of block ``s`` arrives
     - track
   * - track
     - strobe, dfe reset or lost continuity
     - load or idle

A strobe in any state goes to load and raises ``discard``. A loss goes to idle, raises
``discard`` and sets ``continuity_lost``, and it wins over a strobe at the same edge. A loss is the
first edge at which ``dfe_reset_seen`` is 1, or a word with dropped words before it. The sequencer
registers the rising edge of ``dfe_reset_seen`` and not its level, so a strobe during the rest of
the dfe reset starts a handover whose loads wait for word 0 after it. The register that holds the
last value of ``dfe_reset_seen`` has no reset and follows it through a core reset too, so a dfe
reset whose first edge came while the core was in reset is no loss when the core leaves it. The
ingress never raises ``continuity_gap`` for the first word after a core reset, whose drops were
made in the reset.

In the dwell, capture is on for blocks ``b`` to ``b + N - 1``. The search of block ``j`` starts at
the boundary of block ``j + 1``, or when the previous search ends if that is later. When the
search of the last block is done, the sequencer posts the slips, which the replicas commit at the
first word of the next block ``s``, and asks the filter to add ``delta_c`` to its delay states.
Because dumps carry their block's parity, the sequencer knows the dump of block ``s``. From then
on every dump starts a filter update.

Handover timing
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - t0
     - Strobe, beam and time registered (free-running flop)
   * - t0 + 1
     - Prediction address to both memories
   * - t0 + 2
     - Macro read
   * - t0 + 3
     - Read data registered in the wrappers
   * - t0 + 4 to t0 + 6
     - First multiply in three stages: ``delay_rate * u`` and ``doppler_rate * u``; from t0 + 5
       the rate products ``doppler_rate * SCALE_c``, four carriers side by side
   * - t0 + 7
     - Add: ``delay`` and ``doppler``
   * - t0 + 8
     - ``D_c`` corrected into ``0`` to ``L_c - 1``
   * - t0 + 8 to t0 + 10
     - Second multiply in three stages: ``doppler * SCALE_c``, four carriers side by side
   * - t0 + 11
     - Shift and truncate, transport towards the wipe-off, replica and filter regions
   * - t0 + 12
     - Loads posted (``load_valid``)

That is 13 cycles against the specification's 16, and ``HO_LATENCY`` counts them from the strobe
register to the posting, both included.

Filter
------

The filter runs the update of the Landerneau-BSYNC interface (Tracking) from a fixed microcode
program on one pipelined 16 × 24 signed multiplier. It reads the gains and states from
``u_track``, computes the discriminators, the common terms and then each carrier in turn, writes
the states back, posts the write-back and hands the four words to the queue. It must post within
200 cycles of the dump. At a load it writes the initial states, and at the end of a dwell it adds
``delta_c`` to each ``D_c``, both within 32 cycles. Ring accesses to ``u_track`` wait while any of
these run.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Reaches
   * - clk_core
     - ``clk_core``
     - 888 ps
     - Everything but the two items below
   * - clk_dfe
     - ``clk_dfe``
     - 4.0 ns
     - FIFO write side
   * - clk_cfg
     - ``clk_cfg``
     - 10.0 ns
     - Ring node and its half of the crossing
   * - scan_clk
     - ``scan_clk``
     - 5.0 ns
     - All three domains through the test clock muxes, in shift mode

In mode ``func``, ``test_mode`` and ``scan_en`` are 0. In mode ``shift`` both are 1: the clock mux
at each domain's root selects scan_clk, every clock gate is open through its test enable, and the
reset synchronizers are held released.

Each domain's reset is synchronized in that domain, and every register with a reset term uses the
synchronizer's output as a synchronous reset, so every flop other than the synchronizers can be a
scan flop. Datapath registers that are written before they are read, such as the handover
pipeline's, have no reset term. A
reset of one domain also reaches the other side of each interface that it shares: the core's reset
is synchronized into clk_dfe and clk_cfg, and the dfe and cfg resets into clk_core. Each side of
the FIFO and of the configuration crossing stays flushed until both of its resets are released.

The crossings are the FIFO's Gray pointers, the configuration request and acknowledge, and these
reset copies, all through ``bsync_sync`` or ``bsync_reset_sync``. The FIFO's storage and the
crossing's data registers are held stable while the synchronized pointer or handshake that
qualifies them moves. The handover inputs are synchronous to clk_core and cross nothing.

Clock gating
------------

clk_core enters at the middle of the north edge. After the test clock mux, a planned trunk of
placed buffers runs south to a spine and ends in one tap per region. Each tap drives exactly one
region gate and one ungated branch, built to the same latency, for the region's free-running
flops: the gate enable registers, the synchronizers, the FIFO read pointer and the strobe register.

A gate's enable register is written at every edge from ``enable_next``, and the ICG passes the next
edge when the register is 1. So a flop behind a gate that must capture at edge ``T`` needs
``enable_next`` high in the cycle that ends at edge ``T - 1``. Each unit drives ``enable_next``
from its own state and the early signals of its inputs (``s_valid_next``, ``load_soon``,
``wb_soon``, ``<target>_soon``), and the top joins the units of a region with an OR.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Region
     - Open when
   * - ingress
     - The FIFO is not empty, the splitter holds a word, or a dfe reset is flushing the read side;
       from release 1.1 also a ring write to ``DROPS``
   * - wipeoff
     - A sample enters N1 next, or one is in N1 to W, or a load or write-back arrives or is pending
   * - replica
     - As wipeoff, or the tracking correlators hold a sample or dump, or a slip arrives
   * - capture
     - ``capture_on``, a replay in progress or starting, or a ring access to capture memory
   * - search
     - A search starting, running or unloading, or a ring access to lag memory
   * - track
     - A dump in tracking, an update, initialization or adjustment, or a ring access to ``u_track``
   * - seq
     - The strobe register is set, the state is not idle, or a ring access to the prediction table;
       from release 1.3 also a ring write to ``STATUS``
   * - egress
     - A sample in W, E1 or E2, a word arriving or queued, or ``corr_ready`` with a presented word;
       from release 1.1 also a ring write to ``OVERRUNS``
   * - cfg
     - A ring access on its way (the bridge raises it two cycles before the access)

The enable registers reset to 1, and the reset also opens each gate directly, so every region
sees the synchronous reset from its first edge, even a region that was idle when the reset came.
Through the enable register alone, an idle region would take the reset one edge late, and
``dmd_*`` would keep their last sample for that edge. The search enable
travels from the sequencer across the block, so it is decided a cycle early and re-registered in
the gate wrapper beside the gate, and the hop to the ICG only has to beat the gate's own early
clock.

Leaf gates
~~~~~~~~~~

From release 2.1 some sinks have a second gate below their region gate. A leaf gate's enable is
the one that its sinks use at the same edge, so it has no register, and the ICG's latch holds it
through the high phase. An edge reaches a sink behind a leaf gate only when both its region gate
and its leaf gate pass it. In shift mode ``scan_en`` opens every leaf gate too.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Leaf gate
     - Region
     - Open at an edge when, in the cycle before it
   * - ``u_capture_<c>/u_clock_gate``
     - capture
     - The macro's ``ce_in`` is 1 (a write from the packer, a replay read or a ring access)
   * - ``u_predict_<h>/u_clock_gate``
     - seq
     - The macro's ``ce_in`` is 1 (the handover read or a ring access)
   * - ``u_lag_<c>/u_read_clock_gate``
     - search
     - The register file's ``ren_in`` is 1 (the read port has its own clock pin, ``rclk``)
   * - ``u_lag_<c>/u_write_clock_gate``
     - search
     - The register file's ``wen_in`` is 1 (on ``wclk``)
   * - ``u_track/u_clock_gate``
     - track
     - The macro's ``ce_in`` is 1
   * - ``u_seq/u_load_clock_gate``
     - seq
     - The sequencer is in ``LOAD`` (``loading``), which covers every load of the handover
       pipeline's registers

A memory gate hangs on its region's tree beside the macro, and the tree builder balances the macro
pin through it. The pipeline gate drives 1,429 registers through a tree of its own, which starts
at the seq gate's output and is balanced to the rest of the region. The trunk plan lists both
kinds.

Timing budget
-------------

clk_core has 888 ps from release 2.0. Between two scan flops of one region at SS, the launch
flop's clock-to-output takes about 87 ps, the capture flop's setup about 32 ps, the setup
uncertainty 28 ps, and the 5% derates on the part of the two clock paths below their common point
about 13 ps more. That leaves about 728 ps for the logic, or about 690 ps of cell delay before the
5% late derate. At SS a cell sized for its load takes 25 to 45 ps, so a path of 16 to 24 cells
fits. At 941 ps the same sum leaves 781 ps.

A port's budget counts from the mean clock arrival at the registers, so the capture register's
offset from that mean and the early derate on its clock come off too. With the trees' skew of
about 25 ps that costs about 25 ps, and at the skew limit of 80 ps it would cost about 55 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Path
     - Budget at 888 ps
     - How it is met
   * - Register to register in clk_core
     - about 728 ps of logic
     - Synthesis and repair at 888 ps. No multicycle path
   * - ``ho_*`` in (420 ps from the mean clock arrival)
     - about 383 ps
     - Strobe and time pass six or seven cells into the sequencer's registers
   * - ``corr_ready`` in (470 ps)
     - about 333 ps
     - Ready reaches the queue's word and overrun registers through about ten cells
   * - ``dmd_*`` out (350 ps)
     - 510 ps from the mean arrival to the pin
     - E2 registers beside the pins, one buffer to each pin
   * - ``corr_*`` out (470 ps)
     - 390 ps from the mean arrival to the pin
     - The presented word's registers beside the pins
   * - Memory read into its wrapper's register
     - one cycle
     - Every memory output is registered before any logic
   * - Crossings into and out of clk_core
     - one clk_core period, 888 ps
     - ``set_max_delay`` as constraints/README.rst gives
   * - Gate enable to the ICG
     - the gate's own early clock
     - Enable register beside the gate
   * - Leaf gate enable to its ICG
     - about one cycle, less the ICG's setup and the gate's lead on its sinks
     - A memory gate is the last cell of its region's tree, about 90 ps ahead of its macro pin. The
       pipeline gate takes the seq gate's output, about 145 ps ahead of its registers, and its
       enable comes from the state register

The handover keeps its 13 cycles, 11.5 ns at 888 ps, and the search takes 4,202 cycles at 48 lags
(4,170 at 32). The
1.125 GHz grade adds no pipeline stage, because release 1.3's layout timed at 888 ps failed only
where cells had been sized for 941 ps, and the same RTL synthesized and laid out at 888 ps closes
(Landerneau-BSYNC 1.125 GHz grade, What fails at 888 ps).

Power
-----

Sign-off computes power on the testbench's workload run at TT, on the final netlist with extracted
wires, and adds a fixed figure for each memory (3.0 mW for a 256x128, 1.8 mW for a 256x64 and
1.2 mW for a 64x64 or 128x64, 21.6 mW in all), which no design change moves. Release 2.1 holds
the rest down in three ways (Landerneau-BSYNC release 2.1 power plan).

- A memory's clock pin takes 1.345 pJ at every edge, whether the macro is enabled or not, so each
  memory is clocked only when it is accessed (Leaf gates above).
- The handover pipeline's registers are clocked only while the sequencer loads.
- After routing, cells with slack to spare move from SLVT to LVT and from LVT to RVT, since an
  SLVT cell leaks about ten times an LVT cell.

The swap keeps a setup floor in the flow's own timing, which sign-off's extraction reads
differently by class of path. On release 2.1's layout sign-off read register and memory paths
near the floor 0.2 to 2.2 ps above the flow, so those keep 15 ps. It read port paths up to
10.7 ps below the flow (``ho_strobe`` into the seq gate's enable register), and those paths carry
the level above's budget. The swap had taken them from 34 to 120 ps down to 12 to 15 ps at
sign-off for at most 1 uW of leakage at TT (run record "Release 2.1: sign-off's clock skew figure,
and the flow's slack against sign-off's by path class"). A path from an input or to an output
therefore keeps 40 ps, release 2.0's 26.3 ps at sign-off plus that gap, or its own slack before
the swap where that is lower.

The targets of release 2.1, which release 3.0 keeps at 48 lags, are at most 43.0 mW on the
workload and at most 1.49 mW of leakage, both on the workload and on the two-handover run, with
the SLVT share at or below 11.0%. The memories leak 1.418 mW, so the standard cells may leak
0.072 mW. Release 2.1's 87,070 cells leaked 0.062 mW, and at that leakage per cell about 92,000
cells leak 0.066 mW. The regions that work on every sample (ingress, wipeoff,
replica and egress) stay open while samples flow, and their trees and registers take most of what
is left beside the memories' fixed figure.

Floorplan
---------

The outline is a 3:2 rectangle at 52% utilization of the synthesized cells, taps and macros over
the core. The macros take 8,320 um²: four 16.72 × 84 um capture memories (5,618), two 16.72 × 42
um prediction memories (1,404), four 8.36 × 28 um lag memories (936) and one 16.72 × 21.6 um
tracking memory (361). The outline is fixed once from the first synthesis of a lag count and does
not follow later netlists.

At 48 lags the first synthesis gives 10,916 um² of standard cells, and the 5,032 tap and end cells
take 147 um². The core is then (10,916 + 147 + 8,320) / 0.52 = 37,273 um², which as a 3:2
rectangle of whole rows and sites is 584 rows by 4,378 sites, 236.41 by 157.68 um. The die, with
its 2.16 um margin, is 240.73 by 162.00 um. Release 2.1 at 32 lags had 9,992 um² of cells and
no taps in the share, for a core of 568 rows by 4,253 sites (229.66 by 153.36 um). The floorplan
check holds the share at 52% and the aspect at 3:2. The plan of the 48-lag layout is in
Landerneau-BSYNC 48-lag derivative plan.

Samples enter at the west and leave at the east. The macros are placed by the floorplan script
and the standard cells by the placer, which puts each unit near the pins and memories it talks to
most. The FIFO stands in the west band beside the ``dfe_`` pins. The capture memories stand along
the north edge west of the clock entry as two back-to-back pairs with pins outward, and the
capture packer sits in their pin channels. The lag search fills the south-west, and the lag
memories stand along the south edge under the energy path, also as two back-to-back pairs. The
ring node is at the middle of the south edge between the lag pairs. The prediction pair and the
tracking memory stand along the north edge of the east third, with the filter around and under
them, and the egress holds the east edge beside the ``dmd_`` and ``corr_`` pins.

The placer does not keep the middle units where the plan first drew them, and each layout shows
where they went. In release 2.0 (the picture in the README) the sequencer's four-carrier
multiply, the largest unit after the search, fills the middle and the south between the search
and the filter, the wipe-off lies north of it beside the clock entry, and the replica bank with the
tracking correlators lies west of the sequencer and in the south-east. None of this costs the
block slack. On release 2.0's routed layout at SS and 888 ps (``make path_classes``, the flow's
extraction) the wipe-off reaches the correlators with 52 ps to spare, the sequencer's loads reach
the replicas with 113 ps and the ``dmd_`` outputs leave with 331 ps, while sign-off's worst path is
``corr_ready`` into the correction queue with 26 ps. A trial on an earlier layout, with the
prediction pair on the south edge beside the sequencer, gained the prediction read's crossing
into the sequencer 14 ps but lost the block 5 ps on its worst path, so the plan's placement stays (run record "Prediction memories on the south edge").

Macros keep R0 or MY, stand on the site grid across and on a 2.16 um grid (8 rows) up, which
keeps their M4 pins on track, with a 2 um halo, and face their pins to the logic that uses them. The core keeps a
2.16 um margin to the die, and a 10 um gap is left between the capture row and the clock entry
for the trunk. Their inputs need about 55 ps of hold at every corner, so the pin channels leave room
for one or two hold buffers per input. The grid has M1 and M2 rails, M5 and M6 straps, M7 straps
that tie M6 to M8, and M8 and M9 straps at 21.6 um, whose M9 straps are the supply pins. Each
memory also has its own M6 straps at 2.7 um and M7 straps at 5.4 um over it, because a memory
draws up to 4 mW from a small area. The two memories of a back-to-back pair stand at least
0.072 um apart, the M4 spacing to wide metal, which the script reads from the technology LEF.
Signals route on M1 to M7.

Pins
~~~~

Every pin keeps the edge, layer and order that release 1.1 gave it, so the level above keeps its
wiring. flow/pins.txt lists release 1.1's 263 signal ports (edge, layer, centre and size) and the
eleven M9 straps of each supply, and scripts/pin_file.py generated it once from release 1.1's
abstract, the one of commit 677a2f2 (``make pin_file``). Releases up to 2.1 use it as it stands.

The 48-lag outline is 6.75 um wider and 4.32 um taller, so each pin moves with the middle of its
edge. ``make pin_rule`` (scripts/pin_rule.py) keeps each signal pin's offset from the middle of
its edge and rounds the shift to whole track pitches of 0.048 um, so north and south pins move
3.36 um east and east and west pins 2.16 um north. Order, spacing and layer are unchanged.
The straps keep their x positions and span the new core. The rule writes flow/pins_l48.txt,
which release 3.0 uses. clk_core is at 120.348 um, 0.018 um west of the middle of the north edge.

The floorplan stage places each signal port from the pin file and stops on a port that the file
lacks or an entry that the netlist lacks. The power grid stage draws the straps.
The east and west pins are on M4, the north and south pins on M5, and clk_core and rst_core_n stay
at the middle of the north edge. ``make pin_check`` holds the built abstract's pins and straps to
the file.

Spare cells
~~~~~~~~~~~

A fault found after the base layers are made must be fixable by a change of metal alone, so the
layout carries spare cells. We size them for a fix of a few gates and up to two flops anywhere in
the core.

The spares come in equal modules, first on a grid of 7 columns by 5 rows over the core, which is
33.8 um apart across and 31.5 um up on the 48-lag outline (32.8 and 30.7 um at 32 lags). Half the
diagonal of one grid cell is 23.1 um, so over free rows no point lies more than about 25 um from a
module. Eight grid points fall on memories, and a point
that falls on a memory or its halo moves to the nearest free point in any direction, one module to
a spot and clear of the rows in front of a memory's pins (5 um from the pin edge, halo included),
where the memory's hold buffers and first logic sit. Where a standard cell would still be more
than 25 um from a module, as east of the tracking memory, the stage adds a module, and
``make spare_check`` measures the largest distance on the final layout. A module holds the 23
cells below, so the 35 grid modules alone hold 805, about 0.9% of the 86,000 cells of release
1.1's routed layout. The layouts of release 1.2, 2.0 and 2.1 each have 36 modules and 834
spare cells, and so does release 3.0 (the integration notes' spare table gives release 3.0's).

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use
   * - NAND2x1, NOR2x1
     - 2 each
     - Enables, qualifiers and small decodes
   * - AOI21x1, OAI21x1
     - 2 each
     - The and-or terms that most next-state fixes need
   * - AOI22x1, OAI22x1
     - 1 each
     - Wider and-or terms
   * - AO22x1
     - 1
     - A 2:1 multiplexer, with one of the inverters
   * - XOR2x2, XNOR2x2
     - 1 each
     - Compares and parity
   * - INVx2, BUFx2
     - 2 each
     - Polarity, and a repeater for a fix that crosses a region
   * - SDFHx1
     - 2
     - The layout's register cell (a plain flop with the scan mux, reset in the logic before it)
   * - TIELOx1
     - 3
     - Tie the module's inputs, 16 pins at most on one
   * - TIEHIx1
     - 1
     - Output open, a constant 1 for a fix

The cells are RVT, the flavour of four fifths of the synthesized cells and of nearly every flop,
and a change of metal can't change a threshold. The sizes are those that synthesis uses most.

A stage of its own inserts the spares after global placement and the scan stitch and before
detailed placement, which legalizes them among the logic. Every input goes to one of the
module's TIELO cells and every output is left open. Cells and tie nets are dont_touch, so repair
neither sizes nor removes them. The spare flops are on no scan chain, with D, SE and SI tied low.
Each one's clock pin is on clk_core, on the ungated branch of the region whose tap is nearest, so
a fix can use it without a change to the clock tree. Such a flop then takes every clk_core edge,
and a fix that needs a region's gating builds the enable from spare gates. The module nearest the
FIFO's write side has two more SDFHx1 on clk_dfe, and the module nearest the ring node two more on
clk_cfg, each pair with a TIELOx1 of its own, so a fix in those domains also finds two flops on
its own clock.

The clk_core spare flops are clock sinks, so the clock report counts them in insertion and skew
and as ungated flops in the gated share, where 72 of about 13,400 flops take about half a point.
They are on no scan chain, and the floorplan and scan check admits exactly the spares off the
chains. The equivalence proofs see them as registers that no output reads. The floorplan check's
52% still measures the synthesized cells, taps and memories at the frozen outline, without the
spares.
``make spare_table`` writes the list of spares (name, kind, location and tie) from the final
database into the integration notes. ``make spare_check`` holds the layout to that list and to the
module recipe of the flow settings: each spare present, placed, tied and without a load, none
missing and none extra. A metal fix that uses spares lists them, and the check then holds those
connected and the rest as before. Release 1.3's ECO used two NAND2, one NOR2 and one AO22 of
``spare_4_1`` and the AO22 of ``spare_4_2`` of release 1.2's layout. Release 2.0 is laid out again
with its status clear in the RTL, so all of its 834 spares are free, and the table in the
integration notes is written from its database.

Version bits
~~~~~~~~~~~~

The ``ID`` register's version field [15:0] comes from 16 ``bsync_id_bit`` instances in
``cfg_regs``. Each holds a TIEHI and a TIELO cell, and the bit's value in the RTL picks the cell
that drives it. Both cells are dont_touch in synthesis and layout, and the spare stage places the
unused one beside the used one, so a change of metal alone sets any version. Release 1.2 reads
0x0102, and release 1.3, whose ECO moved bit 0's loads to its TIEHI by metal (Landerneau-BSYNC
ECO 2), reads 0x0103. Release 2.0, the 1.125 GHz grade laid out again from the RTL, reads
0x0200, release 2.1, with its memory and pipeline clock gates, reads 0x0201, and release 3.0,
the 48-lag derivative, reads 0x0300, and release 3.1, laid out again from the same RTL with a new
hold repair on the port paths, reads 0x0301. Release 3.2, laid out again with the repairs of
the handover strobe around a dfe reset and after a core reset, reads 0x0302. Release 3.3, laid
out again with the repair of a strobe after a core reset inside a dfe reset, reads 0x0303. The
reference model's ``ID`` value follows the RTL. Synthesis keeps the tie cells' nets, so each bit reaches the ring's read logic as a signal
and not as a constant folded into it. ``make spare_check`` also holds each pair present and side
by side, the used cell's net with at least one load and the other cell's output with no load.

Hazards
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Hazard
     - How the design meets it
   * - Lag accumulate in one cycle, each sample fanned out to 96 accumulators (``2 LAGS``)
     - The negate is an XOR with the chip and a carry-in, the clear acts at the adder output, and
       the replayed sample and clear are copied into six local registers (``LAGS / 8``) a cycle earlier,
       so no copy drives more than 16 accumulators. The plan expected about 190 ps of slack at SS
       and 941 ps, but the accumulate is among the block's deepest paths: release 1.3's layout
       timed at 888 ps missed by 24 ps here, with cells sized for 941 ps, and release 2.0's layout
       (both at 32 lags) keeps +48 ps (the flow's extraction, in release 2.0's run record). At 48
       lags the placed layout meets 888 ps with 46.7 ps to spare, and the routed lanes keep the
       leakage stage's floor (run record "Release 3.0"). If it misses after repair at 888 ps, the
       accumulate is restructured within its cycle, both signs of the sample added and the chip
       selecting
   * - Strobe to all NCOs and replicas loaded in 16 cycles
     - 13 cycles, as in Handover timing
   * - Search enable across the block to a gate clocked early
     - Decided a cycle early and re-registered beside the gate
   * - Eleven macros stretch the trunk against the 350 ps insertion cap
     - Macros hang on their region trees, clock cells are LVT or SLVT, and the trunk runs on M6 and
       M7. The budget is about 40 ps for the mux, 60 ps for the trunk, 60 ps for the gate and 145 ps
       for the region tree, which leaves about 45 ps
