Landerneau-BSYNC design review
==============================

The plan was reviewed before any design work by reviewers who had only the requirements and the
plan, and a second set of cases was found later by reading the plan against the requirements. Each
row below is a fault that could be shown with a concrete case. The fixes are in the specification
and the interface, and each row names the testbench run or flow run that covers it. A run named
here as covering a case is listed in tb/pending when it does not pass yet.

Cases DR-62 to DR-68 come from one independent review of the 48-lag derivative plan, made with
only the requirements, the specification and the plan. Cases DR-69 to DR-82 come from one
independent review of the testbench's field-range table (tb/README.rst, Field ranges), made with
only the interface, the specification and that table, looking for limits that no run drives and
for runs that could not fail. Cases DR-83 and DR-84 are two faults of release 3.1's RTL, and
DR-85 is one of release 3.2's, each shown by a handover strobe that the interface accepts and the
block lost. Where no run covers a case yet, the row says so.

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

ECO 1: clearable counters
-------------------------

The plan of ECO 1 (Landerneau-BSYNC ECO 1) was reviewed in the same way, against the
requirements and the specification only, before its RTL and flow were written. The rows below are
its faults, each with the case that shows it. Release 1.2 merged the change into the RTL and
lays the block out from it, so DR-14 to DR-16, which concern the ECO stage, were covered by release
1.1's runs at commit 677a2f2 and no longer apply. The others are covered on release 1.2 by the
same testbench runs and by its sign-off.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-14
     - ``rdata_q[0]``'s next-state cone is the whole read mux of bit 0, with inputs from the west,
       east and north edges. Taken whole from synthesis, it comes without the base's repeaters,
       and nothing checks that each cone input exists in the base.
     - Medium
     - The ECO stops on a cone input that has no same-named register, port or macro pin in the
       base. The repairs on global routes and on extracted wires buffer and size the new cells, and
       the ECO's netlist is proved equal to the patched RTL.
     - ``make eco`` (the cone script was seen to stop on a wrong flop count and a polarity
       mismatch), ``make eco_checks`` (equivalence of the final netlist), the ECO's sign-off slack
   * - DR-15
     - The plan repairs after routing but never places or routes the repaired cells, and
       resizing a locked base cell overlaps its neighbours.
     - Medium
     - Each repair round legalizes the cells it added or resized and routes their nets again.
       The base's cells outside the changed nets are held, so the repairs neither resize nor move
       them. Antennas are checked before fill.
     - ECO sign-off: frozen placement and clock tree, routing and DRC
   * - DR-16
     - A new cell placed in a gap under an existing M1 or M2 wire shorts to it or blocks its
       pins, and only the new nets are routed again.
     - Medium
     - Detailed routing mends the conflicts by moving the neighbours' wires, and the stage fails
       unless its final design rule check shows 0 markers.
     - ECO stage DRC count, sign-off routing and DRC
   * - DR-17
     - The plan gives the clear no budget, and a clear applied in the sum puts about 160 um of
       wire in series with the 16-bit saturating adder.
     - Medium
     - The clear selects at each counter's data input beside the sum, and the plan derives the
       budget at SS.
     - Sign-off slack at SS (the ECO's in release 1.1, the block's from release 1.2)
   * - DR-18
     - A cfg reset that reaches the core side before it takes the write leaves the bridge idle and
       nothing is cleared, while the plan claims the clear always acts.
     - Medium
     - The interface leaves the order free and states both outcomes. In each the ring gets no
       response.
     - Run ``reset_cfg``: a clear cut mid-frame, and one hit by a reset four cycles before its
       response
   * - DR-19
     - The interface's Shared resources table still says that a ring write and a counter update
       never meet.
     - Low
     - The row points to Counter clears from release 1.1.
     - Interface
   * - DR-20
     - The clear's edge cannot be seen at the ports, and a drop is counted only when the next word
       is taken, so drops from before the clear can show after it.
     - Low
     - The interface states that drops are counted with the next word taken, and that an event
       while the write is on its way is cleared or counted, in either order.
     - Runs ``ingress_full`` and ``corr_stall``, whose model allows exactly those orders
   * - DR-21
     - The plan says both counters read 0 after a core reset, but words dropped during the reset
       are counted with the first word after it.
     - Low
     - The plan is corrected.
     - Run ``reset_core``, where ``DROPS`` reads the 15 words dropped in the reset
   * - DR-22
     - The plan relies on the ingress gate's flush term, which the specification's region table
       does not list.
     - Low
     - The table now lists it. ``clear_drops_soon`` keeps the gate open by itself in any case.
     - Run ``reset_dfe``: a clear inside a 700 ns dfe reset, read in the first ring cycle after it
   * - DR-23
     - The clear is one cycle long only if ``regs_done`` comes one edge after ``regs_req``, which
       the specification does not state. A later done would clear twice.
     - Low
     - The specification states that ``regs_done`` rises at the first edge after ``regs_req``.
     - Runs ``corr_stall`` (an overrun at the clear's edge must leave 1, not 0)

Release 1.2: re-spin with spares
--------------------------------

The plan of release 1.2 (the counter clears merged into the RTL, fixed pins, spare cells and a
version field in tie cells, in the specification's Pins, Spare cells and Version bits) was
reviewed against the requirements and the specification by a reviewer who had no part in it. The
rows below are its findings. The reviewer also recomputed the module pitch, the spare count and
area (95 um², about 0.3 point of routed utilization), the tie cells' load, the gated share with the
spares (99.0%) and the unchanged SLVT share, and found them right.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-24
     - Release 1.1's abstract has 263 signal pins and two supplies of eleven M9 straps each, not
       265 signal pins. A file of 265 entries stops the floorplan on VDD and VSS, and a check of
       signal pins alone leaves the straps that the chip's grid lands on unchecked.
     - Medium
     - The file lists the 263 signal ports, which the floorplan places, and the straps, which the
       power grid draws. The pin check holds both against the file, which is generated from the
       abstract of commit 677a2f2 and never from views/.
     - ``make pin_check``, seen to fail on a moved pin and on a moved strap
   * - DR-25
     - Eight of the 35 grid points fall on memories. Moved straight up or down, six capture points
       crowd onto two spots, and the west band beside the capture memories ends up 32 to 51 um
       from a module. Even with the best move, the strip east of the tracking memory is 27 to
       28 um from one.
     - Medium
     - A point moves to the nearest free spot in any direction, one module to a spot, and the
       stage adds modules where a cell would still be more than 25 um from one. The check measures
       the largest distance on the final layout.
     - ``make spare_check``, seen to fail on a module moved away
   * - DR-26
     - The spare flops are all on clk_core. A fix in clk_dfe (1,112 flops) or clk_cfg (129 flops)
       that needs a register finds none on its clock, and a clk_core spare there would make an
       unsynchronized crossing.
     - Medium
     - Two more SDFHx1 on clk_dfe beside the FIFO's write side and two on clk_cfg beside the ring
       node, off the chains like the others.
     - ``make spare_check``, the clock report and the scan clock balance
   * - DR-27
     - Synthesis may fold a version bit's constant into the read logic and still keep both tie
       cells. A check of the pairs alone then passes, but no metal change can set the bit.
     - Medium
     - The tie cells' nets are kept, and the check requires a load on the used cell's net and no
       load on the other cell's output.
     - ``make spare_check``, seen to fail with a load on bit 0's open TIEHI, and
       ``make version_trial``, which moves bits 0 and 15 by metal on a copy of the final database
       and proves the copy equal to the RTL with version 0x8103
   * - DR-28
     - A check that reads only a table written from the final database passes after repair has
       removed a spare, and fails on every spare that a later metal fix uses.
     - Medium
     - The check also holds the layout to the module recipe of the flow settings, and takes a
       list of the spares that a fix uses.
     - ``make spare_check``, seen to fail on a spare wired in
   * - DR-29
     - The final netlist holds about 75 registers and 700 open outputs that the RTL lacks, and the
       plan does not say how the equivalence proofs treat them.
     - Medium
     - The proofs compare outputs and the RTL's registers, and a spare is a register that no
       output reads. Both the project's proof and sign-off's are run on the layout with spares.
     - ``make equivalence_final`` and sign-off's equivalence on the release 1.2 layout
   * - DR-30
     - The floorplan and scan check fails on 70 scan flops that are on no chain, and after a metal
       fix a used spare flop is a functional flop off the chains.
     - Low
     - The check admits exactly the spares off the chains, by the spare stage's names.
     - ``make check_floorplan``
   * - DR-31
     - The clock trunk stage stops on a free-running flop that matches no region pattern, which
       the spare flops don't.
     - Low
     - Spare flops go to the ungated branch of the nearest tap. The trunk plan gives their count
       per region.
     - The clock trunk stage on the release 1.2 build
   * - DR-32
     - DR-14 to DR-17 name runs of the ECO stage, which release 1.2 removes.
     - Low
     - DR-14 to DR-16 apply to release 1.1. DR-17 now points to the block's sign-off at SS.
     - This table
   * - DR-33
     - Synthesis of the merged RTL gives 68,938 cells against 70,142 for release 1.1's base RTL
       (``make cells``), though the change only adds logic.
     - Low
     - None needed. Both syntheses have 14,586 registers. The units that the change touches grew
       (``u_corr_out`` +79 cells, ``u_regs`` +27, ``u_ingress`` +25, ``u_bridge`` +11), and units
       that it leaves alone shrank, most in ``u_filter`` (-376) and ``u_seq`` (-348). Synthesis
       maps for the clock over the whole block, so any change moves its result by about 2%. The
       cell area fell by 75 um², to 52.2% of the frozen core.
     - ``make cells`` on commit 677a2f2's RTL and on release 1.2's, and sign-off's RTL match

Release 1.3: status clear in metal
----------------------------------

The plan of ECO 2 (Landerneau-BSYNC ECO 2: status clear in metal) was reviewed against the
requirements and the specification by a reviewer who had no part in it and who saw no database.
The rows below are its findings. The reviewer worked every spare gate's function as wired, the
status bit's next state for each mix of loss, strobe, reset, clear and idle sequencer, and the gate
term edge by edge, and found them right. It also recomputed the spare modules' distances, the count of
rerouted nets, the six masks and the ID value.

.. list-table::
   :header-rows: 1
   :widths: 7 43 8 24 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-34
     - The STATUS decode ``u_bridge/_0411_`` looks at the low address byte only, so a write to
       0x0502 would clear the bit while the ring answers with the error response.
     - None
     - No fault. The bridge raises ``regs_soon`` and ``regs_req`` only for 0x0000 to 0x00FF, and
       ``cfg_regs`` sees the low byte alone in the RTL too. The plan now says so.
     - The bench's write to 0x0102, and ``make equivalence_final`` on the ECO's netlist
   * - DR-35
     - The shortest new path, ``acc_write`` through the AO22 and the AO32 into the status flop,
       crosses from the cfg tree to the seq tree and may miss hold at FF, and the plan gives no
       figure.
     - Medium
     - The plan gives the routed figure, 77.5 ps of hold slack at FF, so no repair is needed. A
       spare buffer would be the only remedy.
     - The ECO stage's timing, and sign-off's slack on the ECO's layout
   * - DR-36
     - The AO32 as the plan wrote it does not reset: with ``rst`` at 1 and no loss or strobe it
       keeps the bit.
     - Low
     - The plan now gives ``update`` as ``lost_q | strobe_q | rst``, read from the netlist.
     - ``make equivalence_final``, and the bench's core reset during a write
   * - DR-37
     - The plan lists no bench cases. A patch that leaves the gate term out passes every run
       that clears while the sequencer is busy.
     - Medium
     - The plan lists the cases, the clear while the sequencer is idle among them, and the
       resets during and just after a write.
     - The bench patch on release 1.2's RTL (fails) and on the patched RTL (passes), and the
       gate check
   * - DR-38
     - The setup budget takes the trees' skew of 32 ps where the specification allows 80, and
       leaves out on-chip variation.
     - Low
     - The plan now takes 833 ps less about 5%. The paths need well under 200 ps either way.
     - Sign-off's slack on the ECO's layout
   * - DR-39
     - The layer text says that the changed nets lie on M2 and M3 and also that a tie net has an
       M4 stub.
     - Low
     - The text now says that one tie net reaches M4, which changes anyway.
     - ``make eco_masks``
   * - DR-40
     - The ECO stage times the functional mode only, while the new paths are also timed in shift.
     - Low
     - The stage is a quick stop on a miss, and sign-off times both modes at both corners.
     - Sign-off's slack on the ECO's layout
   * - DR-41
     - The new mask check has not been seen to fail, and two lines of the interface still say
       that writes to the other read-only registers change nothing.
     - Low
     - The mask check was run once with M4 and V3 left off its list, and failed. The interface
       lines now name the STATUS write.
     - ``make eco_masks``, this review

Release 2.0: the 1.125 GHz grade
--------------------------------

The plan of the 1.125 GHz grade (Landerneau-BSYNC 1.125 GHz grade) was reviewed against the
requirements and the specification by a reviewer who had no part in it and who saw no RTL,
script or database. The rows below are its findings. It recomputed the logic budget, the port
budgets, the rates and cycles per block at the new clock, the handover and search in cycles and
nanoseconds, and the utilization room of the frozen core.

.. list-table::
   :header-rows: 1
   :widths: 7 43 8 24 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-42
     - The plan's worst slack at 888 ps (−33.6 ps) is 53 ps below +19.4 ps, not below release
       1.3's +28.4 ps at 941 ps. The specification's floorplan text gives ``dmd_`` outputs with
       32 ps at 941 ps, which would fail at 888 ps, while the plan gives them +173 ps or more.
     - High
     - The plan now says that its table comes from the flow's extraction, 9 ps below sign-off's,
       and gives sign-off's figure at 888 ps on the same layout (−24.6 ps). Timed one corner at a
       time, the ``dmd_`` outputs keep +327 ps at 888 ps on that layout. The floorplan text's
       figures of release 1.2 are replaced by release 2.0's.
     - ``make path_classes`` and sign-off's slack on release 1.3's layout at 888 ps
       (runs/2026-12-22-timing-888.rst), and sign-off on release 2.0
   * - DR-43
     - The Hazards table expects about 190 ps of slack on the lag accumulate, which misses by
       24 ps at 888 ps on release 1.3's layout.
     - Medium
     - The row now gives the measured figure's source and when the fallback (both signs added,
       the chip selecting) would be taken.
     - ``make path_classes`` on release 2.0's layout, class ``inside u_search``
   * - DR-44
     - The specification gave 4,612 core cycles a block and 516 idle, from 4,096 ns / 0.888 ns,
       where 1.125 GHz gives 4,608 and 512, in line with its own 281.25 M words/s.
     - Low
     - The figures are now 4,608 and 512, and 888 ps is named as the period rounded down.
     - The workload run's search and drop figures at 888 ps
   * - DR-45
     - No run of the testbench at the new ratio of clk_core to clk_dfe is planned, though the
       workload's throughput, drops and power activity depend on it.
     - Medium
     - The plan names the bench on the RTL and on the final netlist at 888 ps against clk_dfe at
       4 ns, which the level's sign-off runs.
     - Sign-off's bench and gatesim checks of ``bsync_1125``
   * - DR-46
     - Hold at SS is not timed, and the trial's slacks are the flow's own, not sign-off's.
     - Medium
     - ``make path_classes`` now times hold at SS as well as FF, and the plan calls the trial an
       estimate until sign-off.
     - Sign-off's slack check, both modes at SS and FF
   * - DR-47
     - Insertion is given as one range at SS, and enable slack and gated share come from release
       1.3's layout, though the trees, repair and SLVT change.
     - Medium
     - The per-region table at SS and FF and the gated share come from release 2.0's routed
       database.
     - ``make clock_report`` on release 2.0
   * - DR-48
     - Clock-tree and free-running flop power rise with the clock, and more SLVT cells leak more,
       but static IR drop is not rechecked.
     - Medium
     - Sign-off's power and IR checks run on release 2.0 with the workload's activity at 888 ps.
     - Sign-off's power and ir checks
   * - DR-49
     - The port budgets leave out the capture register's offset from the mean clock arrival and
       the early derate on its clock, about 25 ps at the trees' skew.
     - Low
     - The Timing budget section now takes them off: about 383 ps for ``ho_*`` and 333 ps for
       ``corr_ready``.
     - Sign-off's port budgets and skew at the port registers
   * - DR-50
     - The RTL fallback (a partial-product stage, both signs in the accumulators) cannot fit the
       frozen core's room of about 36 um², and a handover stage moves the posting from t0 + 12.
     - Low
     - The plan now gives the fallback's cost and takes it only if repair at 888 ps falls short.
     - The floorplan check in CI
   * - DR-51
     - Each synchronizer's second flop has 53 ps less to settle, and neither grade has an MTBF
       figure.
     - Low
     - None computed: the kit gives no metastability figures. The plan states the settling time
       at both periods and keeps two flops.
     - Not covered
   * - DR-52
     - The plan does not say how release 1.3, the 1.0625 GHz grade, still builds once ECO 2 is
       merged and the clock moves to 888 ps.
     - Medium
     - ``make release_1.3`` rebuilds it from its own commit, ECO included, and the plan says so.
     - ``make release_1.3``

Release 2.1: power recovery
---------------------------

The power plan of release 2.1 (Landerneau-BSYNC release 2.1 power plan) was reviewed against the
requirements and the specification by a reviewer who had no part in it and who saw no RTL,
script, run or database. It worked the gates' enable timing, the insertion budget with a second
gate on a clock path, hold into the memories, the pipeline gate against the strobe rules, the
leakage swap and the power arithmetic. The rows below are its findings, with the figures of the
first layout of release 2.1 where they answer a case.

.. list-table::
   :header-rows: 1
   :widths: 7 43 8 24 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-53
     - A memory gate balanced like a flop puts the macro's clock pin one gate delay after the
       region's flops, at 330 to 365 ps at SS, over the 350 ps cap, and the skew at 50 to 85 ps.
     - High
     - The tree builder treats each memory gate as the last cell of the region's tree. On the first
       layout the gates' clocks arrive 90 ps before their macro pins, and every macro pin lies
       inside its region's range (295 to 320 ps at SS). The clock report now prints each leaf
       gate's clock and sink arrivals.
     - ``make clock_report``: insertion, skew and the leaf gate lines at SS, TT and FF
   * - DR-54
     - The pipeline gate's tree starts after the gate, so the 1,429 pipeline registers land a gate
       delay after the rest of seq, and the plan can only delay them further. Balancing the rest of
       seq to them would move the latest region and the trunk plan's latencies.
     - High
     - The pipeline gate takes its clock from the seq gate's output, not from a leaf of the seq
       tree, so its tree runs beside the region's. On the first layout its registers lie at 303 to
       309 ps, inside the seq range of 292 to 309 ps. The trunk plan now lists the leaf gates and
       where each takes its clock. A region of its own would add a tap, an enable register and a
       trunk leg for registers that work 11 cycles a handover, for the same saving.
     - ``make clock_report``; doc/clock_trunk.rst
   * - DR-55
     - With the memory clock a gate delay late, hold into every memory input rises by 25 to 60 ps
       and the read path loses as much.
     - Medium
     - None needed, because the macro pins stay inside their regions' ranges (DR-53).
     - Sign-off's slack check, hold at FF and SS
   * - DR-56
     - The pipeline gate opens only in ``LOAD``, so no reset edge reaches the pipeline registers.
     - Low
     - None needed. The pipeline registers have no reset term, as in release 2.0, and every handover
       writes them before any read. The specification now says that registers with a reset term
       use the synchronized reset, and that the pipeline has none.
     - Bench runs ``reset_core`` and ``two_handovers``
   * - DR-57
     - Halving the standard cells' leakage at SS does not show that leakage at TT, sign-off's
       corner, reaches 1.49 mW, and the new gates and buffers leak too.
     - Medium
     - Measured at TT by sign-off on the new layout, with every new cell in place.
     - Sign-off's power check; ``make release_targets``
   * - DR-58
     - The plan's power table adds to 48.04 mW, because the standard cells' leakage is also inside
       the rows above it.
     - Low
     - The leakage row now says that it lies inside the other rows.
     - This review
   * - DR-59
     - The release's targets (43.0 mW, 1.49 mW, 11.0% SLVT) are no sign-off limits, so a miss would
       pass unnoticed.
     - Low
     - ``make release_targets`` judges them against the sign-off report and the final DEF, and
       ``make signoff`` runs it with the other checks.
     - ``make release_targets`` (fails on release 2.0's figures)
   * - DR-60
     - The leakage stage holds setup to 15 ps, but its SLVT rounds go down to an 8 ps threshold.
     - Low
     - The SLVT rounds now end at 18 ps. A swapped cell's path must still keep the floor, which is
       15 ps, or a scene's own worst slack less 0.5 ps where that is lower.
     - The stage's own end check
   * - DR-61
     - The timing budget says a leaf gate's clock arrives with its sinks', which is false for the
       pipeline gate, whose clock comes at the seq gate's output.
     - Low
     - The row now gives both cases. The pipeline gate's enable has 411 ps of slack at SS on the
       first layout.
     - ``make clock_report``
   * - DR-62
     - The 48-lag plan claimed that the larger core adds M9 straps at the same pitch. Eleven straps
       of each supply at 21.6 um cover 216 um, and the core grows from 229.66 to 236.41 um, so no
       strap is added. The core's east edge is 11.8 um from the last VSS strap and 9.2 um from the
       last VDD strap, against 5.0 and 2.4 um in release 2.1, and the tracking memory and the egress
       stand in that band.
     - Medium
     - The straps keep their x positions, which the pin rule holds, and the plan now says that
       the east band is fed from further away. The drop is measured, not assumed.
     - Sign-off's ir check on each rail (run record "Release 3.0")
   * - DR-63
     - The plan gave no figure for power, leakage or the SLVT share at 48 lags. The lane
       accumulators grow from 64 to 96 and keep the leakage stage's floor, so they stay in SLVT,
       and the SLVT share and leakage could pass their targets.
     - Medium
     - The plan and the run record give the trial's and the release's figures, and
       ``make release_targets`` judges them on each run.
     - ``make release_targets``, sign-off's power check on both runs
   * - DR-64
     - Left at 0x0201, ``ID`` would not tell a 48-lag block from a 32-lag one.
     - Medium
     - The version bits and the model read 0x0300, and the Version bits section says so.
     - Every bench run reads ``ID`` against the model; ``make version_trial``, ``make spare_check``
   * - DR-65
     - Three figures at the registers move with ``LAGS``: a load at word 1,004 gives ``b = n + 1``
       at 32 lags but ``n + 2`` at 48, the search now writes lag words 32 to 47, and the ring
       waits up to 48 cycles for lag memory.
     - Medium
     - The interface states the bound of 24 samples on ``b``, the words 0 to 47 and the wait of 48
       cycles. The RTL and the model take all three from ``LAGS``.
     - Bench runs ``search_window`` (strobe in the last ``LAGS``/2 samples) and ``ring_collide``
       (response window) at 48 lags
   * - DR-66
     - A ring write to a lag word granted between the energy path's read and write of that word
       is lost, and a wait for both ports would take ``LAGS`` + 3 cycles.
     - None
     - No change. Each port is held for ``LAGS`` cycles in a row, so a ring access waits at most
       48 cycles on its own port, and the interface already says that a ring write during a dwell
       may be lost or added to, so software writes lag memory only while the sequencer is idle.
     - Bench run ``ring_collide``
   * - DR-67
     - The timing budget still gave the 32-lag search of 4,170 cycles.
     - Low
     - It now gives 4,202 cycles at 48 lags, which the workload run measures.
     - ``FIGURE search_cycles`` of the workload run
   * - DR-68
     - The specification put macros on a 2.16 um grid of 8 rows and 40 sites, but the lag pairs at
       91.3 and 132.8 um and the other macros are not on a 2.16 um grid across.
     - Low
     - The text now says what the floorplan script and check do: the site grid across and the
       2.16 um grid up, which keeps the M4 pins on their left edges on track.
     - ``make check_floorplan``
   * - DR-69
     - ``D_c`` of 524,285 and 1,048,574 is checked only in the tracking memory and for 16 blocks of its countdown, so a design that drops bit 19 of ``D_c`` in the replica or in the dwell's start passes. No searched delay reaches 2^19.
     - High
     - None in this release. A search at 2^19 samples or more adds over 2 ms of simulation, which the bench's 40 s cannot take.
     - Not covered; tb/README.rst, Known weaknesses
   * - DR-70
     - The shift ``Rd`` is 0 in every run, so a filter that ignores it passes, and ``Rb`` and ``Rf`` never reach 31.
     - High
     - ``delay_limits`` now tracks with ``Rd`` 5 and ``Rf`` and ``Rb`` 31 (``post_mirror_gains``). ``Rd`` at 31 is still not driven.
     - Run ``delay_limits``
   * - DR-71
     - No correction of ``D_c`` starts at -1, -``L_c``, ``L_c`` or 2 ``L_c`` - 1, and no run loads ``D_c`` = 0, so a compare written as greater than ``L_c`` passes.
     - Medium
     - None yet.
     - Not covered
   * - DR-72
     - The lowest interpolated delay (``delay0`` 0, lowest rate, top offset, -1,024 samples) is not driven, nor a case where rounding towards minus infinity differs from truncation.
     - Medium
     - None yet.
     - Not covered
   * - DR-73
     - ``Kp`` and ``Kr`` are never negative, and each gain reaches only one end of its range.
     - Medium
     - ``delay_limits`` now uses the other end of every gain (``post_mirror_gains``), ``Kp`` and ``Kr`` at -32,768.
     - Run ``delay_limits``
   * - DR-74
     - The table gives no row for the search offset, and no slip that carries ``D_c + delta_c`` below 0.
     - Medium
     - The offsets -24 and +23 (peak lags 0 and 47) are planted by ``search_window``, ``long_delay`` and ``delay_ceiling``, and ``delay_limits`` wraps a slip past ``L_c`` - 1. A slip below 0 is not driven.
     - Runs ``search_window``, ``delay_limits``; below 0 not covered
   * - DR-75
     - The 9-bit ``seq`` never wraps (512 updates, about 2.1 ms).
     - Medium
     - None; the slip clamp at -8 and 7 is driven by ``delay_ceiling``.
     - Slip clamp: ``delay_ceiling``; wrap not covered
   * - DR-76
     - The full-scale samples of ``delay_ceiling`` are checked only as sent.
     - Medium
     - No change needed: the monitor compares every ``dmd_*`` sample with the model in every cycle, these too. The table now says so.
     - Monitor, run ``delay_ceiling``
   * - DR-77
     - ``START_c`` = 0 is never used.
     - Low
     - None; the register then never leaves 0, as the interface implies.
     - Not covered
   * - DR-78
     - No handover pairs a Doppler near ±2^31 with a scale above 0x8000, so a design that saturates ``f_c`` passes.
     - Low
     - None yet.
     - Not covered
   * - DR-79
     - ``DROPS`` and ``OVERRUNS`` saturation and ``corr_ready`` have no row in the table.
     - Low
     - ``DROPS`` saturates in ``ingress_full``'s 0.2 ns burst and ``corr_stall`` drives ``corr_ready``; ``OVERRUNS`` needs 65,535 blocks and is listed as not driven.
     - Runs ``ingress_full``, ``corr_stall``; ``OVERRUNS`` not covered
   * - DR-80
     - The countdown figure of ``delay_ceiling`` (17,580 words in 16 blocks) cannot hold if the 16 blocks start at the load: they end at most 17,407 words after it.
     - Low
     - The run waits 16,384 words from the load and counts 17,580 by the end of its last reads; the text now gives both.
     - Text
   * - DR-81
     - The README said the clock phases drift through every value, but 4.0 and 10.0 ns share 8 ps with 888 ps, so each takes 111 phases and no edge meets a clk_core edge.
     - Low
     - Text corrected.
     - Text
   * - DR-82
     - The addresses outside the windows that ``idle_access`` probes leave out the last address below each window and addresses that differ only in a middle bit.
     - Low
     - None yet; ``idle_access`` is one of the twelve locked runs.
     - Not covered
   * - DR-83
     - A strobe made while ``rst_dfe_n`` is low, or in the two edges after its release, is lost: the sequencer took the synchronized reset's level as a loss in every cycle, and a loss wins over a strobe. With the front end idle in a 40 ns reset and a strobe in its middle, ``STATUS`` reads idle with ``continuity_lost`` set and ``HO_LATENCY`` 0, and no load follows.
     - High
     - The sequencer takes the reset's first edge as the loss, so ``discard`` is one pulse and a later strobe starts a handover whose loads wait for word 0 after the reset (interface, Clocks and resets).
     - Run ``dfe_reset_handover`` (with ``reset_dfe``)
   * - DR-84
     - A strobe from the third edge after a core reset until the first word after it is cancelled: the words dropped in the reset came to the core as a gap, which set ``continuity_lost`` and sent the sequencer to idle. With words at full rate through a 30 ns reset and a strobe at the third edge, ``STATUS`` reads idle with ``continuity_lost`` set.
     - High
     - The first word after a core reset adds its count to ``DROPS`` and raises no gap (interface, Ingress FIFO).
     - Run ``core_reset_handover`` (with ``reset_core``)
   * - DR-85
     - A strobe at the third edge after a core reset that ends while ``rst_dfe_n`` is still low is lost: the core reset cleared the register that holds the last value of the synchronized dfe reset, so the core saw a new rising edge of that signal when it left its own reset and took a second loss at the strobe's edge. With the front end idle, ``rst_dfe_n`` low from T to T + 77 ns, ``rst_core_n`` low from T + 15 ns to T + 42 ns and a strobe at the third edge after the release, ``STATUS`` reads 0x58 (idle, ``continuity_lost`` set, beam 5) and no load follows. Without the strobe ``STATUS`` reads 0x08 after the core's release instead of 0.
     - High
     - The register has no reset and follows the dfe reset through a core reset, so a dfe reset already seen raises no second loss, an edge tD inside a core reset is no loss, and the core leaves its reset with ``continuity_lost`` at 0 (interface, Clocks and resets).
     - Run ``core_reset_in_dfe_reset`` (with ``reset_dfe`` and ``dfe_reset_handover``)
