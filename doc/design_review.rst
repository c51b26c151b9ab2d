Landerneau-BSYNC design review
==============================

The plan was reviewed before any design work by reviewers who had only the requirements and the
plan, and a second set of cases was found later by reading the plan against the requirements. Each
row below is a fault that could be shown with a concrete case. The fixes are in the specification
and the interface, and each row names the testbench run or flow run that covers it. A run named
here as covering a case is listed in tb/pending when it does not pass yet.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - With one replica snapshot per carrier, block n+1's snapshot is taken about 100 cycles before
       its boundary, while block n is searched after that boundary. Every search then runs 1,024
       chips late and never sees the peak.
     - High
     - Two snapshots per carrier, one per block parity. The dwell starts at a boundary at least
       ``LAGS``/2 samples after every replica has started.
     - Bench run ``search_window``: planted delays at both ends and the middle of the window on
       every carrier, with a strobe in the last ``LAGS``/2 samples of a block (16 at 32 lags)
   * - DR-2
     - The replica shift must be refilled for each carrier. Without overlap the search takes about
       4,288 cycles at 48 lags and 4,348 at 64, and carriers 1 to 3 correlate against the wrong
       chips.
     - High
     - A second search generator fills a shadow shift during the last ``LAGS`` cycles of the
       previous carrier, and it loads in the switch cycle.
     - ``FIGURE search_cycles`` of the workload run; run ``search_window`` on carriers 1 to 3
   * - DR-3
     - The NCO and replica contexts have three writers and no winner. A strobe at cycle 100 of a
       block is loaded by cycle 113, and the filter then writes the old beam's values over it.
     - High
     - A load wins. Loads and write-backs are posted and taken at word granularity in stage N1,
       and a strobe discards what has not been taken. The filter only works in tracking.
     - Run ``strobe_offsets``: strobes at several offsets into the filter update and the NCO
       pipeline, checked bit-exactly
   * - DR-4
     - Nothing clears lag memory between dwells, so a strong peak of the last beam outvotes the new
       beam's.
     - High
     - The first block of a dwell writes energies without reading and resets the running peak.
     - Run ``two_handovers``
   * - DR-5
     - A region whose gate is closed never sees the synchronous reset, so ``dmd_valid`` and
       ``corr_valid`` stay unknown after power-up.
     - High
     - Enable registers reset to 1 and the clocks run during reset.
     - Four-state reset simulation (not built yet); gate-level runs from random starts in sign-off
   * - DR-6
     - Work that nobody schedules meets a closed gate: a ring read of lag memory returns stale data,
       a ring write to the prediction table is lost, a strobe is missed, and a word is taken many
       times while the egress gate is closed.
     - High
     - A region's enable also takes a ring access raised two cycles early, the strobe and a
       non-empty queue. The strobe register is free-running.
     - Run ``idle_access``: ring reads and writes of every memory with its region idle and a
       strobe while idle; run ``corr_stall``: ``corr_ready`` rising while the filter is idle
   * - DR-7
     - A reset of one domain alone is not seen on the other side. A core reset zeroes the FIFO's
       read pointer while the writer goes on, so up to 24 words repeat; a cfg reset in mid-transfer
       makes the next write take the old acknowledge.
     - High
     - Every reset is also synchronized into the other domains of its interfaces, each side stays
       flushed until both are released, the crossing is four-phase, and a dfe reset drops the
       sequencer to idle with a sticky status bit.
     - Runs ``reset_core``, ``reset_dfe`` and ``reset_cfg``; sign-off crossings
   * - DR-8
     - The free-running flops have no legal clock. Hung on a tap they are 185 ps early against
       80 ps of skew, and the FIFO read pointer misses hold by about 45 ps at FF.
     - High
     - Each tap also drives an ungated branch built to the gated tree's latency.
     - Clock tree run: skew and insertion over all clk_core sinks, hold at FF (not built yet)
   * - DR-9
     - The 350 ps insertion cap closes only with LVT or SLVT clock cells. With RVT the search region
       reads 370 to 390 ps at SS.
     - Medium
     - The mux, trunk buffers, gates and tree buffers are LVT or SLVT, and the east port registers
       form their own egress region.
     - Clock tree run: the per-region insertion table at SS and FF (not built yet)
   * - DR-10
     - ``corr_ready`` low for several blocks either stalls the filter, which then holds the tracking
       memory and hangs the ring, or loses words with no rule.
     - Medium
     - The filter never waits. Each carrier has one pending slot behind the presented word, a newer
       word replaces it, and the replacement is counted.
     - Run ``corr_stall``: ``corr_ready`` low for three blocks, then words, overrun counts and ring
       response time
   * - DR-11
     - A table read and two multiplies give a delay in samples, but a replica needs an LFSR state.
       A prediction 6,000 chips past the start state leaves the replica 6,000 samples off against a
       window of -16 to +15 samples at 32 lags, and a designer who waits for the next code start instead lets the dwell
       accept a snapshot taken before the replica started.
     - High
     - The load sets the replica position to minus the delay, so the replica counts down and starts
       its code at the right sample. The dwell starts at a boundary at least ``LAGS``/2 samples
       after the last replica has started.
     - Run ``long_delay``
   * - DR-12
     - The plan leaves a filter write-back against the NCO's own per-sample update open. With the
       update in flight, the pipeline's write of the old Doppler overwrites the correction one cycle
       later, while the correction word says the new value.
     - High
     - A write-back is posted and merged into the next word's own update as increments of phase,
       Doppler and rate, so that sample's phase step and chip step still complete and nothing is
       lost.
     - Run ``strobe_offsets``, which also checks the write-back word bit-exactly
   * - DR-13
     - A strobe while a word is presented with ``corr_ready`` low either drops ``corr_valid`` without
       a transfer or delivers the old beam's absolute correction unmarked after the switch.
     - High
     - A strobe deletes the pending words but keeps the presented one until it is taken, and every
       word carries its beam.
     - Run ``corr_stall``

Points below the bar, which the specification settles:

- The window is ``LAGS`` positions, from ``-LAGS``/2 to ``LAGS``/2 - 1.
- Both halves of a prediction entry are written in one cycle from a staging register.
- The block is reset after shift mode.
- M7 straps tie the M6 straps to M8, since M6 and M8 both run horizontally.
- Memory inputs need about 55 ps of hold, so the pin channels keep room for hold buffers.
- The cell area may be nearer 9,000 um² than 7,500 um², which the outline at RTL freeze will show.
