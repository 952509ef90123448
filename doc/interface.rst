=========================
Chivilcoy-TRK interface
=========================

Chivilcoy-TRK is reached from outside through an AXI4-Lite register slave,
a 64-bit measurement stream, the 1 kHz epoch strobe, an interrupt and the
forwarded-sample port. Inside the strip, the four tracking partitions
(``trk_part``, instances ``u_part0`` to ``u_part3`` from west to east) see
the chunk broadcast, the update bus and the dump link. Channel ``c`` is
slot ``c mod 8`` of partition ``c / 8``.

The arithmetic that fills dumps, records and loop updates is given in the
Chivilcoy-TRK specification (Partition datapath, Measurement unit), and the
clock periods in its section Clocks, resets and modes.


Ports of trk_top
================

Budgets are the delays outside the block, counted from the mean arrival of
the port's clock at the block's registers. The least delay is 0 ns. Every
input but the RF inputs is timed with an ``sg13g2_buf_4`` driver, and every
output with a 10 fF load.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 12 10 28

   * - Edge
     - Port
     - Dir
     - Clock
     - Budget
     - Function
   * - west
     - ``clk``
     - in
     -
     -
     - core clock
   * - west
     - ``axi_clk``
     - in
     -
     -
     - AXI clock, ``clk`` divided by two, rising edges aligned with every
       other rising edge of ``clk``
   * - west
     - ``rst_n``
     - in
     - asynchronous
     -
     - core reset, active low
   * - west
     - ``axi_rst_n``
     - in
     - asynchronous
     -
     - AXI reset, active low
   * - west
     - ``rf_in_p``, ``rf_in_n``
     - in
     - analog
     -
     - RF input, wired straight to the digitizer
   * - west
     - ``AVDD``, ``AVSS``
     - supply
     -
     -
     - digitizer supply, layout only
   * - north
     - ``s_axi_awaddr[15:0]``, ``s_axi_awvalid``, ``s_axi_awready`` (out)
     - in
     - ``axi_clk``
     - 6.6 ns
     - write address
   * - north
     - ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``,
       ``s_axi_wready`` (out)
     - in
     - ``axi_clk``
     - 6.6 ns
     - write data
   * - north
     - ``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready`` (in)
     - out
     - ``axi_clk``
     - 6.6 ns
     - write response
   * - north
     - ``s_axi_araddr[15:0]``, ``s_axi_arvalid``, ``s_axi_arready`` (out)
     - in
     - ``axi_clk``
     - 6.6 ns
     - read address
   * - north
     - ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid``,
       ``s_axi_rready`` (in)
     - out
     - ``axi_clk``
     - 6.6 ns
     - read data
   * - north
     - ``meas_data[63:0]``, ``meas_valid``, ``meas_ready`` (in)
     - out
     - ``clk``
     - 3.3 ns
     - measurement stream
   * - north
     - ``epoch_in``
     - in
     - ``clk``
     - 3.7 ns
     - epoch strobe from the chip timebase
   * - north
     - ``irq``
     - out
     - ``clk``
     - 3.3 ns
     - interrupt, registered level, active high
   * - south
     - ``fwd_data[31:0]``, ``fwd_valid``
     - out
     - ``clk``
     - 2.9 ns
     - forwarded samples
   * - east
     - ``scan_in[7:0]``, ``scan_en``, ``test_mode``
     - in
     - ``clk``
     - 40%
     - scan inputs, both controls held at 0 in functional mode
   * - east
     - ``scan_out[7:0]``
     - out
     - ``clk``
     - 40%
     - scan outputs

The AXI slave has no protection, cache or identifier signals. The scan
ports take 40% of the ``clk`` period in every mode, 20 ns in shift and
capture.


Ports of trk_part
=================

Every data port of the partition is budgeted at 2.9 ns outside the
partition, 40% of the ``clk`` period, which covers the band register, one
repeater and the wire down to the partition's north face. Of the 7.08 ns
left after the setup uncertainty, the partition keeps 4.18 ns for its port
buffer, its wire and the register's setup. The scan ports take 40% of the
``clk`` period in every mode, as at the top. The wire from ``rst_n`` is
bounded to 7.299 ns in every mode. Inputs are timed with an
``sg13g2_buf_4`` driver and outputs with a 20 fF load.

.. list-table::
   :header-rows: 1
   :widths: 30 8 14 48

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - core clock
   * - ``rst_n``
     - in
     - asynchronous
     - core reset, synchronized again inside the partition
   * - ``bcast_valid``, ``bcast_data[31:0]``, ``bcast_slot[2:0]``,
       ``bcast_sos``, ``bcast_eos``, ``bcast_epoch``, ``bcast_gap``
     - in
     - ``clk``
     - chunk broadcast, 40 bits, registered at the partition's input
   * - ``upd_data[63:0]``, ``upd_valid``
     - in
     - ``clk``
     - update bus, no flow control
   * - ``dump_data[63:0]``, ``dump_valid``
     - out
     - ``clk``
     - dump link
   * - ``dump_ready``
     - in
     - ``clk``
     - dump link ready, driven from a register in the band stage
   * - ``scan_in[1:0]``, ``scan_en``, ``test_mode``
     - in
     - ``clk``
     - scan inputs
   * - ``scan_out[1:0]``
     - out
     - ``clk``
     - scan outputs


Samples and capture
===================

The digitizer delivers one complex sample per ``adc_clk`` period as 4-bit
two's complement I and Q (-8 to 7) on ``adc_data[3:0]``. I is launched by
the rising edge of ``adc_clk`` and Q by the falling edge. Its enable
``adc_en`` is ``CTRL.afe_en`` passed through a two-flop synchronizer on
``adc_clk``, and it is held low while ``test_mode`` is 1, so that scan
shift and capture never start the digitizer. Sample 0 is the sample whose I is launched by the first rising
edge of ``adc_clk`` at which the digitizer sees ``adc_en`` high. Sample
``n`` is sample ``n mod 256`` of chunk ``n / 256``, so chunk boundaries are
set by the digitizer's start and never by reset timing.

A sample is stored as one byte with I in bits [7:4] and Q in bits [3:0].
Four consecutive samples form a 32-bit word with sample ``k`` of the word
(``k`` = 0 earliest) in bits [8k+7:8k]. A chunk is 64 words.

Capture enable (``CTRL.capture_en``) is synchronized into the sample
domain and looked at only at chunk boundaries. The chunk that starts at a
boundary is handled as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - State at the chunk boundary
     - Outcome
   * - ``capture_en`` is 0
     - the chunk is not written
   * - ``capture_en`` is 1 and four chunks are held (published and not yet
       replayed in full)
     - the chunk is dropped
   * - otherwise
     - the chunk is written and published after its 64th word

A written chunk carries gap = 1 when chunk ``n - 1`` of the digitizer's
stream was not written, or when it is the first chunk written after
``rst_n``. Clearing ``capture_en`` stops the writer at the end of the chunk
in progress. When ``afe_en`` and ``capture_en`` are set by one CTRL write,
chunk 0 is written.

When ``afe_en`` is cleared, the chunk in progress is not published. When it
is set again, the digitizer restarts at a new sample 0 and the chunks count
from it as above. The first chunk written after the restart carries gap = 1.

Only ``rst_n`` resets the sample domain and the buffer's pointers.


Forwarded samples
=================

The 64 words that the replay reads for slot 0 of each chunk also leave on
``fwd_data[31:0]`` with ``fwd_valid`` high, in sample order and packed as
above. Every replayed chunk is forwarded once. At ``SAMPLES_PER_CYCLE`` = 4
the 64 beats are consecutive. At 3 they follow the pattern of three beats
and one idle cycle. The port has no flow control and no gap marker. A
chunk that was not written never appears, and the gap is seen only through
GAP_COUNT and the gap interrupt. ``fwd_valid`` is low while ``rst_n`` is
asserted.


Chunk broadcast
===============

The top sends every chunk to the four partitions on the ``bcast_*`` inputs,
which carry identical values in all four partitions on every cycle.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Signal
     - Meaning
   * - ``bcast_valid``
     - the beat carries a data word
   * - ``bcast_data[31:0]``
     - four packed samples
   * - ``bcast_slot[2:0]``
     - slot of the data word
   * - ``bcast_sos``
     - first data word of a slot, or the chunk header
   * - ``bcast_eos``
     - last data word of a slot
   * - ``bcast_epoch``
     - the chunk is an epoch chunk
   * - ``bcast_gap``
     - the chunk carries gap = 1

The chunk header is a beat with ``bcast_valid`` = 0, ``bcast_sos`` = 1 and
``bcast_slot`` = 0. It carries the chunk's epoch and gap bits. Each slot
follows as 64 data beats, words 0 to 63 of the chunk, with ``bcast_sos`` on
word 0 and ``bcast_eos`` on word 63. Every data beat carries the chunk's
epoch and gap bits. In a cycle with ``bcast_valid`` and ``bcast_sos`` both
low the other fields carry no meaning. The cycles of the header and of
every data beat are given in the Chivilcoy-TRK specification (Chunk
schedule).


Update bus
==========

The top writes context words, code words and slot enables into a partition
on ``upd_data[63:0]``. ``upd_valid`` of partition ``k`` reaches only
partition ``k``. There is no flow control, and the partition writes every
word straight into its memory or register. Updates are sent only in the
update window after a chunk's last slot (or while the replay is idle), so
they never meet a slot in progress. Every beat of a window reaches the
partition's port after the partition has finished slot 7's write-back and
no later than the cycle that carries the next chunk header (the cycles are
given in the Chivilcoy-TRK specification, Chunk schedule). An update sent
after chunk ``n`` takes effect from chunk ``n + 1``, and one sent while the
replay is idle takes effect from the next chunk replayed.

.. list-table::
   :header-rows: 1
   :widths: 12 42 8 38

   * - Kind [63:60]
     - Fields
     - Beats
     - Action
   * - 1 field
     - [59:57] slot, [56:55] field (0 upper rate W6[31:0], 1 lower rate
       W6[63:32], 2 code rate W7[31:0]), [31:0] value
     - 1
     - masked write of that field of the slot's context
   * - 2 context word
     - [59:57] slot, [54:52] word, then a beat of 64 data bits
     - 2
     - write of the whole context word
   * - 3 code word
     - [59] memory (0 ``u_code0``, 1 ``u_code1``), [55:48] address, then a
       beat of 64 chips, bit 0 the first chip
     - 2
     - write of one code memory word
   * - 4 slot enable
     - [59:57] slot, [0] enable
     - 1
     - write of the slot's enable flop

Unused bits are 0. The second beat of a two-beat kind follows on the next
cycle. Other kinds, and kind 1 with field 3, are ignored. The context word
layout is given in the Chivilcoy-TRK specification (Context).


Dump link
=========

In an epoch chunk, every enabled slot sends one dump record of five words
on ``dump_data[63:0]``. A word moves at a rising edge of ``clk`` where
``dump_valid`` and ``dump_ready`` are both high. The 280-bit payload holds
the twelve accumulators in [239:0] (accumulator ``a`` in [20a+19:20a]),
the sticky saturation flags ``sat[11:0]`` in [251:240] and zeros above.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits of word ``w``
     - Content
   * - [55:0]
     - payload bits [56w+55:56w]
   * - [58:56]
     - word index ``w``, 0 to 4
   * - [61:59]
     - slot
   * - [63:62]
     - 0 from the partition, the partition number after its band stage

The words of a record leave in order, and records leave in slot order. The
top accepts every word that reaches the west end of the link.


Measurement stream
==================

The top sends one record per epoch for each channel of the epoch's measured
set (see Epoch strobe) on ``meas_data[63:0]``, in channel order. A record
is nine beats. A beat moves at a rising edge of ``clk`` where
``meas_valid`` and ``meas_ready`` are both high. Once ``meas_valid`` is
high, the beat is held until it moves or ``rst_n`` is asserted. The receiver
must change ``meas_ready`` only after rising edges of ``clk``, within the
input delay given above, also when its own reset is asserted, unless
``rst_n`` is asserted with it. The stream's count and read pointer both take
``meas_ready``, and a change between edges can set them apart until
``rst_n``.

Every beat carries its beat index in [63:60] (0 to 8) and the channel in
[59:55]. The payload is in [54:0], and unused payload bits are 0.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Beat
     - Payload
   * - 0
     - [31:0] time tag, [39:32] integration length in chunks, [47:40] flags
   * - 1
     - [19:0] acc0, [39:20] acc1, [51:40] ``sat[11:0]``
   * - 2 to 6
     - beat ``b`` holds acc(2b-2) in [19:0] and acc(2b-1) in [39:20]
   * - 7
     - [23:0] early envelope E, [47:24] late envelope L
   * - 8
     - [15:0] code discriminator D, [31:16] carrier phase error e_c,
       [47:32] subcarrier phase error e_s

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Flag bit
     - Name
     - Set when
   * - 0
     - untimed
     - the epoch was forced
   * - 1
     - short
     - the integration is shorter than 150 chunks, or it is the first epoch
       after ``rst_n``
   * - 2
     - gap
     - a chunk of the integration carried gap = 1
   * - 3
     - fresh
     - the channel was started after the previous epoch's snapshot, or
       started or stopped after this epoch's snapshot
   * - 4
     - step
     - the envelope comparison, filtered over the channel's records,
       stepped the subcarrier count (an unwrap alone does not set it)
   * - 5
     - saturated
     - any ``sat`` flag is set
   * - 6
     - loops skipped
     - short, gap or fresh, so the loops were left unchanged

The stream has a FIFO of 16 beats, and a record enters it only whole. A
record that finds fewer than nine free entries is dropped, DROP_COUNT is
incremented and IRQ_STATUS.drop is set. Loop processing never waits for
the stream. When ``rst_n`` is asserted between beats, the rest of the
record is discarded, and the receiver recognizes the cut record by its beat
index. Resolved delay, steps and the new rates are not in the record and
are read through the CH_STAT registers.


Epoch strobe
============

``epoch_in`` is registered at the port, and a strobe is a rising edge of
the registered level. The register is cleared by ``rst_n``, so a level that
is already high when reset ends counts as a strobe. Strobes are ignored
while ``rst_n`` is asserted.

CHUNK_COUNT counts the chunk headers sent since ``rst_n``. A chunk's number
is the value of CHUNK_COUNT just before its header is sent, so the first
chunk replayed after ``rst_n`` is chunk 0.

A strobe is accepted when no strobe has been accepted since ``rst_n`` or
since CTRL.capture_en last changed from 0 to 1, or when at least 150 chunk
headers have been sent since the last accepted strobe. A strobe that is not
accepted is early. EARLY_COUNT is then incremented, IRQ_STATUS.early is set
and nothing else happens.

An accepted strobe stays pending, and it is ready once the loop updates of
the previous epoch ``E`` have been sent, in the window after chunk
``E + 8``, also when that epoch queued no loop update. The first chunk whose
header is sent while a strobe is ready becomes the epoch chunk, and the
strobe is used up.

Let ``E'`` be the number of the last epoch chunk, or 0 after ``rst_n``.
From the header of chunk ``E' + 161`` on, an epoch is due without a strobe,
but it too waits until the loop updates of the previous epoch have been
sent. The first header sent from then on once they have been sent, the
header of ``E' + 161`` included, makes its chunk an epoch chunk. When no
strobe is ready then, the epoch is forced, its records are untimed and
IRQ_STATUS.forced is set. A strobe that is ready at that header makes the
epoch timed.

The records of epoch chunk ``E`` carry the time tag ``E``, which EPOCH_TAG
also holds. Their integration covers the chunks ``E'`` to ``E - 1``, and
its length ``E - E'`` saturates at 255. The gap flag is set when any of
those chunks carried gap = 1.

Every enabled slot dumps in the epoch chunk. The measurement unit starts on
epoch ``E`` at the header of chunk ``E + 1``. It processes the epoch's
measured set, the channels that were active when the header of chunk ``E``
was sent, in channel order, and sets IRQ_STATUS.epoch_done when the last
record of the epoch has been queued or dropped or, when the measured set is
empty, as soon as the unit has started on the epoch. A channel started
after that header has no record for ``E``. A channel in the set that is
started or stopped after that header, before its record is made, still gets
its record, flagged fresh with the loops skipped, and that record changes
none of the channel's CH_STAT values and queues no loop update. A record is
made in the cycle in which the measurement unit writes its first store word
for it, two cycles before its first beat enters the stream when its loops
are skipped and four cycles before when they run. A start or stop sent
after that cycle leaves the record as it was made, flags and store words
included, and cancels the loop update that the record queues. A start then
writes the channel's loop state after the record's store words and keeps
its fresh flag. The loop updates of epoch ``E`` are sent in the update
window after chunk ``E + 8`` and take effect from chunk ``E + 9``.


Registers
=========

Registers are 32 bits wide at byte addresses in a 16-bit space. Address
bits [1:0] are ignored. Fields not listed read as 0.

.. list-table::
   :header-rows: 1
   :widths: 13 20 12 12 43

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x54524B01
     -
   * - 0x0004
     - CTRL
     - RW
     - 0
     - [0] afe_en, [1] capture_en
   * - 0x0008
     - STATUS
     - RO
     -
     - [0] capture active, [1] update queue busy, [2] measurement unit
       busy, [3] code load busy
   * - 0x000C
     - IRQ_STATUS
     - W1C
     - 0
     - [0] early, [1] forced, [2] drop, [3] gap, [4] epoch_done
   * - 0x0010
     - IRQ_ENABLE
     - RW
     - 0
     - the bits of IRQ_STATUS
   * - 0x0014
     - EARLY_COUNT
     - RO, WC
     - 0
     - [15:0] early strobes
   * - 0x0018
     - DROP_COUNT
     - RO, WC
     - 0
     - [15:0] dropped records
   * - 0x001C
     - GAP_COUNT
     - RO, WC
     - 0
     - [15:0] chunks replayed with gap = 1
   * - 0x0020
     - CHUNK_COUNT
     - RO
     - 0
     - [31:0] chunk headers sent since ``rst_n``
   * - 0x0024
     - PERF_CHUNK_CYCLES
     - RO, WC
     - 0
     - [15:0] largest chunk_cycles seen (defined in the specification's
       Chunk schedule)
   * - 0x0028
     - EPOCH_TAG
     - RO
     - 0
     - [31:0] number of the last epoch chunk
   * - 0x0040
     - KC1
     - RW
     - 256
     - [15:0] carrier loop proportional gain, unsigned
   * - 0x0044
     - KC2
     - RW
     - 16
     - [15:0] carrier loop integral gain, unsigned
   * - 0x0048
     - KK1
     - RW
     - 64
     - [15:0] code loop proportional gain, unsigned
   * - 0x004C
     - KK2
     - RW
     - 4
     - [15:0] code loop integral gain, unsigned
   * - 0x0050
     - DELAY_SCALE
     - RW
     - 768
     - [15:0] scale from discriminator to delay, unsigned
   * - 0x0054
     - GROUP_DELAY
     - RW
     - 0
     - [15:0] lobe filter group delay, signed
   * - 0x0058
     - SC_RATIO
     - RW
     - 1
     - [3:0] subcarrier to code rate ratio, unsigned
   * - 0x0080
     - CH_CARR_RATE
     - RW
     - 0
     - [31:0] carrier rate for the next channel start
   * - 0x0084
     - CH_CODE_RATE
     - RW
     - 0
     - [31:0] code rate for the next channel start
   * - 0x0088
     - CH_CODE_PHASE_FRAC
     - RW
     - 0
     - [31:0] code phase fraction for the next channel start
   * - 0x008C
     - CH_CODE_PHASE_CHIP
     - RW
     - 0
     - [11:0] code phase chip, [27:16] code length - 1
   * - 0x0090
     - CH_CMD
     - WO
     -
     - [4:0] channel, [8] start (1) or stop (0)
   * - 0x0094
     - CH_ACTIVE
     - RO
     - 0
     - [31:0] one bit per active channel
   * - 0x00A0
     - CODE_DATA_LO
     - RW
     - 0
     - [31:0] chips 0 to 31 of a code word
   * - 0x00A4
     - CODE_DATA_HI
     - RW
     - 0
     - [31:0] chips 32 to 63 of a code word
   * - 0x00A8
     - CODE_ADDR
     - WO
     -
     - [7:0] address, [8] memory, [10:9] partition
   * - 0x0100 + 16c
     - CH_STAT_RESOLVED(c)
     - RO
     -
     - [31:0] resolved delay of channel ``c``'s last record
   * - 0x0104 + 16c
     - CH_STAT_STEPS(c)
     - RO
     -
     - [15:0] steps, [16] fresh
   * - 0x0108 + 16c
     - CH_STAT_CARR(c)
     - RO
     -
     - [31:0] carrier rate r_c last computed
   * - 0x010C + 16c
     - CH_STAT_CODE(c)
     - RO
     -
     - [31:0] code rate r_k last computed

Access types: RW is read and write, RO is read only, W1C clears each bit
written as 1, WO is write only and reads as 0, and RO, WC (write clears)
reads a counter that any write sets to 0. The 16-bit counters stop at
0xFFFF. CHUNK_COUNT, EPOCH_TAG and the records' time tags wrap modulo
2^32. Writes to RO registers, and every access to an unmapped address,
complete with OKAY and have no effect (an unmapped read returns 0).

The reset values of KC1 to GROUP_DELAY are not those for tracking.
Software writes the recommended values given in the Chivilcoy-TRK
specification (Loop settings) before it starts a channel.

``irq`` is a register that holds the OR of the bits set in both
IRQ_STATUS and IRQ_ENABLE, so it follows a change of either one cycle
later. STATUS.capture active is set at a chunk boundary where the sample
side sees ``capture_en`` at 1, and cleared at one where it sees 0 or as
soon as it sees ``afe_en`` at 0. It reaches ``clk`` through a
synchronizer, and a chunk dropped because the buffer is full leaves it
set. STATUS.update queue busy is set while a software request or a loop
update waits to be sent or is being sent, and STATUS.code load busy while
a CODE_ADDR request waits or is being sent.

The CH_STAT registers are read from the measurement store at the lowest
priority, and the AXI read waits until the store has answered. The store
words behind them are listed in the Chivilcoy-TRK specification
(Measurement store), and the fresh bit of CH_STAT_STEPS comes from a
register beside CH_ACTIVE. A start sets the channel's fresh bit, and the
channel's next record clears it, unless a start or stop followed that
record's snapshot. CH_STAT_RESOLVED holds the resolved delay of the
channel's last record (for a record whose loops were skipped, e_s with the
step count left unchanged, so it can be one lobe cycle off during a
pull-in), CH_STAT_CARR and CH_STAT_CODE the rates of its last
record whose loops ran, and CH_STAT_STEPS the count S as the last record
whose loops ran or the last start left it. A record made after a start or
stop that followed its epoch's snapshot writes none of them. A value not
written since power-up is undefined, because ``rst_n`` leaves the memories
as they are.


AXI4-Lite slave
===============

The slave performs one transaction at a time. A write is valid once
``s_axi_awvalid`` and ``s_axi_wvalid`` are both high, and the slave accepts
it by raising ``s_axi_awready`` and ``s_axi_wready`` together for one
cycle. When a write and a read are valid at an edge at which the slave is
free, the write is accepted and performed first, and the read is accepted
after the write's response, so it returns the written value. Writes keep
that priority, so a read waits while a new write is valid each time the
slave becomes free. Each transaction is passed to the core domain as one
request and performed there once.

Byte strobes are honoured in RW registers, where bytes whose strobe is 0
keep their value, and in IRQ_STATUS. A write to CH_CMD, CODE_ADDR or a
write-clear register acts whatever its strobes, and CH_CMD and CODE_ADDR
take the bytes whose strobe is 0 as 0.

The response is OKAY, except that a transaction which the slave has
accepted and which the core has not performed when ``rst_n`` is asserted
completes with SLVERR and is never performed later. The core acknowledges
an access one ``clk`` cycle after performing it, and only when it is still
out of reset then, so no response reports an access that the core's reset
overtook. The slave sees the core's reset through two ``axi_clk`` flops, so
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` can still be high
at the first two ``axi_clk`` edges after ``rst_n`` falls, or the first three
when it falls just before an edge, and a transaction accepted there
completes with SLVERR. From then on they are low while ``rst_n`` is
asserted, while ``axi_rst_n`` is asserted, and until both have been released
and seen by the other side. ``s_axi_bvalid`` and ``s_axi_rvalid`` are low
while ``axi_rst_n`` is asserted.

A write to CH_CMD or CODE_ADDR completes when its request has been queued.
One CH_CMD request and one CODE_ADDR request can be pending, and a further
write to the same register is held (its response is delayed) until the
pending request has been sent.


Channel control
===============

A channel is started by writing the staging registers CH_CARR_RATE,
CH_CODE_RATE, CH_CODE_PHASE_FRAC and CH_CODE_PHASE_CHIP and then CH_CMD with
the channel and start = 1. The request takes the staging values when CH_CMD
is written, so the staging registers can be rewritten as soon as the write
completes. In the next update window with room for it, the start is sent as
eight context words and a slot enable, in this order. The channel counts as
started, and likewise stopped, when its request is sent. W6 takes SC_RATIO
as it is in the cycle in which the start begins to be sent, and W4 as it is
one cycle later.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Context word
     - Value written at a start
   * - W0 to W3
     - 0 (accumulators and sticky flags)
   * - W4
     - [31:0] upper lobe phase s, [63:32] lower lobe phase -s, modulo 2^32,
       with s = CH_CODE_PHASE_FRAC x SC_RATIO - 2^30
   * - W5
     - code phase {CH_CODE_PHASE_CHIP[11:0], CH_CODE_PHASE_FRAC}, lobe
       filter states 0
   * - W6
     - [31:0] r_c + r_s, [63:32] r_c - r_s, with r_c = CH_CARR_RATE and
       r_s = CH_CODE_RATE x SC_RATIO, modulo 2^32
   * - W7
     - [31:0] CH_CODE_RATE, [43:32] CH_CODE_PHASE_CHIP[27:16], lobe filter
       states 0

The start phases put the lobe NCO pair in line with the code phase of a
sine-phased BOC signal, so that ``e_s`` reads the same at code alignment
for every fraction of a chip. With the same request the channel's loop
state is set (carrier frequency state to CH_CARR_RATE, code frequency state
to CH_CODE_RATE, steps and ``es_prev`` to 0, fresh to 1), its CH_ACTIVE
bit is set, and any loop update still pending for the channel is
cancelled. A stop sends a slot enable of 0, clears the CH_ACTIVE bit,
cancels a pending loop update and leaves the channel's fresh bit as it was.

A code word is loaded by writing CODE_DATA_LO, CODE_DATA_HI and then
CODE_ADDR, which queues one kind-3 update to partition CODE_ADDR[10:9] and
takes the data when it is written. Code memory 0 holds the codes of slots
0, 2, 4 and 6 and memory 1 those of slots 1, 3, 5 and 7. Word ``j`` of slot
``s``'s code is at address {s[2:1], j[5:0]} of memory s[0]. Chip ``i`` of a
code is bit i[5:0] of word i[11:6], and a chip bit of 0 stands for +1 and 1
for -1.

A loop update for a channel is three kind-1 beats (upper rate, lower rate,
code rate). The update sender reads the channel's rates from the
measurement store when it sends them and forms upper = r_c + r_s and
lower = r_c - r_s with r_s = r_k x SC_RATIO.

Within a window the loop updates due in it go first, in channel order, and
software requests follow in arrival order. A request is sent whole or not
at all. The first request that does not fit in the 96 beats of a window
waits for the next window, and so do the requests behind it. When no chunk
waits, that window follows at once as an idle window (Chivilcoy-TRK
specification, Updates and windows).


Resets
======

Both resets are asserted asynchronously and released synchronously. Each
must be held for at least 16 cycles of ``clk`` with ``clk`` and ``axi_clk``
running, since the handshake between the two domains is cleared by a
delayed copy of each reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset alone
     - Effect
   * - ``rst_n``
     - Resets the core domain, the four partitions and the sample domain.
       Every register above returns to its reset value, the fresh bits are
       cleared, every channel becomes inactive (the slot enables are
       cleared), and the buffer pointers, replay, epoch state, measurement
       unit and stream are cleared. The memories keep their contents, and
       nothing uses them until channels are started again. An AXI
       transaction that was accepted and not yet performed completes with
       SLVERR.
   * - ``axi_rst_n``
     - Resets the AXI slave only. Core registers and tracking continue. The
       ready and valid outputs fall with it. A transfer whose handshake
       edge is near the reset's fall, while the master drops its valid
       signals with its own reset, is either performed as the master
       presented it or dropped, and the core never performs a request with
       another transaction's address or data. A request that the core has
       not yet performed is dropped, and one that it has performed keeps its
       effect.

No port accepts a transfer while the logic behind it is in reset. The AXI
ready signals are low as stated above, ``meas_valid`` and ``fwd_valid`` are
low, ``epoch_in`` is ignored, ``dump_ready`` is low, and a partition in
reset ignores ``bcast_*`` and ``upd_*``. An AXI access issued in the first
cycle after a reset ends is held by the master until the ready signal
rises, and is then performed normally.

``rst_n`` takes effect without an edge of ``clk``. The reset synchronizers
of the top and of each partition clear their outputs as soon as ``rst_n``
reaches them, in functional mode as in test mode, so the outputs below go
idle after the reset's wire and clear delays, without an edge, and stay
idle until the reset ends. The wire to each partition is timed to arrive
within one ``clk`` period. The AXI slave's ready signals are not among
them, since the slave sees ``rst_n`` through two ``axi_clk`` flops (AXI4-Lite
slave).

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Level
     - Outputs idle while ``rst_n`` is asserted
   * - ``trk_top``
     - ``meas_valid``, ``fwd_valid`` and ``irq`` are low
   * - ``trk_part``
     - ``dump_valid`` is low and ``dump_data`` keeps its last value

The partition's ``scan_out`` is driven by the scan chains alone.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests
     - Outcome
   * - AXI read and write valid in the same cycle
     - the write is accepted and performed first, and the read returns the
       written value
   * - CH_CMD written while a CH_CMD request is pending (likewise
       CODE_ADDR)
     - the second write's response waits until the first request is sent
   * - CH_CMD and CODE_ADDR requests pending together
     - sent in arrival order
   * - ``rst_n`` asserted while a code load or loop update is sent to the
       partitions
     - the word that a partition took in the last cycle before the reset
       may or may not be written to its memory, so a code load cut by a
       core reset must be repeated
   * - start and stop on one channel
     - sent in arrival order
   * - staging or CODE_DATA register written after CH_CMD or CODE_ADDR
       completes
     - the queued request keeps the values it took
   * - start or stop against a pending loop update of that channel
     - the loop update is cancelled. In one window the loop updates go
       first, so a start sent there writes over them
   * - start or stop of a channel after its epoch's snapshot and before
       its record is made (up to the cycle of the record's first store
       write, the SCAN cycle of its channel included)
     - the record is made from the dump, fresh with the loops skipped, and
       writes none of the channel's store words. The start owns the loop
       state
   * - start or stop of a channel after its record is made and before
       the record's last store write
     - the record keeps its flags and writes all its store words, its
       loop update is cancelled, and a start's loop state is written
       after them
   * - software requests and loop updates in one window
     - loop updates first, then software requests in arrival order, as
       under Channel control
   * - gain or scale register written while the measurement unit runs
     - takes effect from the next channel processed. SC_RATIO takes
       effect for the loop updates and starts sent after the write. A
       write whose value appears one cycle after a start has begun to be
       sent reaches that start's W4 but not its W6
   * - strobe accepted while the last epoch's loop updates are pending
     - the strobe waits, and the first header after their release starts
       the epoch chunk
   * - pending strobe ready at the header where a forced epoch falls due
     - the epoch is timed
   * - capture enabled while the buffer holds four chunks
     - the chunk at the boundary is dropped and the next written chunk
       carries gap = 1
   * - IRQ_STATUS bit written as 1 in the cycle its event occurs
     - the bit stays set
   * - write to a counter in the cycle it counts
     - the write wins, the counter reads 0 and the event is not counted
   * - CH_STAT read against the dump collector, measurement unit and
       update sender on the measurement store
     - the store serves the dump collector first, then the update sender,
       then the measurement unit. The read is served last and returns the
       store's value at that time
   * - AXI access while the core is in reset
     - not accepted until the ready signal rises
