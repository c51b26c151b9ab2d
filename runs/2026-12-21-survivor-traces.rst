Traces for the two gate enable survivors
========================================

Survivors 5 and 13 of the mutation check change nothing but a region clock gate's enable.
Survivor 5 holds the egress gate open (``|pending_valid`` stuck at 1 in ``corr_out.enable_next``),
and survivor 13 leaves ``regs_soon`` at 1 after every ring access, which holds the cfg gate open
while the core side of the bridge is idle. Run by hand, the check's proof found an output
difference one and two frames after its all-zero start (Mutation check: three more attempts,
Patience for the check's proof). We wanted to know whether a test from reset can show either
difference, or whether it needs a start that reset never gives. Both show at the ports from
reset, and neither needs the all-zero start.

Miter and search
----------------

``scripts/mutant_trace`` builds a miter of the RTL and one mutant copy with Yosys and searches it
with ABC's ``bmc3``. Every run up to the section on the gate fix used the RTL of commit 748f609,
and each mutant copy differs from it in the one line of its mutation. Each copy is the whole
``bsync``, flattened. The eleven SRAM macros are cut out and their read data become inputs that
both copies share, so the search may choose any read data. Only the functional outputs are compared
(``dmd_*``, ``corr_*`` and ``cfg_out_*``), in every step. The ICG cell keeps its latch: ``GCLK`` is
``CLK`` and a latch of ``ENA | SE`` that is transparent while ``CLK`` is low. All four clocks are
one clock, and ``clk2fflogic`` turns every register and latch into logic on a global step, so a
cycle is two steps and the rising edges fall on odd steps. ``scan_en`` and ``test_mode`` are 0. The
reset ports stay asynchronous, so the reset synchronizers behave as in the design.

The search starts in one of two ways:

- Zero start. Every register and latch is 0 and every input is free from the first step. The
  reset synchronizers then start asserted, so each domain is in reset for its first two edges
  even with its reset port high, and every gate enable is 0 before the first edge.
- Reset start. Every register is 0 and the three reset ports are held low for the first four
  edges (Landerneau-BSYNC interface, Clocks and resets), then every input is free, the resets
  included, so a reset may also fall for less time than the interface requires. An all-zero
  state is only one of the power-up states, because registers without a reset power up to any
  value. A trace found from it is a real trace, but a depth without one says nothing about other
  power-up states.

For the deeper ring traces we also searched with the ring alone (``ring``): after the hold only
``cfg_in_*``, ``rst_cfg_n`` and ``corr_ready`` are free, and samples, handovers and the core and
dfe resets stay off. A trace found there is real, but its depth covers only those inputs. Every
trace that ``bmc3`` returned was replayed in Yosys's simulator on the same miter, and
``replay.sh`` does the same for a stimulus written by hand. ABC ran single-threaded, with at
most four runs at a time and a search limit of 1,200 s or less.

Calibration
-----------

Before relying on the search we ran it on two mutants that the testbench catches, one at each
gate:

.. list-table::
   :header-rows: 1
   :widths: 10 30 34 26

   * - Mutant
     - Place
     - Change
     - Caught by
   * - 27
     - ``rtl/bsync.sv`` line 219
     - ``u_gate_egress.enable_next`` inverted
     - ``test=reset_cfg``
   * - 106
     - ``rtl/cfg_bridge.sv`` line 260
     - ``lag_req`` set instead of cleared when an access ends, the same clearing branch as
       survivor 13
     - ``test=reset_core``

Mutant 27 was found from both starts within 6 s, each time as a word of samples that the
inverted gate keeps out of ``u_egress`` (``dmd_valid`` 1 in the original and 0 in the mutant,
after edge 13 from the zero start and edge 17 from reset). Mutant 106 needs two ring
transactions. The ring search from reset checked steps 0 to 90 (edge 45) in 1,200 s without a
difference. Started at step 110, it found one after edge 54 in 170 s, where a one-cycle cfg reset
lets the second frame follow the first access without waiting for its response. By hand, a read
of ``ID`` and then a read of lag 0 of carrier 0 (``0x3000``) after the first response show it
too, since the mutant answers the lag read two cycles early (``cfg_out_frame`` after edge 89
against 91). Its ``lag_req`` has stayed high since the first access ended at edge 32. So a
search from step 0 finds differences within about 25 edges, as at the egress, but not ones that
need two ring transactions, and a depth without a difference says nothing beyond that depth.

Results
-------

Each miter has 1,066 inputs, 54,296 latches and 1.05 million AND nodes with free inputs (48,302
and 0.94 million with the ring alone), and took 330 to 380 s of CPU and up to 4.9 GB to build.
Steps count from 0, and edge ``n`` is step ``2n - 1``. "By hand" is a stimulus replayed with
``replay.sh``. Time is the search's wall time and CPU its processor time.

Mutant 27 (calibration):

.. list-table::
   :header-rows: 1
   :widths: 10 18 36 14 11 11

   * - Start
     - Inputs
     - Result
     - Depth
     - Time
     - CPU
   * - Zero
     - Free
     - ``dmd_valid`` differs after edge 13
     - Step 25
     - 4.5 s
     - 6.9 s
   * - Reset
     - Free
     - ``dmd_valid`` differs after edge 17
     - Step 33
     - 5.8 s
     - 8.6 s

Mutant 106 (calibration):

.. list-table::
   :header-rows: 1
   :widths: 10 18 36 14 11 11

   * - Start
     - Inputs
     - Result
     - Depth
     - Time
     - CPU
   * - Reset
     - Ring
     - No difference
     - Steps 0 to 90 (edge 45)
     - 1,200 s
     - 1,200 s
   * - Reset
     - Ring, from step 110
     - ``cfg_out_frame`` differs after edge 54
     - Step 110
     - 170 s
     - 174 s
   * - Reset
     - By hand
     - ``cfg_out_frame`` differs after edge 89
     - Edge 89
     - 
     - 

Survivor 5:

.. list-table::
   :header-rows: 1
   :widths: 10 18 36 14 11 11

   * - Start
     - Inputs
     - Result
     - Depth
     - Time
     - CPU
   * - Zero
     - Free
     - ``dmd_carrier`` differs after edge 18
     - Step 35
     - 9.1 s
     - 11.6 s
   * - Reset
     - Free
     - ``dmd_carrier`` differs after edge 22
     - Step 43
     - 8.9 s
     - 11.2 s
   * - Reset
     - By hand
     - ``dmd_carrier`` and ``dmd_i`` differ after edge 35
     - Edge 35
     -
     -

Survivor 13:

.. list-table::
   :header-rows: 1
   :widths: 10 18 36 14 11 11

   * - Start
     - Inputs
     - Result
     - Depth
     - Time
     - CPU
   * - Zero
     - Free
     - No difference
     - Steps 0 to 48 (edge 24)
     - 1,200 s
     - 1,193 s
   * - Reset
     - Free
     - No difference
     - Steps 0 to 56 (edge 28)
     - 1,200 s
     - 1,200 s
   * - Reset
     - Ring
     - No difference
     - Steps 0 to 90 (edge 45)
     - 1,200 s
     - 1,200 s
   * - Reset
     - Ring, from step 110
     - ``cfg_out_frame`` differs after edge 54
     - Step 110
     - 358 s
     - 360 s
   * - Reset
     - By hand
     - ``cfg_out_frame`` differs after edge 87
     - Edge 87
     -
     -

Survivor 5
----------

From either start the search found a difference within 10 s, on ``dmd_carrier`` after edge 18
from the zero start and after edge 22 from reset. Both traces end in a core reset that falls
while the egress is idle, and the rest of their inputs is noise. This stimulus, replayed on the
reset-start miter after its four-edge hold, keeps only what matters (``stimulus.py`` format,
resets high unless named):

::

    10  dfe_valid=1 dfe_data=0x0040004000400040    one word, I = 64 on every carrier
    11  dfe_valid=0 dfe_data=0
    35  rst_core_n=0                               falls before edge 35, held for six edges
    41  rst_core_n=1

The word leaves on ``dmd_*`` after edges 21 to 24 (carriers 0 to 3, ``dmd_i`` 128), and the
original's ``u_gate_egress.enable_q`` falls after edge 25. After edge 35 the original still
shows ``dmd_carrier`` 3 and ``dmd_i`` 128 where the mutant shows 0, and after edge 36 both show 0.

The cause is the gate's own reset. With the egress idle, ``enable_q`` is 0, so the first edge
after ``rst_core_n`` falls does not reach ``u_egress`` and ``u_corr_out``. That edge sets
``enable_q`` to 1, and the registers behind the gate take their reset at the second edge. The
mutant never closes the gate and resets them at the first. The registers that hold a value only
because the gate is closed are ``e1_*`` and ``e2_*`` of ``u_egress`` (``dmd_carrier``, ``dmd_i``,
``dmd_q``) and, by the same reading of the RTL, ``corr_carrier``, which we did not trace because
it needs a presented correction word. The difference needs no all-zero start, only a core reset
while the egress is idle.

We checked the same stimulus in the simulator with a scratch testbench at the real periods
(941 ps, 4 ns and 10 ns), ``rst_core_n`` falling 0.2 ns after a clk_core edge. The original read
``dmd_carrier`` 3 and ``dmd_i`` 128 after the first clk_core edge and 0 after the second, and the
mutant read 0 after the first.

Note that the interface says that a core reset acts at the first clk_core edge after
``rst_core_n`` falls (Landerneau-BSYNC interface, Clocks and resets). The mutant keeps to that for
``dmd_*`` and ``corr_carrier``, and the RTL does not while the egress gate is closed. A test
written from that sentence would fail on the RTL. A test that catches the mutant has to expect
the RTL's timing, and the interface would then have to say that these outputs clear at the
second edge. The other way is to open the region gates at the first reset edge. Commit 0315905
has since done that, and on its RTL this stimulus no longer tells the two apart (On the RTL with
the gate fix, below).

Survivor 13
-----------

The free search did not reach a difference from either start, nor did the ring search that
checks every step from the start (table above). Started at step 110, the ring search found one
after edge 54. Its first access is a capture read, and a one-cycle cfg reset while that read runs
resets the ring node, so no response has to go out before the next frame. That frame writes an
unlisted address (``0x0800``), which the core side answers with the error response at once. The
mutant's ``u_bridge.core_state`` takes the second request at edge 48 and the original's at edge
49, and the mutant's response starts one cycle earlier (``cfg_out_frame`` 1 after edge 54). The
reset pulse is shorter than the interface allows, so we give the trace below for a test instead.

The plainest trace is two reads of ``ID``, the second after the first response, with nothing
else on the ports:

::

    10  frame=42,01,00,00,00,00,00,00,00,00,00,00    read of ID, last byte at edge 21
    60  frame=42,01,00,00,00,00,00,00,00,00,00,00    the same read again, last byte at edge 71

Both copies answer the first read after edge 38. The first access ends at edge 32, where the
mutant sets ``regs_soon`` instead of clearing it, and from edge 40 the mutant's cfg gate stays
open while the original's closes. The mutant's ``core_state`` leaves idle for the second read at
edge 77 and the original's at edge 78, and the mutant's response starts after edge 87, one cycle
before the original's.

The cause is again a closed gate. In the original, ``request_core`` rises while the cfg gate is
closed, the gate opens at the next edge because ``request_core`` is part of its enable, and only
the edge after that moves ``core_state`` out of idle. The mutant's gate is already open, so every
access after the first starts and ends one clk_core cycle earlier. The register that takes a
value only because the gate is closed is ``u_bridge.core_state``, which stays in ``CORE_IDLE`` for
that one edge. The all-zero start plays no part.

With one clock for all domains the earlier end reaches the ring at once. At the real periods the
acknowledge crosses into clk_cfg through a two-flop synchronizer, so the earlier end shows only
when the original's acknowledge rises in the last clk_core period before a clk_cfg edge. We ran
24 reads of each target in the simulator with a scratch testbench at 941 ps and 10 ns, 2 to 4 idle
clk_cfg cycles apart. Register, prediction and tracking reads started their response in the same
clk_cfg cycle in both. Capture and lag reads did so too, except that in 7 of 24 accesses each the
original's response started one clk_cfg cycle later than the mutant's (11 cycles after the last
byte against 10, as the testbench counts). Both lie in the interface's window of 2 to 48 cycles,
and the original's own latency moves with the clock phase, so no check written from the
interface can reject the mutant. A test would have to fix the clock phase and expect the exact
latency of each capture or lag read, which the interface does not give.

On the RTL with the gate fix
----------------------------

Commit 0315905, made after the runs above, feeds the reset into each gate's latch as well, so an
idle region takes a core reset at its first edge. We applied the same two mutations to that RTL
and ran again:

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 36 14 14

   * - Mutant
     - Start
     - Inputs
     - Result
     - Depth
     - Time and CPU
   * - Survivor 5
     - Zero
     - Free
     - No difference
     - Steps 0 to 48 (edge 24)
     - 1,200 s
   * - Survivor 5
     - Reset
     - Free
     - No difference
     - Steps 0 to 56 (edge 28)
     - 1,200 s
   * - Survivor 5
     - Reset
     - By hand
     - No difference in 45 edges
     -
     -
   * - Survivor 13
     - Reset
     - By hand
     - ``cfg_out_frame`` differs after edge 87
     - Edge 87
     -

Survivor 5's stimulus, which gave its difference after edge 35 before the fix, now gives none,
and the free search reached past the depths at which it had found the difference before. Both
depths are bounds only. Survivor 13 is unchanged by the fix, because its difference comes from a
request that arrives while the gate is closed and not from a reset.

Not run
-------

- A search that reaches survivor 13's or mutant 106's trace from step 0. The runs from step 110
  skip steps 0 to 109 and so prove nothing below them.
- Any start but all-zero registers, for example the random power-up values of registers without
  a reset.
- Memory contents. The macros' read data are free inputs in every run, and none of the traces
  above depends on them.
- A trace of ``corr_carrier`` for survivor 5, which needs a tracked correction word.
- The check's own proof. Only its logs were read. In this model no output differs in the first
  17 edges from the zero start for survivor 5 (steps 0 to 34) or in the first 24 for survivor 13,
  so the differences that the proof reported one and two frames after its start do not come from
  the gate enable starting at 0 here. How that proof models the clocks, the clock gates and the
  scan inputs was not examined.
- The searches for survivor 13 on the RTL of commit 0315905, where only its stimulus was replayed.

Tests and fix
-------------

Survivor 5's trace became a test. ``reset_core`` now resets twice with the egress idle, once
with ``dmd_*`` and once with ``corr_carrier`` left nonzero, and the monitor holds every core-domain
output to 0 from the first edge of every core reset (commit 47d7edf). On the RTL before the fix
it failed in two runs::

    reset_core: BENCH FAIL t=54894.376 ns: dmd_carrier 3, dmd_i 3b4, dmd_q 024 at edge 1 of the core reset, expected 0
    reset_core: BENCH FAIL t=82039.403 ns: corr_carrier 3 at edge 1 of the core reset, expected 0
    corr_stall: BENCH FAIL t=59714.178 ns: dmd_carrier 3, dmd_i 050, dmd_q 002 at edge 1 of the core reset, expected 0

The fault was the design's, against the interface, so commit 0315905 opens every region gate with
the reset itself, and all twelve runs and the gate check pass. The mutant then changes nothing
that these searches or the test reach. In the whole sign-off of commit 677a2f2 the check's own
proof then showed survivor 5 equivalent and replaced it with mutant 19, the wipeoff gate held
open, which survived (below). Survivor 13's difference is a
latency inside the interface's window, which no test of the interface can reject, so it gets no
test. Both causes are in tb/README.rst (Known weaknesses) and signoff/pending.

Survivor 19 on the RTL with the gate fix
----------------------------------------

The mutation check of the RTL of commit 0315905 left survivor 19 at ``rtl/bsync_clock_gate.sv``
line 26, where the ICG enable ``enable_q | rst`` is stuck at 1 for ``u_gate_wipeoff`` alone, so
the wipeoff region sees every clk_core edge. The check's proof did not replace it. A mutation of
one instance of a shared module is not a one-line edit of that module. In the mutant copy we
gave ``bsync_clock_gate`` a parameter ``HELD_OPEN`` (default 0) that replaces the ENA expression
by ``1'b1``, and set it only on ``u_gate_wipeoff`` in the copy's ``rtl/bsync.sv``. We did not
tie ``enable_next`` to 1 instead, because ENA would then still depend on the start value of
``enable_q``, and the parameter gives the mutant in every cycle from the first. In the copy,
elaborated and flattened, ``u_gate_wipeoff.u_icg.ENA`` is the constant 1 and its ``enable_q``
is swept, while ``u_gate_egress.u_icg.ENA`` is still ``enable_q | rst``. Each miter has 1,066
inputs, 54,294 latches and 1.05 million AND nodes, and took 358 to 363 s of CPU to build.

.. list-table::
   :header-rows: 1
   :widths: 10 14 36 20 10 10

   * - Start
     - Inputs
     - Result
     - Depth
     - Time
     - CPU
   * - Zero
     - Free
     - No difference
     - Steps 0 to 48 (edge 24)
     - 1,204 s
     - 1,198 s
   * - Reset
     - Free
     - No difference
     - Steps 0 to 56 (edge 28)
     - 1,203 s
     - 1,199 s
   * - Reset
     - By hand
     - No difference in 175 edges
     - Edge 175
     - 923 s
     -

Neither search found a difference, and both stopped at the 1,200 s limit. The last step was
finished after 544 s from the zero start and 541 s from reset, so the next one did not finish
in the time left. These are the same depths that survivor 5 reached on this RTL, and they are
bounds only.

The stimulus replayed by hand drives the wipeoff region through everything its enable has to
foresee: single words and three words back to back, a handover strobe at edge 20 whose load is
posted while the ingress is idle and taken by the word of edges 50 to 52 (``load_taken`` after
edge 56), a dfe reset from edge 90 to 95 (``discard`` high), and a core reset from edge 134 to
139 with the word of edge 130 still in the pipeline. The prediction macros read a fixed nonzero
pattern, so the loaded word and those after it leave with a rotated phase (``stimulus.py``
format, after the four-edge hold, resets high unless named):

::

    1   dut.u_predict_0.u_ram.rd_out=0x0123456789abcdef dut.u_predict_1.u_ram.rd_out=0x0fedcba987654321
    10  dfe_valid=1 dfe_data=0x0040004000400040
    11  dfe_valid=0 dfe_data=0
    20  ho_strobe=1 ho_beam=1 ho_time=0x012345
    21  ho_strobe=0 ho_beam=0 ho_time=0
    50  dfe_valid=1 dfe_data=0x7f817f817f817f81      three words
    53  dfe_valid=0 dfe_data=0
    70  dfe_valid=1 dfe_data=0x10203040506070ff
    71  dfe_valid=0 dfe_data=0
    90  rst_dfe_n=0
    96  rst_dfe_n=1
    110 dfe_valid=1 dfe_data=0x0123456789abcdef
    111 dfe_valid=0 dfe_data=0
    130 dfe_valid=1 dfe_data=0x8080c0c040407f7f
    131 dfe_valid=0 dfe_data=0
    134 rst_core_n=0                               word of edge 130 still in the wipeoff
    140 rst_core_n=1
    150 dfe_valid=1 dfe_data=0x00ff00ff11223344
    151 dfe_valid=0 dfe_data=0
    end 175

The words leave on ``dmd_*`` after edges 21, 61 to 72, 81, 121 and 161, the same in both copies,
and the word of edge 130 is cleared by the core reset in both. The original's
``u_gate_wipeoff.enable_q`` is low between words (after edges 7, 23, 71, 83, 123, 142 and 163),
so the gate is closed at 90 of the 175 edges. Both copies show the same ``dmd_*`` at every edge,
and every register of ``u_wipeoff`` has the same value in both at every step. Only the gate's
own nets (ENA, the latch and the gated clock) differ.

The reason is the gate's look-ahead. An edge reaches the region only if ``enable_next`` was high
a cycle before it, and ``enable_next`` covers every input that can change a control bit or a
context: ``s_valid_next`` for the sample at the ingress, the valid bits of N1 to N3,
``load_soon``, ``load_valid`` and ``load_pending_q``, and ``wb_soon``, ``wb_valid`` and
``wb_pending_q``. The ingress raises ``s_valid_next`` a cycle before each sample, the sequencer
raises ``load_soon`` a cycle before ``load_valid``, and the filter raises ``wb_soon`` ahead of
``wb_valid`` and holds it until then. A core reset opens both gates through ``rst`` and resets the ingress in the
same edge, so no partial word is left in either copy. At an edge that the original's gate holds
back, the valid bits, the pending bits, ``word_load_q``, ``word_wb_q``, ``load_taken_q`` and the
contexts would take the values they already hold. The only registers free to move are the
datapath fields without reset or load enable (``n1_*`` to ``w_*_q``, ``d_i_q``, ``d_q_q`` and
``load_word_q``). The gate stays open until a word has drained, and the ingress outputs stay
constant while it is idle, so these fields also sit at the same values in both copies. They are
read only under their valid bits in any case (``u_egress`` loads E1 with ``d_valid``,
``u_capture`` and ``u_track_corr`` use ``w_valid``, and the sequencer reads ``load_word`` with
``load_taken``).

We found no register of the wipeoff region that takes a value only because its gate is closed,
so no trace or minimal stimulus can be given. Neither the RTL nor the mutant breaks the
interface here. The rule that ``dmd_carrier``, ``dmd_i`` and ``dmd_q`` change only at an edge
after which ``dmd_valid`` is 1 (Landerneau-BSYNC interface, Outputs between transfers) is kept by
the load enables of ``u_egress`` in both copies, and the core reset acts at its first edge in
both (Landerneau-BSYNC interface, Clocks and resets). By this reading the mutant changes no port. Its only effect is the clock power of the wipeoff region while it is idle,
which no functional test can see. It stays a survivor with that reason.

Not run for survivor 19:

- A search deeper than the depths above, or one that starts at a later step.
- The stimulus from the zero start. It was replayed only on the reset-start miter.
- Any start but all-zero registers, and memory contents other than the fixed pattern of the
  prediction macros in the replay.
- Scan shift, where ``test_enable`` forces both copies' gate open. The miter holds
  ``scan_en`` at 0.
- An equivalence proof of the mutant. The reading of the RTL above is not a proof.
