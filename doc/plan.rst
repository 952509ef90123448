======================Chivilcoy-TRK specification
=============================

Chivilcoy-TRK is the BOC tracking channel array of a multi-frequency GNSS
receiver in IHP SG13G2. It captures the samples of the front-end
digitizer, stores them in chunks of 256, replays every chunk to four
identical tracking partitions once per channel slot, and closes the
carrier, subcarrier and code loops of 32 channels in a measurement unit at
the top. The block is an east-west strip of about 7:1 between the
application processor subsystem (north) and the acquisition engine
(south), and runs at 137 MHz.

The ports, the registers and the outcome of every collision are given in
the Chivilcoy-TRK interface.


Levels and names
================

.. list-table::
   :header-rows: 1
   :widths: 12 14 22 36 16

   * - Level
     - Module
     - Instances
     - Memories
     - Own cells (estimate)
   * - top
     - ``trk_top``
     - one
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (sample buffer ``u_buffer``),
       ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (measurement store ``u_store``
       inside ``u_ctrl``)
     - 15,000
   * - partition
     - ``trk_part``
     - ``u_part0`` to ``u_part3``, west to east
     - two ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (codes, ``u_code0`` and
       ``u_code1``), one ``RM_IHPSG13_1P_64x64_c2_bm_bist`` (context,
       ``u_ctx``)
     - 17,000
   * - black box
     - ``afe_digitizer``
     - ``u_afe``
     -
     -

The own-cell column holds the first estimates. Synthesis at four samples a
cycle (``SAMPLES_PER_CYCLE`` = 4) measured 11,978 cells a partition and
20,358 of the top's own (32,336 unique), so the planned sizes are
corrected to 12,000 for the partition and 20,000 for the top's own logic;
the locked limits hold a ceiling at twice each planned size (24,000 and
40,000 cells).

The partition is hardened once and placed four times. Its RTL has no
parameter override and no per-instance strap. Every memory sits in a
wrapper (``sram_2p_256x32``, ``sram_1p_256x64``, ``sram_1p_64x64``) as the
instance ``u_mem``, and the wrapper registers the read data beside the
macro. Clock gates are ``sg13g2_slgcp_1`` behind ``clock_gate``, test clock
selection is behind ``clock_mux``, and synchronizers are ``sync_2ff`` (first
stage ``stage1_q``) and ``reset_sync``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Units
   * - top
     - ``smp_capture`` (DDR capture, packing, buffer writer), ``chunk_replay``
       (schedule, header, update window, chunk_cycles, forwarded samples),
       ``bcast_band``, ``dump_band_stage`` (one per partition), ``upd_band``,
       ``epoch_ctrl``, and the control cluster ``u_ctrl`` of module
       ``trk_ctrl`` with ``axi_slave``, ``reg_file``, ``dump_collect``,
       ``u_store``, ``meas_unit``, ``meas_stream`` and ``upd_tx``
   * - partition
     - ``slot_ctrl`` (schedule, context swap, updates), two ``lobe_nco``, two
       ``lobe_mixer``, two ``lobe_filter``, ``code_gen``, ``correlator``,
       ``dump_tx`` and ``upd_rx``

The package ``trk_pkg`` holds the sizes and the schedule.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Constant
     - Value
     - Meaning
   * - ``SAMPLES_PER_CYCLE``
     - 4
     - samples per cycle and lobe, accepted at 3 or 4
   * - ``CHUNK_SAMPLES``, ``CHUNK_WORDS``
     - 256, 64
     - samples and buffer words per chunk
   * - ``SLOTS``, ``PARTITIONS``, ``CHANNELS``
     - 8, 4, 32
     - channel = 8 x partition + slot
   * - ``HEADER_LEAD``
     - 16
     - cycles from the chunk header to slot 0's first data word
   * - ``SLOT_GAP``
     - 2
     - idle cycles between slots
   * - ``WRITEBACK_WAIT``
     - 16
     - cycles from slot 7's last data beat to the first update beat
   * - ``UPDATE_BUDGET``
     - 96
     - update beats per window
   * - ``UPDATE_DELAY_CHUNKS``
     - 8
     - N, chunks from an epoch chunk to the window that sends its loop
       updates

``EPOCH_MIN_CHUNKS`` and ``EPOCH_FORCE_CHUNKS`` hold the two epoch limits
of the interface specification (Epoch strobe). ``SAMPLES_PER_CYCLE`` is set
after the first synthesis to come nearest the cell estimates, and every
schedule below holds at both values.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 12 22 30 36

   * - Clock
     - Source
     - Period
     - Registers
   * - ``clk``
     - port ``clk``, west edge
     - 7.299 ns (137 MHz), 50 ns in shift and capture
     - everything not listed below, partitions included
   * - ``axi_clk``
     - port ``axi_clk``, west edge
     - 14.598 ns (68.5 MHz), rising edges aligned with every other rising
       edge of ``clk``
     - AXI4-Lite channel logic
   * - ``smp_clk``
     - digitizer pin ``u_afe/adc_clk``
     - 24.437 ns (40.92 MHz), asynchronous
     - DDR capture, packing, buffer write port

Setup is timed with 220 ps of uncertainty and hold with 50 ps, at the slow
corner (1.08 V, 125 C) with 5% OCV, and hold also at the fast corner.

``clk`` and ``axi_clk`` come from one source and are timed together as
related clocks. Every transfer between them is a level held for at least
one ``axi_clk`` period, so no logic depends on which ``clk`` edge is the
aligned one. ``smp_clk`` reaches ``clk`` only through the buffer's Gray-coded
chunk pointers and the capture status, each in a ``sync_2ff``. CTRL.afe_en
and CTRL.capture_en reach ``smp_clk`` through ``sync_2ff`` as well.

Register accesses cross from ``axi_clk`` to ``clk`` in a four-phase
handshake. The AXI side raises its request with address, data, strobes and
direction held. The core side performs the access once and raises its
acknowledge with read data and response held. The AXI side completes the
AXI response and drops the request, and the core side then drops the
acknowledge. Each side takes the other's reset through a two-flop
synchronizer whose assertion and release are both synchronous, and ignores
the handshake while its peer is in reset. Each side clears the registers
that its peer reads with a delayed copy of its reset, asserted 8 ``clk``
cycles (core side) or 4 ``axi_clk`` cycles (AXI side) after the reset input
falls, so the peer has stopped looking first. On the AXI side that is the
request and its copy of the core's reset alone. Every other register of the
slave, among them all that read the master's inputs, takes ``axi_rst_n`` at
once, because a master in reset changes its inputs between edges. The
request rises one ``axi_clk`` edge after the handshake, from a flag that
those registers set, so a reset that falls near the handshake's edge has
cleared the flag before the request reads it. The payload is loaded at the
handshake's edge and is read by the core side only while the request is
high. The core side starts an access while the second flop of its own
reset's delay shows the core up, and acknowledges it one cycle after
performing it only if the core is still out of reset then, which the
acknowledge register alone reads.

``rst_n`` resets the core domain, the partitions and, through a
``reset_sync`` on ``smp_clk``, the sample domain, so both halves of the
buffer's pointer pair are reset together. ``axi_rst_n`` resets the AXI
domain alone. Every reset is asserted asynchronously and released
synchronously. Each partition synchronizes ``rst_n`` again at its own edge,
so the reset wire along the strip is an asynchronous input with a bounded
delay. Capture enable is an enable, not a reset. What each reset does at
the ports is given in the interface specification (Resets).

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 60

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 0
     - 0
     - operation
   * - ``shift``
     - 1
     - 1
     - scan shift at 20 MHz, every register on ``clk``
   * - ``capture``
     - 1
     - 0
     - scan capture at 20 MHz, every register on ``clk``

With ``test_mode`` high, ``clock_mux`` puts the ``smp_clk`` and ``axi_clk``
registers on ``clk`` and the reset synchronizers are bypassed to ``rst_n``
or ``axi_rst_n``. ``scan_en`` drives the test enable of every clock gate.
The RTL's clock gates serve the large register groups that have an
enable, among them the datapath of an idle slot, the measurement unit
between epochs and the output registers of the memory wrappers. Release
1.2's top adds gates from synthesis for the smaller banks (see Power).


Data flow
=========

Capture and sample buffer
-------------------------

``smp_capture`` takes the digitizer's four DDR data pins. I is captured on
the falling edge of ``adc_clk`` and Q on the next rising edge, so a sample
is complete at a rising edge. Four samples are packed per word and written
to port A of the sample buffer at address {chunk slot[1:0], word[5:0]}, so
the buffer holds four chunks of 64 words.

The writer and the reader count chunks in 3-bit counters (``wr_count`` on
``smp_clk``, ``rd_count`` on ``clk``) that cross in Gray code. A chunk is
published by incrementing ``wr_count`` after its 64th word is written.
``rd_count`` is incremented when the replay has finished all eight slots of
the chunk. The buffer is full when ``wr_count`` less the synchronized
``rd_count`` is 4. One gap flag per buffer slot is written with the chunk
on ``smp_clk`` and read by the core only for a published chunk, qualified
by the synchronized pointer. The decision taken at each chunk boundary is
given in the interface specification (Samples and capture).

Replay and broadcast
--------------------

``chunk_replay`` waits for a published chunk, sends the chunk header and
reads the chunk eight times, once per slot. It reads one word per cycle at
``SAMPLES_PER_CYCLE`` = 4 and three words in four cycles (read, read, read,
idle) at 3. The words read for slot 0 also leave on the forwarded-sample
port.

The read address is registered into the buffer at edge t and the wrapper's
output register holds the word at t+1. Band registers follow at t+2, t+3
and t+4, and the partition's input register takes the beat at t+5, five
cycles after the read is issued. The t+4 stage is one register per
partition, and these equal registers are kept apart in synthesis. The
depth is the same to all four partitions, so all four see the same
``bcast_*`` values on every cycle, and ``trk_top`` asserts this on every
cycle outside reset. All four process the same slot at once, so slot ``s``
of partition ``k`` is channel 8k + s.

Epoch
-----

``epoch_ctrl`` registers ``epoch_in``, decides whether a strobe is accepted
or early, and marks the epoch chunk in its header and every beat. It forces
an epoch when no strobe has come in time. A pending strobe and a forced
epoch alike wait until ``updates_pending`` from the update sender falls, so
no epoch chunk is replayed before the last epoch's loop updates are sent.
Because ``updates_pending`` rises only after the measurement start at the
header of chunk E + 1, the next epoch is also held off from the header of
epoch chunk E until that header.
It counts chunk headers in CHUNK_COUNT and accumulates the gap flags of the
integration. At the header of chunk E + 1 it starts the measurement unit on
epoch chunk E with the tag, the integration length and the untimed, short
and gap flags. The rules are given in the interface specification (Epoch
strobe). Every channel thus integrates over whole chunks (159 or 160 per
epoch at 1 kHz) and dumps at the same sample boundary.

Partition datapath
------------------

For each slot the partition loads the slot's context, runs the slot's data
beats through the datapath and writes the context back. Lanes ``k`` = 0 to
P - 1 of a cycle take the word's samples in order, where P is
``SAMPLES_PER_CYCLE``. At P = 3 a 4-to-3 gearbox regroups the 256 samples
into 85 groups of 3 and a last group of 1. In the last group the missing
lanes contribute nothing, and the NCOs and the code phase advance by one
sample.

*Lobe NCOs and mixers.* Two NCOs run for each slot, the upper one (rate
W6[31:0], phase W4[31:0]) and the lower one (rate W6[63:32], phase
W4[63:32]), all 32 bits.
Lane k uses the phase ``phase + k x rate`` modulo 2^32, and after the cycle
the phase advances by ``P x rate``. The top three bits of a lane's phase
index the tables below. The mixer multiplies by e^(-j phase) as
``mI = I x cos + Q x sin`` and ``mQ = Q x cos - I x sin``, so that
``|m|`` is at most 24.

.. list-table::
   :header-rows: 1

   * - Index
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - cos
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1
     - 1
     - 2
   * - sin
     - 1
     - 2
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1

*Lobe filters.* For each lobe and each of I and Q, the lanes' products are
summed into a block sum B (``|B|`` at most 24P) and filtered by
``y = y + ((B - y) >>> 1)``, where ``>>>`` is an arithmetic shift that
rounds down. The new ``y`` is both the output for the cycle and the new
state, a 9-bit two's complement value. The states are kept in the context
between chunks and are 0 after a channel start.

*Code generator.* The code phase ``p = {chip[11:0], frac[31:0]}`` is 44 bits
(W5[43:0]) and the rate ``r`` (W7[31:0]) is in chips per sample with 2^32
for one chip. The code length is ``Lc = W7[43:32] + 1`` chips (1 to 4,096),
and ``p`` stays in [0, Lc). Lane k's prompt point is ``p_k = p + k x r``.
The early tap is chip ``floor(p_k + 1/4) mod Lc``, the prompt tap
``floor(p_k) mod Lc`` and the late tap ``floor(p_k - 1/4) mod Lc``, where a
quarter chip is 2^30. After the cycle ``p = (p + P x r) mod Lc``. Chip
``i`` is bit i[5:0] of code word i[11:6], and a bit of 0 stands for +1 and
1 for -1. Each tap's ``c_sum`` is the sum of its chips over the lanes (-P to
P). The code rate must stay below a quarter chip per sample.

*Code words.* Before a slot starts, the three consecutive code words that
hold its taps are read into registers: the word of the late tap's first
chip and the next two in code order, where word 0 follows word
(Lc - 1) >> 6. Nothing is fetched while the slot runs. Within one chunk the
taps move by less than 64 chips and spread over half a chip, so they touch
at most 66 chips, which three words always cover, even where the code's
last word is short. Each enabled slot thus reads its code memory three
times per chunk.

*Correlator.* Twelve 20-bit signed accumulators are indexed by
``a = lobe x 6 + tap x 2 + iq`` (lobe 0 upper and 1 lower, tap 0 early, 1
prompt and 2 late, iq 0 for I and 1 for Q). Each cycle
``acc = sat20(acc + y x c_sum)`` with the lobe's filtered I or Q and the
tap's ``c_sum``. ``sat20`` clamps to [-524,288, 524,287] and sets the
sticky flag ``sat[a]`` when it clamps. The add, with its clear and its
context load, is one cycle: on a slot's first data cycle
``acc = sat20(base + product)``, with base 0 in an epoch chunk and the
context's accumulator otherwise. The lane sums ahead of the add are
pipelined separately.

*Slot enable.* Eight enable flops (reset to 0) are written by update kind
4. The datapath registers of a disabled slot are clock-gated for the slot,
and its context is neither written back nor dumped.

Context
-------

The 64x64 context memory holds eight words per slot at address
slot x 8 + word.

.. list-table::
   :header-rows: 1
   :widths: 10 62 28

   * - Word
     - Bits
     - Written by
   * - W0
     - [19:0] acc0, [39:20] acc1, [59:40] acc2, [63:60] sat[3:0]
     - write-back
   * - W1
     - acc3, acc4, acc5, [63:60] sat[7:4]
     - write-back
   * - W2
     - acc6, acc7, acc8, [63:60] sat[11:8]
     - write-back
   * - W3
     - acc9, acc10, acc11, [63:60] 0
     - write-back
   * - W4
     - [31:0] upper phase, [63:32] lower phase
     - write-back
   * - W5
     - [43:0] code phase, [52:44] upper filter I, [61:53] upper filter Q,
       [63:62] 0
     - write-back
   * - W6
     - [31:0] upper rate, [63:32] lower rate
     - updates only
   * - W7
     - [31:0] code rate, [43:32] code length - 1, [44] 0, [53:45] lower
       filter I, [62:54] lower filter Q, [63] 0
     - updates [43:0], write-back [62:45]

The write-back writes W0 to W5 whole and W7[62:45] through the memory's bit
mask, and never W6 or W7[43:0], so it cannot overwrite an update. Shadow
registers hold the next slot's context, read during the current slot, and
the last slot's results, written back during the current slot. Slot 0's
context and code words are read after the chunk header, in the
``HEADER_LEAD`` cycles before its first data word, and those of slot s + 1
during slot s. Slot 7's write-back ends 10 cycles after slot 7's last data
beat is in the partition's input register, well inside ``WRITEBACK_WAIT``.

Codes
-----

Each code memory holds four codes of up to 4,096 chips as 64 words of 64
chips. ``u_code0`` holds the codes of slots 0, 2, 4 and 6 and ``u_code1``
those of slots 1, 3, 5 and 7, at address {slot[2:1], word[5:0]}. Codes are
loaded by software through the update bus.

Dumps and the dump link
-----------------------

In an epoch chunk every enabled slot dumps the accumulators and sticky
flags that it loaded from the context at the slot's start, which are the
finished integration, and integration restarts from zero with the flags
cleared. ``dump_tx`` holds one record of five words. The word format is in
the interface specification (Dump link).

The dump link is one 64-bit pipeline along the band from east to west.
Band stage ``k`` has an output register toward stage k - 1 (stage 0 feeds
the collector), a two-word holding buffer for partition ``k``'s words and a
registered ``dump_ready`` to partition ``k``, high when the holding buffer
has room. Each cycle the stage forwards the upstream word if there is one,
and otherwise the oldest held word of its partition, with ``k`` written into
bits [63:62]. No ready signal crosses the strip.

Measurement store
-----------------

``dump_collect`` accepts every word of the link and writes it to store word
8 x (8 x partition + slot) + word index, word 4 through the low half of the
memory's bit mask only. It has priority on the store,
CH_STAT reads have the lowest, and the measurement unit and the update
sender take the cycles in between. Channel c owns words 8c to 8c + 7.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Word
     - Content
   * - 0 to 3
     - the last dump as received (payload in [55:0])
   * - 4
     - [31:0] the last dump's word 4 as received (payload bits 224 to 255),
       [63:32] the filtered disagreement ``dis`` (signed)
   * - 5
     - [31:0] carrier frequency state f_c, [63:32] carrier rate r_c last
       computed
   * - 6
     - [31:0] code frequency state f_k, [47:32] steps S (signed), [63:48]
       es_prev (signed), the e_s of the last record whose loops ran
   * - 7
     - [31:0] code rate r_k last computed, [63:32] resolved delay of the
       last record

The fresh flags are not in the store. They sit in a 32-bit register, one
bit per channel, beside the active bitmap.

Measurement unit
----------------

``meas_unit`` processes epoch chunk E from the header of chunk E + 1,
when every dump is in. Its measured set is a snapshot of the active bitmap
taken when the header of chunk E was sent, and the unit works through that
set in channel order. A channel started after that header has no record
for E. The unit has one shared datapath with a CORDIC, a serial divider and
one multiplier. Products are taken at full width before a shift, and
``>>>`` is an arithmetic shift that rounds down. For each channel:

1. CORDIC vectoring of the early, prompt and late pairs of both lobes (UE,
   UP, UL, LE, LP, LL), where the pair of lobe l and tap t is I = acc(6l +
   2t) and Q = acc(6l + 2t + 1), 20-bit signed values. Start with
   ``X = I <<< 2``, ``Y = Q <<< 2`` (26-bit signed) and ``z = 0``. If
   ``X < 0``, negate X and Y and set ``z = 0x8000``. For i = 0 to 13, if
   ``Y >= 0`` then ``X, Y, z = X + (Y >>> i), Y - (X >>> i), z + atan[i]``,
   else ``X, Y, z = X - (Y >>> i), Y + (X >>> i), z - atan[i]``, all three
   updated together and z modulo 2^16, with
   atan = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1].
   The magnitude is ``M = X >>> 2`` (unsigned, the CORDIC gain of 1.6468 is
   kept) and the angle is z, a 16-bit binary angle with 2^16 for one cycle.
2. The envelopes are ``E = M(UE) + M(LE)`` and ``L = M(UL) + M(LL)``, 24 bits
   unsigned. The code discriminator is
   ``D = trunc((E - L) x 2^15 / (E + L))`` clamped to [-32768, 32767], and
   0 when ``E + L`` is 0. It is a restoring division of ``|E - L| x 2^15``
   by ``E + L`` with 16 quotient bits, and the sign applied after.
3. With ``thU = angle(UP)`` and ``thL = angle(LP)``, the carrier phase error
   is ``e_c = ((thU + thL) mod 2^16 as signed 16) >>> 1`` and the
   subcarrier phase error is ``e_s = (thU - thL) mod 2^16 as signed 16``.
4. The envelope delay, in the units of ``e_s``, is
   ``d_env = ((D x DELAY_SCALE) >>> 8) - GROUP_DELAY``.
5. The lobe phases repeat when the subcarrier moves by half its period
   together with half a carrier cycle, so ``e_s`` is ambiguous by whole
   cycles of a lobe phase (2^16). The unit keeps two values of loop state
   for this, the count S of such cycles (``steps``, 16-bit signed,
   wrapping) and ``es_prev``, the ``e_s`` of the last record whose loops
   ran (16-bit signed). It takes three steps in order.

   a. Unwrap. With ``u = e_s - es_prev`` as a 17-bit signed difference, S
      decreases by 1 when u > 32768 and increases by 1 when u < -32768.
      This follows ``e_s`` through its wrap while the code loop moves the
      replica by less than half a lobe cycle per epoch.
   b. Compare. The resolved delay error is ``t = e_s + S x 65536`` (32-bit
      signed), and ``diff = d_env - t``. The disagreement is filtered over
      records, ``dis = dis + ((diff - dis) >>> 2)`` with a 33-bit
      difference, and the new ``dis`` is compared. The step is ``n = 0``
      for -32768 <= dis <= 32768, a quarter of a subcarrier period either
      way, and ``n = (dis + 32768) >>> 16`` otherwise, in which case
      ``dis`` is cleared. S increases by n, and the record's step flag is
      set when n is not 0.
   c. Results. With the new S, ``resolved = e_s + S x 65536`` (32 bits),
      ``e_code`` is the same sum clamped to 16-bit signed, and ``es_prev``
      takes ``e_s``.

   No step is sent to the partitions, because a whole-cycle step of a lobe
   NCO changes nothing there.
6. The loops run, modulo 2^32 in signed 32-bit arithmetic::

      f_c = f_c + ((e_c x KC2) >>> 8)
      r_c = f_c + ((e_c x KC1) >>> 4)
      f_k = f_k + ((e_code x KK2) >>> 12)
      r_k = f_k + ((e_code x KK1) >>> 8)

   and a loop update of three kind-1 beats is queued for the window after
   chunk E + N. The update's beats carry the upper rate ``r_c + r_s``, the
   lower rate ``r_c - r_s`` and the code rate ``r_k``, with
   ``r_s = r_k x SC_RATIO`` formed when the update is sent.
7. The record is pushed to the stream, and store words 5 to 7 are written
   back.

Steps 5 and 6, and the store writes of step 7, apply only to a record whose
loops run. A record that is short, gap or fresh skips them: n is 0, the
step flag is clear, S, ``es_prev``, the loop state and the rates stay as
they were, and no loop update is queued. Its resolved delay
``e_s + S x 65536`` with the unchanged S is still reported through
CH_STAT_RESOLVED, and it writes only that field (word 7 [63:32]) and
``dis`` (word 4 [63:32]) to the store. ``dis`` keeps its value, except in
the record that clears the channel's fresh flag, which sets it to 0. An
``e_s`` or ``d_env`` from a short integration thus never enters the unwrap
or the filter, and every channel start begins from ``dis`` = 0, because
the loops of a started channel never run before its fresh flag is
cleared.

A channel that is started or stopped after the snapshot and before its
record is made still gets a record from its dump, flagged fresh with the
loops skipped. That record writes none of the channel's store words and
leaves its fresh flag as the start set it, because the start owns the
channel's loop state.

A single record is too noisy to decide a step. At 40 dB-Hz ``diff``
spreads by about 12,600 (one standard deviation) around an aligned
channel at a DELAY_SCALE of 768, and comparing each record alone stepped
3.8% of aligned records. The filter's gain of 1/4 narrows the spread to
0.38 of a record's. DELAY_SCALE is raised to 1280 (below), because the
envelope discriminator flattens beyond a quarter chip and its mean
reading half a period early lies inside the threshold at 768. The 16-bit
clamp of ``e_code`` bounds the code loop's correction to 0.114 chip an
epoch at the default KK1, so a held rate after a skipped record moves
the replica by at most 0.227 chip before the next unwrap, less than half
a lobe cycle (0.25 chip).

The reference model's loop study gives these figures, with 32 channels
a run started within 0.1 chip and 15 Hz, or half a subcarrier period off
(16 early and 16 late a run, 24 epochs, epochs counted from the start).
Beside the rule above it runs a third rule that was studied for review
finding R1 and not taken, which counts a wrap of ``e_s`` only when it
moves S toward 0.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Case
     - This rule
     - Unwrap toward S = 0 only (not taken)
   * - aligned, 40 dB-Hz, step flags
     - 48 in 6,336 records (0.76%)
     - 6 in 6,336 records (0.095%)
   * - aligned, 42 dB-Hz, step flags
     - 5 in 6,336 records (0.08%)
     - 2 in 6,336 records (0.03%)
   * - half a period late, 40 to 50 dB-Hz
     - 127 of 128 step by epoch 6
     - all 128 step by epoch 7
   * - half a period early, 50 dB-Hz
     - all 32 step by epoch 8
     - all 32 step by epoch 8
   * - half a period early, 46 dB-Hz
     - 29 of 32 step by epoch 12, all 32 within 0.25 chip from epoch 20
     - all 32 step by epoch 14
   * - half a period early, 42 dB-Hz
     - 25 of 32 step within 24 epochs, 3 the wrong way
     - 25 of 32 step within 24 epochs
   * - half a period early, 40 dB-Hz
     - 25 of 32 step within 24 epochs, 7 the wrong way
     - 20 of 32 step within 24 epochs, 1 the wrong way
   * - largest move of a replica between epoch chunks
     - 0.167 chip
     - 0.137 chip

Neither rule keeps step flags of aligned channels below 0.1% of records
at 40 dB-Hz and steps every early start at 40 and 42 dB-Hz. Most flags of
aligned channels at 40 dB-Hz under this rule (43 of the 48) return S to
0. There ``e_s`` of an aligned channel jumps by more than half a lobe
cycle between records (78 of the 6,336 records), and the unwrap counts a
cycle that is not there. The filter takes three records to step it back,
during which the code loop pulls the replica up to about 0.34 chip the
wrong way. The third rule removes those flags, but early starts remain
unresolved. Before its step the filtered disagreement of a channel half a
period early averages -8,515 at 40 dB-Hz against a spread of 37,687,
-27,027 at 46 dB-Hz and -47,299 at 50 dB-Hz, because the noise
compresses the normalized envelope difference and the code loop,
following ``e_s``, holds the replica near the false lock point 0.57 chip
early, where the envelope differs little from its reading at alignment.
Such a channel tracks the false lock until the noise carries ``dis`` over
the threshold.

The unit takes at most 200 cycles per channel, which the update delay N
below depends on.

Loop settings
-------------

The gains and scales are registers. Their reset values are given in the
interface specification (Registers), and software writes the values below,
which the reference model derives from its own runs, before it starts a
channel.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Register
     - Value
     - Origin
   * - KC1, KC2
     - 10, 8
     - carrier loop gains of 0.4 (proportional) and 0.02 (integral) per
       epoch of 160 chunks
   * - KK1, KK2
     - 93, 37
     - code loop gains of 0.4 and 0.01 per epoch
   * - DELAY_SCALE
     - 1280
     - five times D, so that the filtered disagreement of a channel half a
       subcarrier period early passes the threshold at 50 dB-Hz and in
       most runs at 46 dB-Hz
   * - GROUP_DELAY
     - -18,686
     - makes ``d_env`` equal ``e_s`` at code alignment, where the lobe
       filter's delay of one cycle offsets D
   * - SC_RATIO
     - 1
     - BOC(1,1)

Updates and windows
-------------------

All update traffic, loop rates and software requests alike, goes out in
windows. A window opens after slot 7's write-back, at the cycle given in
the chunk schedule below, or whenever the replay is idle. It closes when
the queue is empty or the next request would exceed ``UPDATE_BUDGET``
beats. When no chunk waits once the budget is used up, the window goes on
as an idle window and sends the requests that did not fit, and
chunk_cycles runs until it closes. A window opened while the replay was
idle closes as soon as a chunk waits and no request is in progress. A
software request begins only from the update sender's idle state, so each
takes one cycle beyond its beats. The next chunk header is sent one
cycle after the update sender's ``window_done`` is seen with a chunk
waiting. The order inside a chunk's tail is therefore slot 7's write-back,
the updates, then slot 0's context and code reads for the next chunk, then
its replay. Each partition writes every update word straight into its
memory, so the bus needs no flow control, and every update takes effect at
a known chunk, which the model matches.

The update bus has three register stages fewer than the broadcast from the
replay to the partitions. The window's timing in the replay thus puts
every update beat on a partition's port after slot 7's write-back has
ended and no later than the cycle that carries the next chunk header.

The loop updates of epoch E are due in the window after chunk E + N, and
sending them is the release that a pending strobe or a forced epoch waits
for. A channel start is one request that writes the context words and the
slot enable, sets the loop state (S and ``es_prev`` to 0) and the fresh and
active bits, and cancels a pending loop update of the channel. Its lobe
phases are derived from the code phase, so that a sine-phased BOC signal
gives the same ``e_s`` at code alignment at every fraction of a chip. The
values are given in the interface specification (Channel control).

Measurement stream and registers
--------------------------------

``meas_stream`` sends one nine-beat record per channel of the measured set
through a FIFO, and loop processing never waits for it.
``axi_slave`` (``axi_clk``) decodes the 16-bit address space and passes one
request at a time to ``reg_file`` (``clk``). ``irq`` is a registered level.

Control cluster
---------------

``trk_top`` holds the chunk path, the band and the epoch control, and
instantiates ``u_ctrl`` of module ``trk_ctrl`` with these ports besides
``s_axi_*``, ``meas_*`` and ``irq``, which are the top's own.

.. list-table::
   :header-rows: 1
   :widths: 36 8 56

   * - Port
     - Dir
     - Meaning
   * - ``clk``
     - in
     - core clock
   * - ``axi_clk``
     - in
     - AXI clock after the top's ``clock_mux`` (``clk`` in shift)
   * - ``rst_n``, ``axi_rst_n``
     - in
     - raw reset ports
   * - ``core_rst_n``
     - in
     - the top's synchronized core reset
   * - ``test_mode``, ``scan_en``
     - in
     - test controls
   * - ``dump_link_valid``, ``dump_link_data[63:0]``
     - in
     - from band stage 0, partition number in [63:62], always accepted
   * - ``upd_valid[3:0]``, ``upd_data[63:0]``
     - out
     - to the band's update pipeline, one valid per partition
   * - ``window_open``
     - in
     - level, an update window is open
   * - ``window_after_chunk``
     - in
     - pulse as a window opens after a chunk's write-back wait
   * - ``window_chunk[31:0]``
     - in
     - number of that chunk, valid with the pulse
   * - ``chunk_waiting``
     - in
     - level, a published chunk waits for the window to close
   * - ``window_done``
     - out
     - level, nothing more will be sent in this window (queue empty,
       budget spent, or in an idle window a chunk waiting and no request
       in progress)
   * - ``meas_start``
     - in
     - pulse at the header of chunk E + 1 for epoch chunk E
   * - ``meas_tag[31:0]``, ``meas_length[7:0]``, ``meas_untimed``,
       ``meas_short``, ``meas_gap``
     - in
     - epoch information, valid with ``meas_start``
   * - ``updates_pending``
     - out
     - level, loop updates of the last epoch not yet released
   * - ``chunk_count[31:0]``, ``epoch_tag[31:0]``, ``early_count[15:0]``,
       ``gap_count[15:0]``, ``perf_chunk_cycles[15:0]``, ``capture_active``
     - in
     - status for the registers
   * - ``early_event``, ``forced_event``, ``gap_event``
     - in
     - one-cycle pulses for IRQ_STATUS
   * - ``afe_en``, ``capture_en``
     - out
     - CTRL bits on ``clk``
   * - ``early_clear``, ``gap_clear``, ``perf_clear``
     - out
     - one-cycle pulses on a write to those registers


Sizes and margins
=================

The figures in this section are printed by ``doc/calc/budgets.py``, and the
memory figures by ``doc/calc/sram_timing.py``, which reads the kit's
Liberty.

Chunk schedule
--------------

Data beats are counted from the chunk header at the partitions' input
registers. Slot s starts at cycle ``HEADER_LEAD`` + s x (data cycles +
``SLOT_GAP``), and at P = 4 word w of slot s arrives at cycle 16 + 66s + w.
At P = 3 the 64 words take 85 cycles in the pattern of three reads and an
idle cycle, and the datapath takes 86 cycles for the 86 sample groups.

The window and chunk_cycles are counted in the replay, from the cycle in
which it issues a chunk's header. chunk_cycles runs to the end of the
chunk's update window, the earliest cycle at which the next header can be
issued, and PERF_CHUNK_CYCLES holds the largest value seen. A beat passes
seven register edges from the replay's schedule counter to a partition's
input register and an update beat four, so the window opens three cycles
later in the replay than ``WRITEBACK_WAIT`` alone would give. With nothing
to send, the next header follows five cycles after the window opens, since
the registered window opening, the end of the budget phase and the
registered ``window_done`` follow one another, or six in the window that
makes an epoch's release, which takes one cycle even with no loop update.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * -
     - P = 4
     - P = 3
   * - slot length (data cycles + ``SLOT_GAP``)
     - 64 + 2 = 66
     - 86 + 2 = 88
   * - slot 7 data beats at the partitions
     - 478 to 541
     - 632 to 717
   * - slot 7 write-back ends at the partitions
     - 551
     - 727
   * - update window opens in the replay
     - 561
     - 737
   * - chunk_cycles with an empty window
     - 566
     - 742
   * - chunk_cycles with an empty window that makes an epoch's release
     - 567
     - 743
   * - chunk_cycles with 96 beats back to back (+ ``UPDATE_BUDGET``)
     - 662
     - 838
   * - chunk period, 256 x 24.437 ns / 7.299 ns
     - 857
     - 857
   * - margin
     - 195
     - 19

Both stay within the specification's limit of 857 cycles, so the replay
keeps up with the digitizer and the buffer holds at most one waiting
chunk. The 19 cycles at P = 3 cover the pointer synchronizer (about three
cycles) and a software request of up to 15 beats, which takes 16 cycles,
that an idle window finishes before a waiting chunk starts. A start of 17
beats sent there holds the next header up to two cycles longer, which the
next chunk's margin takes up. The update sender decides the
release and reads the loop updates from the measurement store after the
window opens, so a window that carries them lasts longer than its beats.
PERF_CHUNK_CYCLES and the testbench's ``FIGURE chunk_cycles`` show the
value that occurs.

Update budget and N
-------------------

A loop update is three beats, so the 32 channels of an epoch need 96 beats,
exactly one window's budget. A channel start takes 17 beats (eight
two-beat context words and an enable) and a code word 2. In the window
that carries an epoch's loop updates, software requests therefore wait one
chunk.

The measurement unit starts at the header of chunk E + 1 and must finish
before the window after chunk E + N opens. That interval is N - 1 chunk
periods plus the window's offset in its chunk, both counted in the
replay.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * -
     - P = 4
     - P = 3
   * - header of E + 1 to the window after E + 8, 7 x 857.1 + offset
     - 6,561
     - 6,737
   * - 32 channels at 200 cycles
     - 6,400
     - 6,400
   * - left for the unit's start and its waits on the store
     - 161
     - 337

N = 7 would leave 5,704 cycles at P = 4, which is too few, so N is 8. The
unit takes 139 cycles a channel on the RTL (about 141 with a channel start
in the same window), 4,450 cycles for 32 channels with every loop running,
so it ends about 5.2 chunks after it starts. Every dump of epoch chunk E is in the store long before the header of
E + 1, because slot 7's dump leaves at about cycle 480 and the link
delivers it within the wait derived next.

Dump link wait
--------------

At a slot start in an epoch chunk all four partitions offer a record at
once, 20 words in all. Stage 0 forwards up to 15 upstream words ahead of
its own partition's, so partition 0's last word leaves its stage within 20
cycles of its first offer, plus the few cycles of the stages' pipeline. A
slot lasts 66 cycles (88 at P = 3), so the partition's single record buffer
is empty long before the next slot dumps, and the link is busy for 30% of
the cycles at most. The stage holds two words because its ready is
registered and a word can already be under way when ready falls. The
testbench's sustained workload dumps all 32 channels at every epoch.

Accumulator scaling and overflow
--------------------------------

Per cycle ``|y|`` is at most 24P and ``|c_sum|`` at most P, so a product is
at most 384 at P = 4 and a slot adds at most 24,576 per chunk. A coherent
full-scale input therefore reaches the 20-bit limit after 21 chunks, and
the accumulator then saturates and sets its sticky flag, which travels in
the dump and as the record's saturated flag.

Real inputs are noise with a weak signal. With independent noise of
standard deviation σ (in LSB) on I and Q, a mixer output has variance 5σ²
and a block sum 20σ² at P = 4. The filter's gain at DC is 1 and
``|c_sum|`` is 4 except near chip edges, so after 160 chunks (10,240
cycles) an accumulator's standard deviation is 4 x sqrt(20 x 10,240) x σ =
1,810σ (1,358σ at P = 3). The range covers 290/σ standard deviations, 97 at
σ = 3 LSB, while a signal at 50 dB-Hz adds a coherent mean of about 14.
Saturation thus marks an interferer or a stuck input, and the sticky flags
report it.

Lobe filter
-----------

The filter is the block sum of P lane products followed by a first-order
section with its pole at 1/2 on the block rate and a gain of 1 at DC. Its
four 9-bit states take 36 of the bits that the context words leave beside
the datapath's and the updates' fields, and ``|y|`` at most 96 fits in 9
bits. The other lobe lies 2 x f_sc away (2.046 MHz for BOC(1,1)). The
reference model gives these figures.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Gain at the other lobe, 2.046 MHz
     - P = 4
     - P = 3
   * - block sum
     - -0.54 dB
     - -0.29 dB
   * - first-order section
     - -5.76 dB
     - -4.23 dB
   * - whole filter
     - -6.30 dB
     - -4.52 dB

The filter's group delay is one cycle, 4 samples at P = 4 and 3 at P = 3,
since the block sum is matched on the code taps. GROUP_DELAY takes this
delay, together with the discriminator's reading at alignment, in the
units of ``e_s``, so that the measurement unit compares like with like
(Loop settings).

Band track count
----------------

The band runs along the north edge above the partitions. Its height comes
from the signals that pass its west end, on Metal3 and Metal5, the only
east-west signal layers there, each with a 0.42 um pitch, at no more than
50% use.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Signals at the band's west end
     - Count
   * - broadcast
     - 40
   * - dump link, data and valid
     - 65
   * - update bus, data and four valids
     - 68
   * - core reset
     - 1
   * - scan chains out and back, ``scan_en``, ``test_mode``
     - 18
   * - clock trunk
     - 1
   * - total
     - 193

At 50% use the 193 signals need 386 tracks, 193 on each layer, which is 81
um of height. The floorplan gives the band 35 rows, 132.3 um, near the
first estimate of 130 um, where they use 31% of the tracks, so that the
band's own cells (about 1,350 registers of
the broadcast, dump and update stages, roughly 20 um of full rows along the
strip) can use the rest of Metal3 and the grid can place its Metal5 straps.
The top's global route shows whether the band can shrink before RTL
freeze.

Memory timing and clock advance
-------------------------------

The kit's slow Liberty gives these figures for the three memory types, at
0.107 ns clock slew, 0.062 ns data slew and 10 fF on the outputs.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Slow corner (ns)
     - 1P 256x64
     - 1P 64x64
     - 2P 256x32
   * - hold, address
     - 0.89
     - 0.89
     - 0.89
   * - hold, data and bit mask
     - 1.03
     - 1.03
     - 1.02
   * - hold, enables
     - 0.45
     - 0.45
     - 0.45
   * - setup, address / data / enables
     - -0.64 / -0.81 / 0.41
     - -0.64 / -0.81 / 0.41
     - -0.64 / -0.84 / 0.41
   * - clock to output
     - 5.22
     - 5.22
     - 5.32

The flop that launches into a memory has a least clock-to-output of 0.28
ns at slow (0.13 ns at fast), 0.27 ns after the early derate. With the hold
uncertainty of 0.05 ns, a memory clocked with its neighbours misses hold by
0.81 ns on data and mask pins, 0.67 ns on address pins and 0.23 ns on
enables. Every memory is therefore clocked 0.6 to 0.8 ns ahead of the
registers around it, and the data and mask pins that remain short get
delay cells. At the fast corner the need falls to 0.33 ns (0.40 ns of hold)
while an advance built from the same buffers falls to about 0.3 ns, so a
few pins may need delay cells there too. The hold report after the clock
tree lists them per memory.

The advance costs the write side little, since address and data have
negative setup and an enable with 0.41 ns of setup still leaves about 5.5
ns for logic. On the read side the clock-to-output of 5.3 ns, 5.6 ns after
the late derate, leaves 1.7 ns of the 7.3 ns period and about 1.2 ns after
a register's setup and the uncertainty, too little for logic or a long
wire. Every memory output is therefore registered beside the macro, and
the advance adds its 0.6 to 0.8 ns to that path's slack.

The sample buffer's write port is the exception. It stays on the short
sample-clock tree without an advance, and its 40 address and data inputs
get about 0.8 ns of delay cells each, which the 24.4 ns period easily
carries.

DDR capture window
------------------

The digitizer's data change 2.0 to 6.5 ns after each edge of ``adc_clk`` at
its pins, so a value is stable from 6.5 ns after its launching edge to 2.0
ns after the next edge, half a period (12.22 ns) later. Let L be the
capture tree's latency from the digitizer's clock pin to the capture
flops, including the inverter of the falling-edge flops, and d the data
wire's delay.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Margin before the flop's own setup or hold and the uncertainty
   * - setup
     - 12.22 + L - 6.5 - d = 5.72 + L - d
   * - hold
     - 2.0 - L + d

The latency thus eats only the hold margin. With the flops' negative hold
and 0.05 ns of uncertainty, the hold margin stays positive up to a latency
of about 1.9 ns plus the data wire's delay. The planned tree of one or two
buffer levels from the digitizer's pin to the capture flops and the
buffer's write port stays under 1 ns. The digitizer's Liberty
carries the whole 2.0 to 6.5 ns window at every corner, so the same margins
are checked at slow and fast.

Outline and utilization
-----------------------

Utilization is the standard-cell area after scan insertion and before the
clock tree, without fill or tap cells, over the core area less the macro
footprints, as placement density is quoted for a macro-heavy block. The
floorplan script also prints the tools' figure, which counts macros as
cells.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Partition
     - Estimate
   * - outline
     - 1,150 x 765 um, 0.880 mm2
   * - memories, 2 x 784.48 x 118.78 + 784.48 x 64.36 um
     - 236,850 um2
   * - standard cells at 54%
     - 347,200 um2
   * - tools' figure at the same outline
     - 66.4%
   * - east column beside the 784.5 um memories
     - 366 um
   * - memory column height
     - 301.9 um of 765 um

The estimate gives a strip of the west zone (1,300 um), four partitions
and three channels of at most 40 um, 6,020 um in all, plus the edge
margins, about 6.1 mm. Its height is the partitions' 765 um, the band's
130 um and the edge margins, about 0.91 mm.

The outline was fixed at RTL freeze from the partition's measured cell
area. After scan insertion its standard cells take 264,790 um2 (11,978
cells), and the memories 236,850 um2. At 54% the core less the memories is
490,352 um2, so the core is 727,202 um2. The memory column takes 799.5 um
of the width (784.48 um of memory and the 15 um halo). The east column is
280 um, where the 179 signal ports sit on the north face at a pitch of
1.44 um (three Metal4 tracks) with 10 um to each end. The core is then
1,079.52 um wide, and the height of 673.6 um rounds to 178 rows of
3.78 um.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Partition at RTL freeze
     - Value
     - Estimate
   * - core
     - 1,079.52 x 672.84 um, 726,344 um2
     - 0.880 mm2 die
   * - die (core and margins of 2.4 um and 3.78 um)
     - 1,084.32 x 680.40 um, 737,771 um2
     - 1,150 x 765 um
   * - standard cells after scan over the core less the memories
     - 54.1%
     - 54%
   * - tools' figure, counting the memories as cells
     - 69.1%
     - 66.4%

The top's height is the partition's 680.40 um under the band's 35 rows
(132.30 um), with the core's margins of 3.78 um, so 820.26 um. Its width
is the west zone and the four partitions with channels of 20.16 um. The
west zone keeps the 1.25 mm2 that it had before freeze, so ``u_part0``
starts at 1,538.40 um.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Top at RTL freeze
     - Value
   * - die
     - 5,938.56 x 820.26 um, 4,871,163 um2 (7.2:1)
   * - core
     - 5,933.76 x 812.70 um
   * - partitions (x of the west edge)
     - 1,538.40, 2,642.88, 3,747.36 and 4,851.84 um, on the south edge
       of the core
   * - channels between partitions
     - 20.16 um
   * - band
     - rows from 684.18 to 816.48 um

A first derivation kept the estimate's east column of 347.7 um and gave a
partition of 1,152.00 x 642.60 um and a strip of 6,283.68 x 782.46 um
(8.0:1). The ports need only 256 um of the column, so it was narrowed to
bring the strip nearer the required 7:1. With the first derivation's
height, a west zone of the estimate's 1,382.4 um held about 0.18 mm2 less
than before freeze, the top's logic spilled into the band over
``u_part0``, and global routing overflowed in 58 places. The zone's area
is therefore kept.


Floorplan
=========

West zone
---------

The digitizer sits at the west edge, centred on the strip's height, in a
40 um halo free of cells and with routing blockages over it on every layer.
Its AVDD and AVSS arrive on TopMetal2 straps from the west edge, and no
digital grid crosses it. The RF ports ``rf_in_p`` and ``rf_in_n`` face its
west pins. The capture logic sits just east of the halo at the digitizer's
east face. East of the halo the sample buffer lies on the south edge with
its pins facing north, and the measurement store lies under the band with
its pins facing south. One field of rows between them holds the capture,
replay and control logic, with the measurement unit, dump collector and
update sender towards the band's west end. The store was first planned
halfway up the zone, but the measurement unit was then placed on both sides
of it, and its wires overflowed the few vertical tracks over the memory.
The forwarded-sample ports sit on the south edge beside the buffer. ``clk``,
``axi_clk`` and the resets enter on the west edge south of the digitizer.
The AXI slave sits in the north-west corner above the halo, next to its
ports on the north edge. No macro lies across the band's exit.

Band and partitions
-------------------

The band runs along the north edge at the height derived above, with band
stage ``k`` held above partition ``k``'s east column. The four partitions
sit in a row south of the band at the positions given above, all in the
same orientation. The channels between them carry no signals, since every
partition port is on its north face. The scan ports sit on the east edge.

Inside a partition the three memories form a column on the west side. One
code memory sits at the north edge with its pins facing south, the other at
the south edge with its pins facing north, and the context memory between
them with logic rows on both sides. The correlator fills the rows between
the memories and the 280 um east column. The partition's ports sit on its
north face in the east column, since no vertical layer crosses a memory
inside the partition. No macro is rotated by 90 degrees at either level.


Layers and power grid
=====================

Partitions route signals on Metal1 to Metal5. Their grid has Metal1 rails
and Metal5 and TopMetal1 straps, with the supply pins on TopMetal1, and
Metal5 straps cross each memory to reach its Metal4 supply pins. The top
routes signals on Metal1 to TopMetal1 and uses TopMetal2 for power only,
joining each partition's TopMetal1 pins from TopMetal2. The digital
supplies are fed at the ends of the TopMetal2 straps on the east and west
edges. The straps at the digitizer's height stop east of its keep-out, so
they are fed from the east edge alone, and the TopMetal1 mesh under them
carries their current from the straps beside them.

The digital static IR drop of 3% is split as 1% in the partition and 2% at
the top, since the two drops add. AVDD and AVSS are held to 2%. The
digitizer draws 8 mA DC at 1.2 V, and a TopMetal2 strap 10 um wide over the
420 um of the macro has 0.61 ohm (0.0145 ohm per square), which drops 4.9
mV, 0.41%. The analog straps never join the digital grid.


Clock tree
==========

The core clock enters at the west edge and runs along the band on a trunk.
The top's tree is balanced across the strip, so that every top register
and every partition's registers, through the latency that the partition's
views give, see one insertion delay, and the top's port registers stay near
the mean arrival. ``axi_clk`` is timed with ``clk`` as a related clock, so
its tree is balanced to the insertion delay of the ``clk`` registers of the
handshake. The memories are clocked early as derived above. The sample
clock has a small tree from the digitizer's pin to the capture flops, the
packing registers and the buffer's write port, short enough to keep the
capture hold.


Power (release 1.2)
===================

Release 1.2 lowers the power of both levels on release 1.1's function, as
new layouts (``trk_part_lp`` and ``trk_top_lp``) that integration can drop
in for release 1.1's. The RTL, the ECO's patches, the testbench, the
constraints, the modes, the outline, the pins and the port budgets are
release 1.1's. Power is sign-off's figure on the testbench's workload at
the typical corner.

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.1 (mW)
     - Target (mW)
     - Reduction
   * - Partition
     - 9.758
     - 9.27
     - 5%
   * - Top's own logic
     - 12.32
     - 11.09
     - 10%
   * - Top with four partitions and the digitizer's 9.6 mW
     - 60.95
     - 57.7
     - 5.3%

The breakdown is given in the run record "Where release 1.1's power goes".
Registers clocked on every edge take about half of each level, and the
clock trees most of the rest. The partition's registers already sit behind
the RTL's clock gates, so its lever is the tree. At the top, the enable
flops of the measurement unit, the register file and the epoch and replay
units that share an enable are gated.

Levers
------

Partition tree cells. The leaves are driven by ``sg13g2_buf_2`` and the
branches by cells up to ``sg13g2_buf_8``, where the tree builder chose
``sg13g2_buf_4`` to ``sg13g2_buf_16``. Edges at the registers may take up
to 200 ps at the slow corner (about 130 ps at typical, against the limit
of 150 ps), so that a ``sg13g2_buf_2`` drives a full leaf of eight. The
registers' mean then lies just past the memories' window from the root,
so the root may serve as the memory branch's tap, and the memories' own
buffers take up the rest of their lead.

Partition repair margin. Slew and load keep a fifth of their limits in
hand after the tree rather than two fifths, and a second round of repair
on extracted wires splits any net that still misses its limit once routed.

Top clock gates from synthesis. Each bank of four or more enable flops
that share an enable gets an ``sg13g2_slgcp_1``, the cell that the RTL's
own gates use, with at most eight registers behind it, so that a gate
drives one leaf. No synchronizer stage is gated. Synthesis ties the
gate's test enable low, and the layout joins it to ``scan_en`` before the
flops are swapped for their scan twins, so that shift clocks every
register as in release 1.1. Sign-off's equivalence checks prove the gates
as enables. The reset constraint from ``rst_n`` covers the core reset's
bypass path into the gated units, and a register whose clear lies on a
path with an exception keeps its enable multiplexer in synthesis. For
synthesis alone that bound is kept only to the sample clock's reset
synchronizer.

Top tree. The partitions' clock pins leave the registers' tree while it is
built. On release 1.1's tree the partitions, whose own latency comes from
their views, were reached early, and the registers' share of the
insertion was built into a dozen branches below the split. Without the
partitions the registers' tree, of the tree builder's own cells, is
shorter, and the rest of their delay to release 1.1's arrival is one chain
of buffers at the port, the last two sized together to come nearest a
target at the slow corner. The ``clk`` chain is of ``sg13g2_buf_2``, which
draws about a quarter of a ``sg13g2_buf_8`` for the same delay; the
``axi_clk`` chain keeps ``sg13g2_buf_8``, because a chain of
``sg13g2_buf_2`` there scaled from slow to fast otherwise than release
1.1's and could not meet the arrival bound at both corners. The
partitions get a branch of their own from the port, ahead of the
registers' chain: a buffer beside the port, a tree of ``sg13g2_buf_4`` and
``sg13g2_buf_8`` and a chain that puts their pins about 1.3 ns ahead of
the registers' mean at slow, so that their registers sit about 0.2 ns
before the top's. Everything behind a port moves alike, so the memories'
lead keeps its relation to the ``clk`` registers.

Update sender's pointer. The update sender's channel pointer selects
among the channels' state for every word it sends, and on the new tree its
paths into the sender's phase and shift registers missed setup. Its clock
pin moves one stage up the tree, 0.14 ns earlier, before the repairs.

Scan order. Each chain's flops are stitched clock by clock within their
slice, so that a chain changes clock only where it must. Stitched by
location alone, a chain through the AXI slave passed eleven times between
``clk`` and ``axi_clk`` flops, and those hops took hold delay cells up to
the setup limit.

Flat output budgets. Flat timing counts the top's output budgets from the
mean arrival over both levels' registers, which lies before the top's own
mean. The repairs on extracted wires take that offset off each output's
budget, as the ECO of release 1.1 did.

Rejected. Tree cells of ``sg13g2_buf_2`` to ``sg13g2_buf_8`` for the top's
registers drew 0.2 mW less than the tree builder's own cells, but clocked
the update sender's pointer up to 1.1 ns late and left its paths short by
up to 0.45 ns; a partitions' branch of those cells took 2.2 ns and 752 ps
edges. Tapping the partitions from the registers' tree could not reach the
east partitions early enough, since that tree follows the chain at the
port. A bound of 0.6 ns on signal edges for the repairs put large buffers
into the update sender's paths. Bounding the partition's leaves to 60 um
split them into clusters of two to four registers and doubled the tree's
cells. Giving setup slack back as smaller cells (power recovery after
global routing) saved 0.01 mW at the partition and cost 0.3 ns of setup
slack.

Bounds
------

Every lever is held to release 1.1's rules: fanout at most 8 on every net,
clock nets too; clock-pin slew at most 150 ps at the typical corner;
registers on port paths within 2% of the period or 300 ps of their
level's mean arrival (3% or 500 ps with macros); 5% OCV; the memories'
clock lead of 0.6 to 0.8 ns; the capture flops' 2.0 ns hold window.

The chip's tree is balanced to the top's register arrival, and the port
budgets count from it. The mean arrival of the top's ``clk`` and
``axi_clk`` registers therefore stays within 50 ps of release 1.1's at the
slow and at the fast corner. The project's clock report measures both
tops alike (release 1.1's ``clk`` 3.636 and 1.637 ns, ``axi_clk`` 3.713
and 1.601 ns) and fails a difference over 50 ps. The partition's own
insertion may change, because the top is laid out again around it.


Scan and test
=============

The top has eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]`` on the
east edge. Chain 2k + j enters partition k at its ``scan_in[j]``, runs
through that partition's chain j and then through a segment of the top's
own flops to ``scan_out[2k + j]``. In the RTL the top's ``scan_out`` is
driven by the partitions' ``scan_out``, which the partition ties low until
its own two chains are stitched. The flops are replaced by their scan
equivalents after the floorplan, and the chains are stitched by location
after a first global placement, at each level.

The top's flops are shared out in eight slices from west to east, the
westmost slice going to the westmost partition output. Each slice is
walked out westward and back eastward and ends on one of the eastmost
flops, because the path into a scan output has only the port's budget. A
synchronizer's first stage never ends a chain. The falling-edge I capture
flops lead their slice behind a lockup latch (``sg13g2_dllrq_1``), which
is open while ``clk`` is low. The first of them then takes the partition's
last bit from before the rising edge and forms a stage of its own. Shift
runs with every register on ``clk``.

In scan capture (``test_mode`` = 1, ``scan_en`` = 0) the ``smp_clk`` and
``axi_clk`` registers also run on ``clk``, so the crossings that functional
timing bounds only as asynchronous paths become ``clk`` to ``clk`` paths
with a hold check. The ``capture`` timing mode covers them at both levels,
with setup and hold timed in full. The digitizer's clock is held in this
mode as in shift, because the tester has no control of the digitizer.
Sign-off times the mode at both levels at the slow and fast corners after
the clock tree, and flat timing across both levels times it too.


Verification
============

This specification and a bit-exact reference model in Python come before
the RTL. The self-checking top-level testbench is written from this
specification and the interface specification by someone other than the
RTL's authors. It drives a synthetic BOC(1,1) signal through the
digitizer's model and checks the measurement stream, the forwarded samples,
the CH_STAT registers and the status counters against the model. The
broadcast check is an assertion in ``trk_top``, since the bench does not
reach inside the design. A second, small bench, ``trk_part_tb``, drives one
partition at its own ports for what only they show, the dump link in reset
among it.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - Checks
   * - ``+test=workload``
     - all 32 channels over several epochs, records against the model,
       ``FIGURE chunk_cycles N`` against the limit of the chunk schedule,
       activity for power
   * - ``+test=reset_core``, ``+test=reset_axi``
     - each reset alone in mid-traffic and an access in the first cycle
       after it ends. ``rst_n`` falls while a measurement beat is offered,
       and ``meas_valid`` must be low at the next edge of ``clk``.
       ``reset_core`` also drops ``rst_n`` at offsets across an
       ``axi_clk`` period while a CH_CMD write waits for its queue, which
       must end once with SLVERR, and while a write is held valid in idle,
       which must be accepted and answered once. ``reset_axi`` also drops
       ``axi_rst_n`` and the master's valid signals at offsets across an
       ``axi_clk`` period before the edge that would take a write of KC1,
       after a read of GAP_COUNT or of CH_CMD, and KC1 must hold its old or
       new value while GAP_COUNT and channel 0 stay as they were
   * - ``+test=capture``
     - capture enable toggled in mid-traffic, no stale or partial chunk,
       gap counted, ``rst_n`` falling in mid-burst. Then scan capture, in
       which every forwarded word is 0, CHUNK_COUNT is exact and each
       burst starts on its exact cycle, the first 282 cycles after the
       response to the CTRL write and the others PERF_CHUNK_CYCLES apart
   * - ``+test=strobes``
     - early strobes, a missing strobe and a forced epoch, a valid strobe
       after it
   * - ``+test=backpressure``
     - a record dropped on a full FIFO, DROP_COUNT and ``irq``, ``rst_n``
       between beats
   * - ``+test=half_period``
     - channels started half a subcarrier period early and late, exactly
       one step flag each, S and the resolved delay against the model
   * - ``+test=reassign``
     - channels started or stopped after an epoch's snapshot (fresh
       records), accumulators that saturate and reverse
   * - ``+test=collision``
     - a read and a write in one cycle, two CH_CMD writes back to back
   * - ``+test=updates_phase``
     - the same case at two sample-clock phases, identical records, and a
       channel restarted between an epoch and its update release (the
       pending update is cancelled)
   * - ``+test=epoch_spacing``
     - capture restarted and a strobe accepted while epoch chunk 1 is
       replayed, records of chunk 1 against the model, the next epoch chunk
       at 10 with all its records, EPOCH_TAG and no early strobe
   * - ``trk_part_tb`` ``+test=reset``
     - one slot's dump record against the context words it started with,
       ``rst_n`` falling while a dump word waits for ``dump_ready`` (from
       the next edge of ``clk`` on, ``dump_valid`` is low and
       ``dump_data`` holds), no dump after the reset has cleared the slot
       enable, and a restarted slot's accumulators and flags carried
       through a chunk of zeros into its next dump

The model and the testbench exchange each case in its own folder under
``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - File
     - Format
   * - ``samples.hex``
     - one sample byte per line as two hex digits, sample 0 first
   * - ``setup.txt``
     - AXI writes before the digitizer starts, as lines ``W ADDR DATA`` in
       hex, in order, and a line ``E`` for the CTRL write that starts the
       digitizer and capture
   * - ``events.txt``
     - one event per line, led by a sample index in decimal: ``S n`` is an
       epoch strobe and ``W n ADDR DATA`` an AXI write, issued when sample
       n is launched
   * - ``records.hex``
     - the expected stream beats in order, 16 hex digits per line
   * - ``chstat.txt``
     - optional lines ``C n ADDR DATA``, a CH_STAT value expected after
       sample n

Both levels are signed off with the sign-off command. The project's own
scripts cover flat timing across both levels including the capture window,
a scan shift simulation through every chain, a four-state reset simulation
in which no control output is unknown after reset, utilization, clock skew
and insertion delay, and the floorplan targets.
