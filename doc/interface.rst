Landerneau-BSYNC interface
==========================

Landerneau-BSYNC takes four carriers of 8-bit I/Q from the front end on clk_dfe, removes each
carrier's Doppler and hands the corrected samples to the demodulator on clk_core. On a beam
handover it loads the new beam's prediction, searches the pilot's delay and then tracks it,
sending one correction word per carrier and block. A register ring on clk_cfg configures it.
This page gives everything that is visible at the ports and in the registers. The internal
structure is in the Landerneau-BSYNC specification.

All times below count rising edges of the named clock. "Edge t0" is the clk_core edge at which
an input is sampled as 1.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 12 48

   * - Port
     - Dir
     - Clock
     - Side
     - Function
   * - ``clk_core``
     - in
     -
     - north
     - Core clock, 1.125 GHz (888 ps), from the chip's trunk. Release 1.3 and earlier run at
       1.0625 GHz (941 ps)
   * - ``rst_core_n``
     - in
     - async
     - north
     - Core reset, active low, asserted asynchronously
   * - ``clk_dfe``
     - in
     -
     - west
     - Front-end clock, 250 MHz, asynchronous to clk_core
   * - ``rst_dfe_n``
     - in
     - async
     - west
     - Front-end side reset, active low
   * - ``dfe_data[63:0]``
     - in
     - clk_dfe
     - west
     - One sample of each carrier (format below)
   * - ``dfe_valid``
     - in
     - clk_dfe
     - west
     - ``dfe_data`` holds a word. There is no back-pressure
   * - ``dmd_valid``
     - out
     - clk_core
     - east
     - A corrected sample is on ``dmd_*`` in this cycle
   * - ``dmd_carrier[1:0]``
     - out
     - clk_core
     - east
     - Carrier of the sample
   * - ``dmd_i[9:0]``, ``dmd_q[9:0]``
     - out
     - clk_core
     - east
     - Corrected sample, two's complement
   * - ``corr_valid``
     - out
     - clk_core
     - east
     - A correction word is presented
   * - ``corr_carrier[1:0]``
     - out
     - clk_core
     - east
     - Carrier of the presented word
   * - ``corr_word[95:0]``
     - out
     - clk_core
     - east
     - Correction word (format below)
   * - ``corr_ready``
     - in
     - clk_core
     - east
     - The demodulator takes the presented word in a cycle with both ``corr_valid`` and ``corr_ready``
   * - ``ho_strobe``
     - in
     - clk_core
     - east
     - Handover request, one cycle
   * - ``ho_beam[2:0]``
     - in
     - clk_core
     - east
     - New beam, sampled with ``ho_strobe``
   * - ``ho_time[23:0]``
     - in
     - clk_core
     - east
     - Switch time, sampled with ``ho_strobe``: segment in [23:19], offset in samples in [18:0]
   * - ``clk_cfg``
     - in
     -
     - south
     - Ring clock, 100 MHz, asynchronous
   * - ``rst_cfg_n``
     - in
     - async
     - south
     - Ring side reset, active low
   * - ``cfg_in_frame``, ``cfg_in_data[7:0]``
     - in
     - clk_cfg
     - south
     - Ring input: frame marker and byte
   * - ``cfg_out_frame``, ``cfg_out_data[7:0]``
     - out
     - clk_cfg
     - south
     - Ring output
   * - ``scan_clk``
     - in
     -
     - south
     - Shift clock, 200 MHz, used only when ``test_mode`` is 1
   * - ``test_mode``
     - in
     - static
     - south
     - 1 selects scan_clk in every domain, holds the reset synchronizers released and opens every clock gate
   * - ``scan_en``
     - in
     - scan_clk
     - south
     - Shift enable. Also the test enable of every clock gate
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - in, out
     - scan_clk
     - south
     - Scan chains 0 to 9. Chains 0 to 7 are in clk_core, chain 8 in clk_dfe and chain 9 in clk_cfg

In functional use ``test_mode`` and ``scan_en`` are 0. After any use of shift mode the block
must be reset before functional use.

Port timing
-----------

Port budgets count from the mean clock arrival at the registers, because the neighbours see the
same trunk. The constraints use these figures in both corners.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - Driver in the constraints
     - Load in the constraints
   * - ``dfe_*``
     - clk_dfe
     - input delay 1.8 ns (minimum 0)
     - BUFx2_ASAP7_75t_R
     - 
   * - ``dmd_*``
     - clk_core
     - output delay 350 ps (minimum 0)
     -
     - 3 fF
   * - ``corr_valid``, ``corr_carrier``, ``corr_word``
     - clk_core
     - output delay 470 ps (minimum 0)
     -
     - 3 fF
   * - ``corr_ready``
     - clk_core
     - input delay 470 ps (minimum 0)
     - BUFx2_ASAP7_75t_R
     -
   * - ``ho_*``
     - clk_core
     - input delay 420 ps (minimum 0)
     - BUFx2_ASAP7_75t_R
     -
   * - ``cfg_in_*``, ``cfg_out_*``
     - clk_cfg
     - input and output delay 5 ns (minimum 0)
     - BUFx2_ASAP7_75t_R
     - 3 fF
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - scan_clk
     - input and output delay 1 ns (minimum 0), shift mode only
     - BUFx2_ASAP7_75t_R
     - 3 fF

Every output is driven straight from a register. An input can pass several cells before its
register, and the budgets in the table are what the block meets.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
   * - clk_core
     - 888 ps (941 ps up to release 1.3)
     - Reference
   * - clk_dfe
     - 4.0 ns
     - Asynchronous
   * - clk_cfg
     - 10.0 ns
     - Asynchronous
   * - scan_clk
     - 5.0 ns
     - Shift mode only

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own
domain, so the logic behind a reset port leaves reset at the second rising edge of its clock after
the port rises. An input sampled at either of those two edges is ignored, and no port accepts a
transfer while the logic behind it is in reset. Each clock must run while its reset is asserted,
for at least four of its own cycles and at least two clk_cfg cycles, and clk_dfe must run for at
least two of its cycles while ``rst_core_n`` is asserted. The FIFO's write side takes the core reset
only at a clk_dfe edge. Without those edges its write pointer keeps its old value while the read
side starts again from zero, so samples from before the reset come out on ``dmd_*`` again and
later ones are doubled or lost.

A reset of one domain also reaches the other side of each interface it shares. What each reset
alone does:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect
   * - ``rst_core_n``
     - Every core register returns to its reset value (registers table), the sequencer to idle,
       the NCO contexts to zero, the replicas stop, and both correction-word queues empty.
       ``dmd_valid`` and ``corr_valid`` are 0. The FIFO's write side is flushed until the core is
       out of reset, and words presented meanwhile are dropped. Their count is added to ``DROPS``
       with the first word that the core takes after the reset, and it is no loss of continuity,
       because the word count starts again with the reset. The ring node answers a
       request addressed to it with the not-ready response, and a request in progress ends with
       that response. Memories keep their contents. The reset acts at the first clk_core edge
       after ``rst_core_n`` falls, so a word presented at that edge is not taken, even with
       ``corr_ready`` high, and ``corr_word`` keeps it.
   * - ``rst_dfe_n``
     - The FIFO's write side is reset, and words presented while it is in reset are ignored. The
       core sees the reset through its own synchronizer from the first or second clk_core edge
       after ``rst_dfe_n`` falls (edge tD) until after the release. It flushes the FIFO's read
       side until both sides are released and restarts its word count at zero. At edge tD alone
       it drops the sequencer to idle, discards pending loads, write-backs and queued words as a
       strobe does, and sets the sticky ``continuity_lost`` status bit. An edge tD that comes while
       the core is in its own reset, from the first clk_core edge after ``rst_core_n`` falls to the
       second after it rises, is no loss, so the core leaves that reset with ``continuity_lost`` at
       0 and takes a strobe from the third edge after the release. A strobe at edge tD is
       lost, because a loss wins over a strobe at the same edge. A strobe after edge tD, during
       the reset or after it, starts a handover and clears ``continuity_lost`` as usual. Its loads
       wait for the first word after the reset, word 0. NCO contexts, replicas and registers keep
       their values.
   * - ``rst_cfg_n``
     - The ring node resets and drops any frame in progress without a response. The core side of
       the configuration crossing returns to its idle phase. An access already issued to the core
       completes there, and its response is not sent. Core registers keep their values.

Sample format
-------------

Carrier ``c`` (0 to 3) occupies ``dfe_data[16c+15:16c]``, with I in the low byte and Q in the high
byte, both two's complement. The core processes one word in four consecutive clk_core cycles,
carrier 0 first, so ``dmd_carrier`` counts 0, 1, 2, 3 for each word. Gaps of idle cycles fall
only between words.

The core counts the words it takes since its reset or the last dfe reset. Word ``w`` belongs to
block ``w / 1024`` at index ``w mod 1024``. Samples never leave the core out of order.

Ingress FIFO
~~~~~~~~~~~~

The FIFO holds 16 words. A word presented while the FIFO is full, or while its write side is
flushed, is dropped. The write side counts dropped words, saturating at 15, and hands the count to
the core with the next word it accepts. The core adds it to the ``DROPS`` register and treats a
non-zero count as lost continuity (sequencer to idle, ``continuity_lost`` set). The first word
after a core reset is the exception: its count holds the words dropped while the write side was
flushed for that reset, and it is only added to ``DROPS``. With an empty FIFO
the core waits. The core drains 281.25 M words/s at 1.125 GHz (265.6 M words/s at 1.0625 GHz)
against 250 M words/s arriving, so the FIFO never fills in steady operation.

Corrected samples
-----------------

For a sample ``x = xi + j xq`` of carrier ``c`` and the NCO phase ``theta`` (32 bits, in units of
2^-32 cycle) that the sample uses, let ``p = theta[31:22]``, ``q = p[9:8]`` and ``k = p[7:0]``.
The sine table holds ``T[k] = round(511 * sin(2 pi (k + 0.5) / 1024))`` for ``k`` = 0 to 255, and

.. list-table::
   :header-rows: 1

   * - q
     - sin
     - cos
   * - 0
     - ``T[k]``
     - ``T[255-k]``
   * - 1
     - ``T[255-k]``
     - ``-T[k]``
   * - 2
     - ``-T[k]``
     - ``-T[255-k]``
   * - 3
     - ``-T[255-k]``
     - ``T[k]``

The rotation removes the phase: ``yi = xi*cos + xq*sin`` and ``yq = xq*cos - xi*sin``, exact in 18
bits. The demodulator gets ``dmd_i = (yi + 128) >>> 8`` and ``dmd_q = (yq + 128) >>> 8``, which fit
in 10 bits. Capture and tracking use ``sat8((y + 512) >>> 10)``, limited to -128 to 127. Here
``>>>`` is an arithmetic shift, so it rounds towards minus infinity.

NCO
~~~

Each carrier has a context of phase ``theta`` (32 bits), Doppler ``f`` (32 bits, signed, 2^-32
cycle per sample), Doppler fraction ``g`` (24 bits, extending ``f`` below its last bit) and rate
``r`` (24 bits, signed, 2^-56 cycle per sample squared). A sample uses ``theta`` and then updates
the context:

- ``theta <= theta + f`` (modulo 2^32)
- ``{f, g} <= {f, g} + r`` (56 bits, ``r`` sign-extended, modulo 2^56)

A handover load and a filter write-back take effect at word granularity (see Handover and
Tracking): for a loaded word each carrier's sample uses ``theta = 0``, ``f`` and ``r`` from the
load and ``g = 0``, and updates from there. For a word that commits a write-back with increments
``(dtheta, df, dr)`` the sample uses its context unchanged, and the update becomes
``theta <= theta + f + dtheta``, ``{f, g} <= {f, g} + r + (df << 24)`` and ``r <= r + dr``. A load
wins over a write-back in the same word, and the write-back is then discarded.

After a core reset every context is zero.

Replicas
--------

Each carrier has one pilot generator, as in "Universal ranging code generator of GNSS signals",
Section 3: two 14-bit shift registers ``SR1`` and ``SR2`` with feedback masks ``FB1``, ``FB2``,
output masks ``OUT1``, ``OUT2`` and start states ``S1``, ``S2``, which can be joined into one
28-bit register. One step is:

- separate: ``SR1 <= {SR1[12:0], ^(SR1 & FB1)}`` and ``SR2 <= {SR2[12:0], ^(SR2 & FB2)}``
- joined: ``SR1 <= {SR1[12:0], ^(SR1 & FB1) ^ ^(SR2 & FB2)}`` and ``SR2 <= {SR2[12:0], SR1[13]}``

The chip of a state is ``^(SR1 & OUT1) ^ ^(SR2 & OUT2)``. With the code length ``L`` (at least
128), ``code[0]`` is the chip of the start state and ``code[i+1]`` the chip of the state after
``i+1`` steps, restarting from the start state after ``L`` steps. For a replica position ``q``,
``chip(q) = code[q mod L]`` for ``q >= 0`` and ``chip(q) = 0`` for ``q < 0``. A chip of 0 stands
for +1 and a chip of 1 for -1 in every correlation.

Each carrier's replica has a position ``p(w)`` for each word ``w``. A handover load sets
``p(w_L) = -D_c`` for the loaded word ``w_L`` and the carrier's integer delay ``D_c``. After
each word the position advances by 1, by 0 in a hold word and by 2 in a double word. A slip of
``s`` committed at word ``W`` makes words ``W`` to ``W+|s|-1`` hold words for ``s > 0`` and
double words for ``s < 0``. After a core reset every replica is stopped: its chip is 0 and its
position does not advance until the next load.

The replica configuration registers may be written at any time. A write takes effect from the
next chip that uses the value, so software changes them only while the sequencer is idle.

Handover
--------

``ho_strobe = 1`` at edge t0 starts a handover for beam ``ho_beam`` at segment
``seg = ho_time[23:19]`` and offset ``u = ho_time[18:0]``. The prediction entry
``E = predict[ho_beam * 32 + seg]`` (128 bits, format below) gives, with signed arithmetic and
``>>>`` rounding towards minus infinity:

- ``delay = delay0 + ((delay_rate * u) >>> 24)``, in 2^-8 sample
- ``doppler = doppler0 + ((doppler_rate * u) >>> 24)``, modulo 2^32
- for each carrier: ``D_c = delay >>> 8``, then plus ``L_c`` if negative or minus ``L_c`` if at
  least ``L_c`` (once); ``f_c = (doppler * SCALE_c) >>> 15`` and
  ``r_c = (doppler_rate * SCALE_c) >>> 15``, keeping the low 32 and 24 bits

The table must hold values for which one correction brings ``D_c`` into ``0`` to ``L_c - 1``.

The loads are written at edge t0 + 12, and ``HO_LATENCY`` reads 13. The loaded word ``w_L`` is the
first word whose carrier-0 sample appears on ``dmd_*`` at edge t0 + 18 or later. It loads every
carrier's NCO (``theta = 0``, ``f_c``, ``r_c``) and replica (``p = -D_c``), so each replica starts
its code at word ``w_L + D_c``. A later strobe before t0 + 12 cancels this load and starts again,
and a strobe also cancels a posted load that no word has taken yet, so the last strobe wins.

The sequencer then waits for the dwell's first block ``b``, the first block whose first word
``1024 b`` is at least ``w_L + D_c + 24`` for every carrier (24 is ``LAGS/2``). This guarantees
that each replica started at least 24 samples before the block, so every lane of the search sees
code and never the idle chips before the start. The dwell covers blocks ``b`` to ``b + N - 1``,
with ``N`` from ``CONTROL.dwell`` as it stands when block ``b`` starts (0 counts as 1).

Search
------

The search window is ``LAGS`` positions (48 from release 3.0, 32 in release 2.1 and earlier),
``delta = k - 24`` for lag ``k`` = 0 to 47, which covers -24 to +23 samples around the predicted
delay. For block ``j`` of the dwell and carrier ``c``, with ``x(w)`` the 8-bit corrected sample
of word ``w``:

- ``I_k + j Q_k = sum over i = 0..1023 of x(1024 j + i) * chip(p(1024 j + i) - delta)``
- energy ``e_k = I_k^2 + Q_k^2``

``lag[c][k]`` receives ``e_k`` in the first block of the dwell and ``lag[c][k] + e_k`` in each later
one. The running peak of carrier ``c`` is reset by the first write of the dwell to ``(0, e_0)``,
and each later write whose value is strictly greater than the peak's replaces it, in the order lag
0 to 47 and block by block. ``PEAK_c`` shows it. Block ``j`` is searched during block
``j + 1``, carrier 0 to 3. ``SEARCH_CYCLES`` gives the cycles from the edge at which block
``j + 1``'s first sample leaves the ingress splitter to the last lag memory write of carrier 3.

When the search of the dwell's last block ends, each carrier's offset is
``delta_c = peak lag - 24``, from -24 to +23. A slip of ``delta_c`` is committed at the first word of block
``s``, the first block to start after that search ended (normally ``b + N + 1``). The filter's
delay state becomes ``D_c + delta_c``, corrected once into ``0`` to ``L_c - 1``. Tracking starts
with block ``s + 1``.

Tracking
--------

In tracking, each carrier's early, prompt and late correlations over block ``n`` are

- ``E = sum of x(w) * chip(p(w) + 1)``, ``P = sum of x(w) * chip(p(w))``, ``L = sum of x(w) * chip(p(w) - 1)``

over the block's 1,024 words, each of I and Q in 20 bits. After the block the filter computes, per
carrier and in 64-bit signed arithmetic before truncation:

- ``de_c = (|EI| + |EQ|) - (|LI| + |LQ|)`` and ``dp_c = PQ`` if ``PI >= 0``, else ``-PQ``
- ``db = (Kb * sum de_c) >>> Rb`` and ``dw = (Kw * sum dp_c) >>> Rw``, low 32 bits each;
  the states ``b`` and ``w`` add them (modulo 2^32)
- ``dtau_c = (Kd * de_c) >>> Rd``, ``dtheta_c = (Kp * dp_c) >>> Rp``, ``df_c = (Kf * dp_c) >>> Rf``,
  low 32 bits each, and ``dr_c = (Kr * dp_c) >>> Rr``, low 24 bits
- ``tau' = tau + dtau_c + db``, ``slip_c = tau' >>> 16`` limited to -8 to 7, and the new
  ``tau = tau' - slip_c * 65536``
- the delay ``D_c`` adds ``slip_c`` and is corrected once into ``0`` to ``L_c - 1``
- ``f_c' = f_c + df_c + dw + (r_c >>> 14)`` and ``r_c' = r_c + dr_c``, modulo 2^32 and 2^24
- the sequence number ``seq`` adds 1 (9 bits)

The NCO write-back of the block is ``(dtheta_c, df_c + dw, dr_c)`` and the replica slip is
``slip_c``. Both are committed at the first word of index 64 or more in block ``n + 1`` whose
carrier-0 sample is read after the filter posted them. The filter posts within 200 cycles of the
block's last sample, so this is word 64 in normal operation.

At the load the filter state of carrier ``c`` becomes ``f_c``, ``r_c``, ``tau = (delay & 255) << 8``,
``D_c``, and ``b = w = seq = 0`` with the new beam.

Correction words
----------------

After each tracking update the filter hands one word per carrier to the queue, carrier 0 first.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [95:64]
     - Doppler ``f_c'``, 2^-32 cycle per sample
   * - [63:40]
     - Rate ``r_c'``, 2^-56 cycle per sample squared
   * - [39:20]
     - Integer delay ``D_c``, samples
   * - [19:12]
     - Fractional delay ``tau[15:8]``, 2^-8 sample
   * - [11:9]
     - Beam of the handover this word belongs to
   * - [8:0]
     - Sequence number, 0 for the first word after a handover

The port presents one word at a time and keeps it, with its carrier, until ``corr_ready`` takes it.
While ``corr_valid`` is 1 and ``corr_ready`` is 0, ``corr_carrier`` and ``corr_word`` are held and
``corr_valid`` stays 1, so a presented word is never withdrawn, not even by a strobe. Behind the
port each carrier has one pending slot. A new word replaces its carrier's pending word, which adds
one to that carrier's overrun count. When the port is free, the pending word of the lowest-numbered
carrier moves to it, so a word is presented in the cycle after the port's word is taken at the
earliest. The filter never waits for the demodulator.

A strobe, a dfe reset or lost continuity deletes every pending word. A word already presented stays
until it is taken, and its beam field tells the demodulator that it belongs to the old beam.

Prediction entry
----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [27:0]
     - ``delay0``, unsigned, 2^-8 sample
   * - [51:28]
     - ``delay_rate``, signed, 2^-32 sample per sample
   * - [83:52]
     - ``doppler0``, signed, 2^-32 cycle per sample, for a carrier of scale 1.0
   * - [107:84]
     - ``doppler_rate``, signed, 2^-56 cycle per sample squared
   * - [127:108]
     - Reserved, kept as written

Register ring
-------------

The ring carries frames of exactly 12 bytes on consecutive clk_cfg edges with the frame marker
high, and at least one idle cycle between frames. Byte 0 is the destination node, byte 1 the
opcode, bytes 2 and 3 the word address (low byte first) and bytes 4 to 11 the data (low byte first).

.. list-table::
   :header-rows: 1

   * - Opcode
     - Meaning
   * - 0x01
     - Read request
   * - 0x02
     - Write request
   * - 0x81
     - Read response, with the data
   * - 0x82
     - Write response, echoing the written data
   * - 0xFE
     - Not ready: the core is in reset, nothing was done
   * - 0xFF
     - Error: unknown address or opcode, or a frame that was not 12 bytes long

This block is node 0x42. Every frame for another node is forwarded to ``cfg_out_*`` one cycle
later, unchanged. A frame for node 0x42 is not forwarded. When it ends, the node performs the
access and sends a response frame to node 0x00 with the request's address, starting at least two
cycles after the request's last byte and at most 48 cycles after it. The ring carries one
transaction at a time: the master sends the next request only after the response. A frame that
arrives while the node has a request outstanding or is sending a response is dropped and not
forwarded. A frame may start in the idle cycle after a response, in which ``cfg_out_frame`` is 0
again, and one whose first byte comes while the response's last byte is on ``cfg_out_data`` is
dropped. A frame whose first byte
comes before the third clk_cfg edge after ``rst_cfg_n`` rises is dropped whole, without a
response, and is not forwarded.

Address map
~~~~~~~~~~~

Word addresses are 16 bits and every word is 64 bits.

.. list-table::
   :header-rows: 1

   * - Address
     - Contents
   * - 0x0000 to 0x00FF
     - Registers
   * - 0x1000 to 0x17FF
     - Capture memory of carrier ``c``: ``0x1000 + 0x200 c + 2 a + h`` for word ``a`` and half
       ``h``. Sample ``i`` of the word's eight is in bits [16i+15:16i], I in the low byte
   * - 0x2000 to 0x21FF
     - Prediction table: ``0x2000 + 2 e + h`` for entry ``e = beam * 32 + segment`` and half ``h``
   * - 0x3000 to 0x30FF
     - Lag energies: ``0x3000 + 0x40 c + k`` for lag ``k`` = 0 to 47 of carrier ``c``. Words
       ``0x3030 + 0x40 c`` to ``0x303F + 0x40 c`` are lag memory that the search never touches
   * - 0x4000 to 0x407F
     - Tracking memory

Half 0 is bits [63:0] of a 128-bit word. A write of half 0 of the capture or prediction memory
goes to a staging register, and a write of half 1 writes the whole word, half 0 from the staging
register, in one cycle, so a handover never reads a torn entry. One staging register serves the
four capture memories, and another the prediction table. Reads return each half as stored. The
tracking memory holds the filter's gains and states:

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - ``Kd`` [15:0], ``Kp`` [31:16], ``Kf`` [47:32], ``Kr`` [63:48], signed
   * - 1
     - ``Kb`` [15:0], ``Kw`` [31:16], signed
   * - 2
     - ``Rd`` [4:0], ``Rp`` [12:8], ``Rf`` [20:16], ``Rr`` [28:24], ``Rb`` [36:32], ``Rw`` [44:40]
   * - 8 + 2c
     - ``f_c`` [31:0], ``r_c`` [55:32]
   * - 9 + 2c
     - ``tau_c`` [31:0], signed, ``D_c`` [51:32], unsigned
   * - 16
     - ``b`` [31:0], ``w`` [63:32]
   * - 17
     - ``seq`` [8:0], beam [11:9]
   * - 24 + c
     - last ``de_c`` [21:0], last ``dp_c`` [52:32]

The other words are free for software. Software writes the gains before the first handover.
The filter writes the unused bits of its words as 0, and a ring write keeps them as written.

Registers
~~~~~~~~~

Unused bits read 0 and ignore writes. Writes to a read-only register are acknowledged and change
nothing, except in ``DROPS`` and ``OVERRUNS`` from release 1.1 (see Counter clears below) and in
``STATUS`` from release 1.3 (see Status clear below).
Addresses in 0x0000 to 0x00FF that the table does not list answer with the error response.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4253594E43000303
     - Block identifier [63:24] and version [15:0]. The version is 0x0303 in release 3.3, which repairs the strobe after a core reset inside a dfe reset, 0x0302 in release 3.2, which repairs the handover strobe around resets, 0x0301 in release 3.1, whose layout moves hold delay
       off the port paths, 0x0300 in release 3.0, the 48-lag derivative, 0x0201 in release 2.1, which gates the memory clocks, 0x0200 in release 2.0, the 1.125 GHz grade, 0x0103 in release 1.3, which added the status clear, 0x0102 in release 1.2, which built the counter clears into the RTL
       and added spare cells, 0x0101 in release 1.1 and 0x0100 in release 1.0. Each version bit comes from a tie cell that has a tie cell of the
       other kind beside it, so a fix by a change of metal alone also sets a new version
   * - 0x01
     - ``CONTROL``
     - RW
     - 2
     - ``dwell`` [3:0]: blocks in a dwell
   * - 0x02
     - ``STATUS``
     - RO
     - 0
     - ``state`` [2:0] (0 idle, 1 load, 2 wait, 3 dwell, 4 settle, 5 track), ``continuity_lost``
       [3] (sticky, cleared by the next strobe and, from release 1.3, by a write to ``STATUS``),
       beam [6:4] (of the latest strobe), block count [31:16] (blocks started since the latest
       strobe while the sequencer was not idle, modulo 2^16)
   * - 0x03
     - ``DROPS``
     - RO, clear
     - 0
     - Dropped ingress words [15:0], saturating
   * - 0x04
     - ``OVERRUNS``
     - RO, clear
     - 0
     - Replaced pending words of carrier ``c`` in [16c+15:16c], saturating
   * - 0x05
     - ``HO_LATENCY``
     - RO
     - 0
     - Cycles from the strobe to the last load of the latest handover [7:0]
   * - 0x06
     - ``SEARCH_CYCLES``
     - RO
     - 0
     - Cycles of the latest block's search [15:0]
   * - 0x08 + c
     - ``PEAK_c``
     - RO
     - 0
     - Peak lag [5:0] (0 to 47), peak energy [63:16] (bits 47:0 of the lag memory value)
   * - 0x10 + 8c
     - ``TAPS_c``
     - RW
     - 0
     - ``FB1`` [13:0], ``FB2`` [29:16], join [32]
   * - 0x11 + 8c
     - ``OUTS_c``
     - RW
     - 0
     - ``OUT1`` [13:0], ``OUT2`` [29:16]
   * - 0x12 + 8c
     - ``START_c``
     - RW
     - 0
     - ``S1`` [13:0], ``S2`` [29:16]
   * - 0x13 + 8c
     - ``LENGTH_c``
     - RW
     - 1023
     - Code length ``L_c`` [19:0], 128 or more
   * - 0x14 + 8c
     - ``SCALE_c``
     - RW
     - 0x8000
     - Doppler scale [15:0], unsigned, 2^-15

Counter clears
~~~~~~~~~~~~~~

From release 1.1, a ring write to ``DROPS`` clears it, and a ring write to ``OVERRUNS`` clears all
four of its fields. The write data is ignored, and the write is acknowledged as every write is,
with the written data echoed. The clear acts at one clk_core edge, between the request's last
byte and the response's first. An event at that same edge is counted after the clear, so a single
overrun there leaves its field at 1. Dropped words are counted when the core takes the next word,
which carries their number (1 to 15), so a take at the clear's edge leaves ``DROPS`` at that
number. A saturated field clears like any other. A read returns the value before any clear at its
edge, and since the ring carries one transaction at a time, a read after the write's response
never shows a count from before the clear. An event while the write is on its way, from the
request's last byte to the response's first, is either cleared or counted after the clear: the
order is free.

A core reset clears the counters itself, and a write that it cuts is answered not ready. A cfg
reset during the write leaves the ring without a response, and the counters are cleared if the
core side had taken the request before the reset reached it, and are not cleared otherwise: the
order is free. Writes to the other read-only registers still change nothing, except a write to
``STATUS`` from release 1.3 (see Status clear). In release 1.0 the writes to ``DROPS`` and
``OVERRUNS`` change nothing either.

Status clear
~~~~~~~~~~~~

From release 1.3, a ring write to ``STATUS`` clears ``continuity_lost``, so software can
acknowledge a loss of continuity without waiting for the next handover. The write data is ignored,
and the write is acknowledged as every write is, with the written data echoed. The other fields of
``STATUS`` (state, beam and block count) are not changed by it.

The clear acts at one clk_core edge between the request's last byte and the response's first, the
same edge at which a counter clear would act. Where a loss of continuity sets the bit at that same
edge, the loss counts after the clear, so the bit reads 1 afterwards. A strobe at that edge clears
the bit as it always does, and a loss together with a strobe still leaves the bit set. A read
returns the value before any clear at its edge, and since the ring carries one transaction at a
time, a read after the write's response never shows a loss from before the clear. A loss while the
write is on its way, from the request's last byte to the response's first, is either cleared or
kept: the order is free. The clear works the same while the sequencer is idle and its region's
clock is stopped.

A strobe and a core reset clear the bit as before. A core reset cuts a write in progress as it
cuts any other, and the bit reads 0 after it either way. A cfg reset during the write leaves the
ring without a response, and the bit is cleared if the core side had taken the request before the
reset reached it, and is not cleared otherwise: the order is free. In releases 1.0 to 1.2 a write
to ``STATUS`` changes nothing.

Outputs between transfers
-------------------------

Integration may rely on what every output shows while it carries nothing. Each output below keeps
to its rule in every cycle of its clock once the reset of its domain has acted.

.. list-table::
   :header-rows: 1
   :widths: 24 42 34

   * - Outputs
     - While no transfer is shown
     - Reset
   * - ``dmd_carrier``, ``dmd_i``, ``dmd_q``
     - They change only at an edge after which ``dmd_valid`` is 1 (a new sample). While
       ``dmd_valid`` is 0 they hold the last sample's values.
     - A core reset sets them to 0, so after it they read 0 until the first sample.
       ``dmd_valid`` is 0 while the core is in reset.
   * - ``corr_carrier``, ``corr_word``
     - They change only at an edge after which ``corr_valid`` is 1 with a new word. While
       ``corr_valid`` is 0 both hold the last presented word's values.
     - A core reset sets ``corr_valid`` and ``corr_carrier`` to 0 and leaves ``corr_word`` as it
       was. ``corr_word`` is undefined from power-up until the first word, and afterwards it
       always shows the last word presented.
   * - ``cfg_out_frame``
     - While the node sends no response, it is ``cfg_in_frame`` of the cycle before for a frame
       that the node forwards and 0 otherwise. It is 0 in the idle cycle after a response (the
       13th cycle of a send).
     - A cfg reset sets it to 0.
   * - ``cfg_out_data``
     - While the node sends no response, it repeats ``cfg_in_data`` of the cycle before, whether
       or not a frame is forwarded. It is 0x00 in the idle cycle after a response.
     - A cfg reset sets it to 0x00.
   * - ``scan_out``
     - Defined only in shift mode. With ``scan_en`` at 0 it is not defined, because the layout
       connects each output to the last flop of its chain.
     -

A frame is forwarded under the rules of Register ring, so a frame for node 0x42, or one that
arrives while a request is outstanding or a response is being sent, leaves ``cfg_out_frame`` at 0
while its bytes still appear on ``cfg_out_data`` one cycle later.

Shared resources
----------------

Where requests meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Resource
     - Outcome
   * - Capture memory
     - A capture write wins over a search read, which wins over a ring access. The ring waits for
       a free cycle, at most 3 cycles. A ring read of a word that the capture rewrites in the same
       block returns the old or the new word: the order is free.
   * - Prediction table
     - A handover read wins, and a ring access waits one cycle. A ring write of the entry that a
       handover reads in the same cycle follows the read, so the handover uses the old entry.
   * - Lag memory
     - The energy path wins on each port, and a ring access waits, at most 48 cycles. A ring
       read of a lag that is being updated returns the value before or after that block's update:
       the order is free. A ring write during a dwell may be lost or added to: software writes the
       lag memory only while the sequencer is idle.
   * - Tracking memory
     - The filter owns it during an update, an initialization or an adjustment, and a ring access
       waits until it ends, at most 256 cycles.
   * - NCO and replica contexts
     - A load wins over a write-back, which merges into the word's own update (see NCO). A
       strobe discards a posted load or write-back that no word has taken by edge t0 + 1, that is
       unless the taking word's carrier-0 sample appears on ``dmd_*`` at edge t0 + 6 or earlier.
   * - Correction queue
     - As in Correction words. A word presented on the port is never withdrawn.
   * - FIFO
     - At full the presented word is dropped and counted. At empty the core waits.
   * - Registers
     - In release 1.0 a ring write and the hardware's update of a status counter never meet,
       because status registers are read-only. From release 1.1 a write to ``DROPS`` or
       ``OVERRUNS`` meets the counts as Counter clears says, and from release 1.3 a write to
       ``STATUS`` meets a loss of continuity as Status clear says.

Figures of the sustained workload
---------------------------------

The testbench's workload run prints ``FIGURE search_cycles N`` (the largest ``SEARCH_CYCLES``
seen), ``FIGURE handover_cycles N`` (``HO_LATENCY``) and ``FIGURE dropped_samples N`` (samples sent
that never reached ``dmd_*``). The specification's limits are 4,352, 16 and 0.
