Mutation check: three more attempts
===================================

Release 1.0 (commit 4078973) failed one sign-off class, the mutation check: the testbench caught
25 of 30 drawn mutants, where 26 are needed, and 17 of 20 in control logic, where 14 are needed.
These are the survivors of that run, all of which this record tried again:

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - Mutant
     - Place
     - Change
   * - 5
     - ``rtl/corr_out.sv``
     - ``|pending_valid`` stuck at 1 in the egress gate's ``enable_next``
   * - 13
     - ``rtl/cfg_bridge.sv``
     - ``regs_soon`` stuck at 1 in the clearing branch
   * - 14
     - ``rtl/replica_lfsr.sv``
     - ``load_delay[18]`` stuck at 0 in ``load_position``
   * - 20
     - ``rtl/lag_generator.sv``
     - bit 2 stuck at 0 in the negative-count branch
   * - 28
     - ``rtl/bsync_mem_lag.sv``
     - ``u_lag_2.read_q`` stuck at 1

The two earlier attempts, a bind inside the bench and the gate check, do not count here: sign-off
refuses the first before running it, and the second is a project check that the mutation check
does not read. Both stay in the project. These are the three attempts at the class.

Memory models with undefined read data
--------------------------------------

The kit's fakeram models make the read output unknown after any edge without an access, and our
models of fakeregfile_64x64 and fakeram7_128x64 held it instead. A design that leans on held read
data could therefore pass. Both models now give defined read data only after a read edge (and the
tracking memory none after a write). Undefined data is unknown in four states and new random bits
at every edge in two states (commit 6b9d911).

The bench passed all twelve runs on the new models (``--only bench``, 91 s), so nothing in the
design leaned on held read data. We rebuilt survivor 28's mutant bench with the new models (its
build command from the release run's ``mutants/bench0``) and ran all twelve runs with
``+signoff_mutant=28``. All twelve printed ``BENCH PASS``. The cause is in the lag energy path:
it takes the wrapper's register only in the cycle right after the register loads a read
(``return3_valid``), so the random bits that the mutant loads in the next cycle are never used.

Patience for the check's proof
------------------------------

A survivor is replaced when the check's proof shows that it changes no output. The proof logs of
the release run were empty for every survivor, and each proof's command line limits it to 20 s of
CPU (``prlimit --cpu=20``). Sign-off's overview says that ``patience`` multiplies every tool's
time-out, so we ran ``--only mutants`` with ``patience = 30`` (421 s, 8 cores). The verdicts
did not change, and all 67 proof and set-aside command lines of that run still had
``--cpu=20``.

We then ran the survivors' own proof command lines by hand, from the files of that run, with
1,200 s of CPU:

.. list-table::
   :header-rows: 1
   :widths: 14 40 18 28

   * - Mutant
     - Result
     - CPU
     - Meaning
   * - 5, proof
     - "Networks are not equivalent", output differs in frame 1
     - 74 s
     - Not replaceable
   * - 13, proof
     - "Networks are not equivalent", output differs in frame 2
     - 69 s
     - Not replaceable
   * - 13, set-aside analysis
     - Property asserted in frame 2
     - 4 s
     - Not set aside
   * - 28, proof
     - No difference in 8 frames, then no answer
     - 1,200 s (limit)
     - Undecided
   * - 28, set-aside analysis
     - Reached frame 230 without an answer
     - 1,200 s (limit)
     - Undecided

So a longer proof would not have helped. The two gate enable mutants are proved to change an
output from the proof's all-zero start, and survivor 28 stays undecided at 60 times the check's
limit. ``signoff/bsync.toml`` now sets ``patience = 4`` from the first two times, with that
reason. The mutation check of CI at commit 5d33ff4 ran with that value, and its 67 command lines
still had the 20 s limit. The set-aside analysis of survivor 5 had already found a difference in the release run.

Every output in every cycle
---------------------------

The check compares every output in every cycle, valid or not. The interface now states what each
output shows between transfers (Outputs between transfers, and the valid/ready rule on ``corr_*``),
and the testbench checks it in every cycle of every run. Each new check failed on a scratch copy
of the RTL with its rule broken, for example ``dmd_* changed with dmd_valid 0`` (fields loading
in every cycle, 12 of 12 runs), ``corr_word changed with corr_valid 0`` and
``cfg_out_data 00 at cfg edge 23, expected 42 from cfg_in_data``.

The new checks found one fault in the design. A core reset asserted in the cycle before a pending
word moves to a free port loaded that word into ``corr_word`` while ``corr_valid`` fell.
``reset_core`` now times a reset there from the ports, and it failed on the RTL of 2443830 with
``corr_word changed in the core reset: 0113373836c0580011815201 to 014a876b41b4b50010f17201``. The
word register now waits for the end of reset (commit 7a92749), and all twelve runs pass.

None of the five survivors changes an output in any cycle, so the count did not move:

In the whole sign-off run of commit 59b0e2e (runs/2026-12-21-signoff.rst) the check drew the
same 30 and 20 mutants as in release 1.0, and the same five survived. Survivor 5 moved one line
down with the comment that the fix added above it:

::

    OPEN  mutants      1 of 2 items passed, 3141 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivor 5 (all): rtl/corr_out.sv:102: '|pending_valid' stuck at 1, in the logic of u_corr_out.enable_next
            note: survivor 13 (all): rtl/cfg_bridge.sv:255: u_bridge.regs_soon stuck at 1 ...
            note: survivor 14 (all): rtl/replica_lfsr.sv:143: u_replica.g_carrier[2].u_lfsr.load_delay[18] stuck at 0 ...
            note: survivor 20 (all): rtl/lag_generator.sv:72: bit 2 of the value after 'if (&count) begin' stuck at 0 ...
            note: survivor 28 (all): rtl/bsync_mem_lag.sv:31: u_lag_2.read_q stuck at 1

Result
------

After the three attempts the class still fails: 25 of 30 overall and 17 of 20 in control logic,
the same five survivors as in release 1.0. Survivors 5 and 13 change only a gate enable, which
the gate check catches. Survivors 14, 20 and 28 have no effect at the ports, as tb/README.rst
argues. signoff/pending lists the class with this figure, and no release 1.1 is made.

Not run: the check's proof with a limit above 1,200 s, and any other seed, since the seed would
only draw other mutants.
