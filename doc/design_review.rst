=============================
Chivilcoy-TRK design review
=============================

The plan was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and reported the faults they could show. The first review
looked for faults in ordinary operation (O), in limits, errors and mode
changes (L) and in budgets (B). A second review of the plan gave findings
S1 to S5. A third review, of the plan as changed during the work (three
code words a slot, unwrapped step arbitration, start phases, the update
window, the scan structure and the measured-set snapshot), gave R1 to R5.
A fourth review, of the floorplan as first fixed at RTL freeze, gave F1 to
F5. A reading of the RTL at hand-off gave H1. A functional reading of
release 1.0's RTL against the interface specification, with short
simulations at the top's ports, gave E1 to E4. E1 to E3 are fixed in
release 1.1 by an ECO of the top, and E4 in its hand-off set. The plan of
release 1.2, power recovery at release 1.1's function, gave P1 to P3 in its
own review, and a fresh reviewer given only the requirements and the
plan's power section gave P4 to P20. The project's checks during release
1.2's layout runs gave P21 to P23. A reading of release 1.2 as landed, with
one ``make signoff`` on a clean clone, gave K1 to K8, which release 1.3
answers by an ECO of release 1.2's routed top. A reading of release 1.3's
reset paths, with the layout's delays, gave N1 to N6, of which release 1.4
answers N1 and N2 by an ECO of release 1.3's routed top. No requirement was
eased. Runs named ``+test=`` are runs of the top-level
testbench, in release 1.1 with the ECO's patches applied.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - BOC(1,1), subcarrier period 977.5 ns. The state (carrier + 0.5
       cycle, subcarrier + 0.5 cycle) gives the same upper and lower lobe
       phases as the true state, so the delay taken from the phases repeats
       every 488.8 ns. With a threshold of half a subcarrier period the loop
       can sit on the threshold, and a step sent to the lobe NCOs is a whole
       cycle there and changes nothing in the partition.
     - serious
     - The ambiguity unit is one cycle of a lobe phase (half a subcarrier
       period). The threshold is a quarter of a subcarrier period after the
       lobe filter's group delay is subtracted. The step count is loop
       state at the top and enters the resolved delay. It also follows
       the subcarrier phase error through its wrap, against the error of
       the last record whose loops ran, so it returns to 0 as the code
       loop pulls the replica in. No step is sent to the partitions.
     - ``+test=half_period``: one step and the resolved delay against the
       model
   * - O2
     - A rate written to the context memory in cycle X against slot 5's
       shadow read in cycle Y, where Y moves by one cycle with the
       Gray-pointer synchronizer. X < Y applies the rate from chunk n,
       otherwise from n + 1, so the model cannot match the dumps bit for
       bit.
     - moderate
     - All update traffic is released in the window after a chunk's last
       slot, loop updates after the eighth chunk that follows the epoch
       chunk, and the next replay waits until the window closes.
     - ``+test=updates_phase``: records compared bit for bit at two
       sample-clock phases
   * - O3
     - The datapath's context fields take about 348 bits and the update
       fields about 116, so eight whole words leave about 36 bits for four
       lobe filter states. That is enough for a first-order section, which
       attenuates the other lobe by about 7 dB.
     - moderate
     - The specification lays out the words, the write-back uses the
       memory's bit mask, and each lobe filter is a first-order section
       with 9-bit states in W5 and W7. The rejection of the other lobe is a
       stated figure from the model.
     - the model's rejection figure, and ``+test=workload`` records against
       the model
   * - L1
     - Writer on chunk 2 (Gray 011), reader on chunk 1. Clearing capture
       enable reset the write pointer asynchronously to 000, two bits at
       once. The core synchronizer could capture 010 and replay a
       half-written chunk, then see five chunks in a four-chunk buffer and
       replay stale data with no gap flag.
     - serious
     - Capture enable is a synchronized enable sampled at chunk boundaries.
       The pointers keep counting, the first chunk after a restart carries
       the gap flag, and only ``rst_n`` resets both pointers together.
     - ``+test=capture``: no stale or partial chunk replayed or
       forwarded, gap counted
   * - L2
     - (A) ``axi_rst_n`` alone clears the request toggle after an odd
       number of accesses, and the core performs a phantom write of 0 to
       address 0. (B) ``rst_n`` alone during an accepted write either
       repeats it or acknowledges a write never performed. (C) A request
       held for one period is lost if the AXI side leaves reset first.
     - serious
     - Either reset clears the handshake on both sides through
       synchronizers, and the slave takes the core's synchronized reset.
       Requests are held until acknowledged. An accepted transaction whose
       core side is reset ends with SLVERR and is never performed.
     - ``+test=reset_core``, ``+test=reset_axi`` (each reset alone in mid-traffic,
       an access in the first cycle after it ends), ``+test=collision``
   * - L3
     - Two strobes one or two chunks apart send a second set of dumps
       before the measurement unit (about 72 cycles a channel, 2,300 for
       32) has read the first, which is overwritten without a flag. With no
       strobe the 20-bit accumulators wrap.
     - serious
     - A strobe counts only 150 chunks after the last accepted one and
       after the last epoch's updates are released, otherwise it is counted
       and flagged. After 161 chunks without a strobe an epoch is forced
       and marked untimed. The accumulators saturate with sticky flags.
     - ``+test=strobes``: strobes one and two chunks apart, and a missing
       strobe long enough for a forced epoch
   * - L4
     - A record needs more than one 64-bit beat. ``rst_n`` between beats
       drops the tail, and a downstream beat counter is then misaligned for
       good.
     - moderate
     - Every beat carries the channel and its beat index in fixed bits,
       and the interface specification states that a core reset discards a
       partly sent record.
     - ``+test=reset_core`` (``rst_n`` in mid-record, the cut record
       counted and the next record framed from beat 0)
   * - B1
     - With four point-to-point dump links the band under partition 0
       carries about 392 signals, 61% of the Metal3 and Metal5 tracks in
       135 um before its own cells, and all of them must turn north in the
       west zone past the sample buffer.
     - moderate
     - One shared dump link, pipelined along the band, merges each
       partition's words upstream first behind a local registered ready.
       The band carries about 193 signals at its west end, and its height
       comes from a track count at 50% use. The collector and update sender
       sit at the band's west end, and no macro lies across its exit.
     - the top's global route (runs/08: overflow 51, all of it in the west
       zone south of the band and none in the band), and the track count in
       the specification
   * - B2
     - SRAM address and data inputs need 0.7 to 1.0 ns of hold at the slow
       corner with negative setup, and the read path needs no early clock.
       At a common insertion delay about 1,800 memory inputs miss hold by
       about 0.6 ns.
     - moderate
     - Every memory is clocked 0.6 to 0.8 ns ahead of the registers around
       it. The sample buffer's write port is padded instead, to keep the
       capture tree short.
     - hold at slow and fast after the clock tree, with the delay cells
       added per memory reported, and the clock report (runs/08: memories
       0.53 to 0.95 ns ahead at slow, flat hold +0.088 ns at fast)
   * - B3
     - At 0.88 mm2 a partition is 54% by standard-cell density but 66% by
       the tools' figure, which counts macros as cells.
     - moderate
     - The specification keeps standard-cell density over the core less
       the macros. The floorplan script prints both figures, and the
       outline is derived from the first at RTL freeze.
     - the floorplan script's utilization report (runs/08: 54.1%, 69.1%
       counting the memories)
   * - S1
     - Loop rates written in the cycles of slot 7's write-back, or after
       the shadow registers have read slot 0's context for the next chunk.
       Slot 0 then runs one chunk on the old rates while slots 1 to 7 use
       the new ones.
     - moderate
     - The window has a fixed order: slot 7's write-back, then the updates,
       then slot 0's context and code reads, then the replay. The window is
       counted in chunk_cycles.
     - ``+test=updates_phase``, and ``+test=workload``, which prints
       ``FIGURE chunk_cycles``
   * - S2
     - ``rst_n`` is asserted asynchronously while the core's acknowledge is
       high. The AXI side, still running, sees the acknowledge fall in
       mid-transaction, completes the access with read data that the reset
       is clearing, and sends its next request into a core in reset.
     - serious
     - Each side takes the other's reset through a two-flop synchronizer
       whose assertion and release are both synchronous, and ignores the
       handshake while the peer is in reset. Each side clears its own
       handshake registers with a delayed copy of its reset, so the peer
       has stopped looking first. The core side acknowledges an access one
       cycle after performing it, only if the core was up at that edge.
     - ``+test=reset_core``, ``+test=reset_axi``, and the gate-level reset
       sweep (``make reset-sweep``)
   * - S3
     - The 150-chunk minimum was counted from the last epoch chunk. Once a
       strobe is lost and an epoch is forced at 161 chunks, each later
       strobe falls less than 150 chunks after the forced epoch and is
       rejected. The strobe drifts by 1.16 chunks per epoch against the
       forced epochs, so valid strobes are rejected for up to about 128 ms,
       and likewise after a reset or a capture start.
     - serious
     - The minimum is counted from the last accepted strobe, and none is
       counted after a reset or a capture restart. An accepted strobe is
       held until the last epoch's updates are released. The shortened
       record is marked short, so the loops skip it.
     - ``+test=strobes`` (a valid strobe after a forced epoch is accepted)
   * - S4
     - Channel 5 tracks satellite A. Its epoch E is measured and the
       update is due after chunk E + 8. Software restarts channel 5 on
       satellite B at chunk E + 3, and the window after chunk E + 8 writes
       A's rates into B's context.
     - serious
     - A channel start is one request that writes the context, the slot
       enable, the loop state and the active bit, and cancels any pending
       loop update of the channel. The first record after a start is fresh
       and the loops skip it. A start or stop after an epoch's snapshot
       leaves that epoch's record fresh and keeps it from writing the
       channel's loop state.
     - ``+test=reassign``
   * - S5
     - In scan capture (``test_mode`` = 1, ``scan_en`` = 0) the ``smp_clk``
       and ``axi_clk`` registers run on ``clk``. The crossings that
       functional mode times only as bounded asynchronous paths become
       ``clk`` to ``clk`` paths whose hold is never checked, so a capture
       can latch the wrong value and patterns fail on silicon.
     - moderate
     - A scan-capture timing mode, ``capture`` (``test_mode`` = 1,
       ``scan_en`` = 0, every register on ``clk`` at 50 ns), is built at
       both levels and times these paths for setup and hold. It closes at
       both corners at both levels and flat.
     - sign-off's ``slack`` in ``capture`` (runs/08: partition setup
       +2.780 ns at slow and hold +0.053 ns at fast, top +22.885 ns and
       +0.096 ns) and the flat timing in ``capture`` (+22.731 ns and
       +0.088 ns)
   * - R1
     - The envelope comparison decides a step on one 1 ms record. At
       40 dB-Hz the envelope delay's noise is about 15,800 against the
       threshold of 32,768, so an aligned channel is stepped in about 3% of
       epochs (1.2% at 42 dB-Hz), and each false step drives the replica
       about 0.22 chip the wrong way before the comparison steps back.
     - serious
     - Partly fixed. The disagreement ``d_env - t`` is filtered over a
       channel's records (gain 1/4, state in store word 4 [63:32], cleared
       by a step and by the record that clears fresh) before the
       comparison, and DELAY_SCALE is raised to 1280 so that a channel
       half a period early still passes the threshold. A step after three
       disagreeing records in a row, tried first, failed there because
       the mean of ``d_env - t`` half a period early lies inside the
       threshold at a DELAY_SCALE of 768, so only noise carried single
       records over it, and rarely three in a row. Step flags of
       aligned channels fall from 3.8% to 0.76% of records at 40 dB-Hz
       (6,336 records, seeds 51 and 52) and from 1.7% to 0.08% at
       42 dB-Hz (seeds 53 and 54). Every start half a period off steps
       by epoch 4 (late) and 8 (early) at 50 dB-Hz and late ones by
       epoch 4 at 46 dB-Hz, but 3 of 32 early starts at 46 dB-Hz and 11
       of 32 at 40 dB-Hz take no step within 16 epochs, and 4 at
       40 dB-Hz step the wrong way. At 40 dB-Hz most remaining flags undo
       a false unwrap of a noisy ``e_s``, which the filter corrects three
       records late. A third rule, worked out in the loop study, counts a
       wrap of ``e_s`` only when it moves S toward 0. It cut the flags of
       aligned channels at 40 dB-Hz to 6 in 6,336 records (0.095%) and
       stepped every early start at 46 dB-Hz by epoch 14, but of the
       early starts 12 of 32 at 40 dB-Hz and 7 of 32 at 42 dB-Hz took no
       step within 24 epochs, so it was not taken. The limit lies in the
       envelope discriminator near the false lock 0.57 chip early, where
       the filtered disagreement averages -12,196 at 40 dB-Hz against a
       threshold of 32,768. Open at 40 and 42 dB-Hz.
     - ``python3 model/loop_study.py`` (the figures of the RTL's rule
       and of the third rule side by side),
       ``python3 -m unittest discover -s tests/model -p
       test_step_rule.py``, ``+test=half_period`` (steps in the second
       and third records whose loops run, against the model), and
       ``+test=strobes`` and ``+test=reassign``, whose clipped channels
       no longer step
   * - R2
     - A channel restarted while the measurement unit works on it could
       have its old loop state written over the start's values and an
       old update queued after the epoch plus eight chunks.
     - moderate
     - Already handled: the unit keeps a set of channels started or
       stopped since the snapshot and tests it in the cycle that commits a
       channel's store writes and its update, so such a record is fresh,
       writes nothing and queues nothing.
     - ``+test=reassign``, ``+test=updates_phase``
   * - R3
     - Nothing held the digitizer in scan. Its enable comes from a
       synchronizer in a scan chain, so shift patterns could start it, and
       in capture the I and Q flops would take data asynchronous to the
       test clock.
     - moderate
     - ``adc_en`` is held low while ``test_mode`` is 1, and the
       digitizer must hold ``adc_data`` at 0 while ``adc_en`` is low (an
       integration requirement on the analog block).
     - ``+test=capture`` (its scan-capture part checks that the
       digitizer stays off and that every forwarded word is 0)
   * - R4
     - The code loop can move the replica by more than half a lobe cycle
       in one epoch (a start more than about 0.57 chip off, or a held rate
       after a skipped record), which the unwrap then misreads, and the
       comparison mends S with a second step flag.
     - minor
     - ``e_code`` is clamped to 16-bit signed. At the recommended KK1 of
       93 the correction moves the replica by at most 0.114 chip an epoch,
       and 0.227 chip over the two epochs of a held rate, less than half a
       lobe cycle (0.25 chip). The largest move between epoch chunks in
       the loop study's runs is 0.167 chip.
     - ``python3 -m unittest discover -s tests/model -p
       test_step_rule.py`` (the bound at the recommended gains, which the
       18-bit clamp fails, and the moves of 32 half-period starts at
       50 dB-Hz), ``python3 model/loop_study.py``
   * - R5
     - A skipped record reports its resolved delay with the step count of
       the last record whose loops ran, so during a pull-in
       CH_STAT_RESOLVED can be one lobe cycle off.
     - minor
     - Kept and stated in the interface specification: a skipped record's
       resolved delay uses the unchanged step count.
     - ``+test=half_period`` (CH_STAT reads against the model)
   * - F1
     - With the store under the band and the stream's ports east of it,
       371 nets crossed the band at the west edge of ``u_part0``, 59% of
       its 630 Metal3 and Metal5 tracks against the plan's 50%, because
       the stream's buffer put 337 cells in the band over ``u_part0``'s
       memory column, where no blockage kept the west zone's logic out.
       Global routing overflowed in 82 places there.
     - moderate
     - The band's blockage of 20% density also covers ``u_part0``'s
       memory column, so the west zone's logic stays west of the band's
       exit.
     - the top's global route: overflow 51, none at the band's exit
       (runs/08)
   * - F2
     - The first derivation kept the estimate's 347.7 um east column and
       gave a strip of 6,283.68 x 782.46 um (8.0:1) against about 7:1. The
       memories fix only 799.5 um of the partition's width, and the ports
       need 256 um of the column.
     - moderate
     - The east column is 280 um and the partition 1,084.32 x 680.40 um
       (178 rows, 54.1%), so the strip is 5,938.56 x 820.26 um (7.2:1).
     - the floorplan check (utilization, pins on their side) and the
       specification's derivation
   * - F3
     - Six VDD and five VSS TopMetal2 straps stop east of the digitizer's
       keep-out and are fed from the east edge only, about 9 ohm each,
       which the plan's feed at both ends did not state.
     - minor
     - Stated in the specification. The TopMetal1 mesh carries their
       current to the straps beside them.
     - sign-off's ``ir`` on the final layout (runs/08: five VDD and five
       VSS straps fed from the east, drop 0.065% on VDD and 0.039% on
       VSS)
   * - F4
     - The broadcast's and update bus's middle stages, meant for the band
       between ``u_part1`` and ``u_part2``, were placed near the west
       zone, which left a hop of over 4 mm to ``u_part3`` in one cycle.
     - minor
     - Left to the placer. Held in a region over the channel, the stages
       drew both links twice over ``u_part1`` (to the middle and back to
       the first two partitions' stages), and global routing overflowed
       by 255 against 51 without the region. The long hop meets timing,
       since the worst flat setup path lies inside ``u_part0``.
     - the flat timing (runs/08)
   * - F5
     - The capture flops followed the sample buffer's write port to the
       south edge, 200 um from the digitizer's data pins.
     - minor
     - The I and Q flops are held in a region at the data pins, just east
       of the keep-out.
     - the flat timing's capture window at both corners (runs/08: setup
       +4.979 ns and hold +1.042 ns at worst)
   * - H1
     - After a forced epoch at chunk 162, a strobe that comes while chunk
       162 is replayed is accepted, and chunk 163 becomes an epoch chunk as
       well, because ``updates_pending`` rises only two cycles after the
       header of chunk 163. The measurement start for 163 finds the unit
       busy and is dropped. The records of 162 carry the tag 163 and the
       length 1, and the dumps of chunk 163 overwrite those of 162 before
       the later channels are read. A strobe just after a capture restart,
       or the first strobe after ``rst_n`` in a forced epoch's chunk, does
       the same.
     - serious
     - ``epoch_ctrl`` also holds the epoch off while ``armed_q`` is set,
       from the header of an epoch chunk to the next header.
     - ``+test=epoch_spacing``: capture restarted and a strobe while epoch
       chunk 1 is replayed, the next epoch chunk at 10
   * - E1
     - Write KC1 = 0x1234, then hold ``rst_n`` low for 32 cycles. In the
       first ``clk`` cycle after the reset ends the gain registers' clock
       gate is still open (``gain_write | ~core_up``), and the update
       takes the held word, data and strobes, so KC1 reads 0x1234 instead
       of its reset value 0x100. The same holds for every gain register,
       the four channel staging registers and CODE_DATA_LO and
       CODE_DATA_HI when one was the core's last write.
     - serious
     - Each update of ``reg_file`` is qualified with its write.
     - ``+test=reset_core``: a core reset right after a write to each
       affected register, with no write after it, and a read of each in
       the first cycle after the reset ends
   * - E2
     - A start or stop of channel 1 in the one cycle where the measurement
       unit is in SCAN at channel 1 is lost, because the SCAN state loads
       ``restarted`` from the epoch's restarted set. The record is not
       fresh, the unit writes the old loop state over the new channel's
       store words and queues a loop update after the start cancelled it.
       A touch in the WRITE window after the first store write leaves word
       7 rewritten although the record is flagged fresh.
     - serious
     - The SCAN state takes a touch of its channel into ``restarted``.
       A record is made at its first store write, and the writes are all
       or nothing against a touch: one up to that cycle leaves every word
       unwritten and the record fresh, one after it leaves the record
       whole and cancels its loop update. Words 6 and 5 go first, so a
       start's own loop state lands after them.
     - ``+test=collision`` (records with their loops skipped) and
       ``+test=reassign`` (records whose loops run): a start and a stop in
       the SCAN cycle of their channel and in each cycle of its write
       window, with the record's flags, the channel's store words and its
       loop updates checked
   * - E3
     - ``rst_n`` falls. The AXI side sees the core's reset through a
       two-flop synchronizer whose assertion is synchronous, so
       ``s_axi_awready`` and ``s_axi_wready`` stay high for two
       ``axi_clk`` edges, and a write is accepted about three ``clk``
       cycles into the reset and answered with SLVERR. The port checks
       looked at the ready signals only from the fourth cycle of a reset.
     - serious
     - The ready signals follow the core's reset through the AXI side's
       two-flop synchronizer, as the interface specifies, so they can be
       high at the first two or three ``axi_clk`` edges of a core reset. A
       transaction accepted there completes with SLVERR and is never
       performed. The port checks hold the ready signals low from the
       third ``axi_clk`` edge of a core reset and from the first of an AXI
       reset.
     - ``+test=reset_core`` and ``+test=reset_axi``: a write and a read
       presented at each ``clk`` phase of the first cycles of a core reset
       and of an AXI reset
   * - E4
     - Every hand-off constraint file sourced the sign-off command's SDC
       library for the port budgets' reference clock and pin, so a timer
       without that installation could not read it.
     - moderate
     - The hand-off set carries constraints with the reference clock and
       pins written out for the routed design. The project's own
       constraints keep the library.
     - ``make handoff-sdc-check``: the hand-off constraints read with the
       hand-off netlist, Liberty and SPEF of each level in each mode at
       both corners, against sign-off's worst slack
   * - P1
     - The drop-in rested on pins, pin order and outline alone, while the
       levers change the clock insertion. With the padding past the
       partitions gone, the top's ``clk`` registers' mean arrival falls
       from 3.67 to about 3.20 ns at slow. Sign-off still passes, since
       port budgets count from the level's own mean, but in the chip,
       balanced to 3.67 ns, ``epoch_in`` keeps 7.299 - 3.7 - 0.47 = 3.13 ns
       inside the block instead of 3.60, and ``fwd_*`` and ``meas_*``
       leave 0.47 ns early and take that much hold from their receivers.
     - serious
     - The mean arrival of the top's ``clk`` and ``axi_clk`` registers
       stays within 50 ps of release 1.1's at slow and fast, measured by
       the project's clock report on both tops. A chain of buffers at the
       ``clk`` port brings the mean back after the tree. The partition's
       insertion may change.
     - ``make clock-report-lp``, against the clock report of release
       1.1's top; ``make clock-report-lp-fault``, a reference moved by
       60 ps, must fail it
   * - P2
     - The targets did not add up: a partition at 9.27 mW and a top at
       55.8 mW left the top's own logic 9.12 mW, a cut of 26%, where the
       levers give about 1.5 to 3 mW.
     - serious
     - Targets per level: the partition at most 9.27 mW, the top's own
       logic at most 11.09 mW, the top's figure at most 57.7 mW.
     - sign-off's power figure and goal in ``trk_part_lp`` and
       ``trk_top_lp``
   * - P3
     - The ``axi_clk`` alignment chain was named as a lever. It follows
       ``clk``'s arrival (300 ps rule at the AXI port registers, and hold
       between the two clocks).
     - moderate
     - Not a lever. The chain is built after the ``clk`` arrival chain,
       so it aligns to the restored mean.
     - the arrival check of P1, which covers ``axi_clk`` too
   * - P4
     - The arrival chain is sized at the slow corner by the tree stage's
       estimate. At fast it adds the chain's delay divided by its own
       slow-to-fast ratio, which differs from the tree's, and routing
       moves the mean after the tree stage. A chain can add delay but
       never take it away.
     - serious
     - The chain's target is release 1.1's figure by the same estimate at
       the same stage. The routed and extracted layout is judged at both
       corners, and a miss stands open with its figure.
     - ``make clock-report-lp`` at slow and fast for ``clk`` and
       ``axi_clk``
   * - P5
     - ``axi_clk`` has its own port, so a chain at ``clk`` does not move
       it. In shift and capture the ``clock_mux`` takes ``clk`` from the
       tree, and the memories' lead is set inside the tree.
     - moderate
     - The ``axi_clk`` alignment runs after the ``clk`` chain and aligns
       to the new mean. The lead is built and checked after the chain
       (the tree stage fails outside 0.6 to 0.8 ns). Test-mode hold is
       timed in full.
     - the clock report's ``axi_clk`` rows; flat timing in ``shift`` and
       ``capture`` at both corners; the tree stage's lead check
   * - P6
     - The gating rule names no units, so it could gate the capture flops,
       the AXI slave's held registers or the band's holding buffers, whose
       hold windows are tight.
     - moderate
     - Synchronizer stages are excluded by name. The synthesized set has
       152 gates in ``u_ctrl`` (measurement unit, register file, update
       sender, stream), ``u_epoch`` and ``u_replay``, none in the capture
       unit, the AXI slave or the band.
     - the synthesis report's gate list; the capture window and band
       hold in flat timing; sign-off's crossings check
   * - P7
     - Many new gates sit behind the RTL's own gates, which are closed
       most of the time, so they save little and add a gate's delay.
     - moderate
     - The saving is measured per level on the workload, and the figure
       stands as measured.
     - sign-off's power figure of ``trk_top_lp`` against ``trk_top_eco1``
   * - P8
     - A gate of drive 1 driving eight clock pins has a slower edge than a
       ``sg13g2_buf_2`` leaf.
     - moderate
     - The tree builder buffers the net behind each gate where the slew
       needs it.
     - sign-off's clocks check (slew at most 150 ps at typical)
   * - P9
     - An enable path now ends at the gate's enable pin, whose clock
       arrives a gate's delay before the flops'.
     - minor
     - No change ahead of a failing path.
     - sign-off's slack check, clock gating checks included
   * - P10
     - The ``scan_en`` transition into the new test enables is not timed,
       since every mode holds ``scan_en`` constant.
     - moderate
     - As for release 1.1's 87 gates, whose test enables are on the same
       net: ``scan_en`` is held constant in every mode, and its settle time
       around shift and capture is the tester's, as in release 1.1's
       integration notes.
     - the scan shift simulation through every chain of the new netlists
   * - P11
     - An enable cone that reaches another clock's register turns a
       qualified crossing into an asynchronous path into a gate.
     - moderate
     - The crossing check judges the new netlist with its gates.
     - sign-off's crossings check of ``trk_top_lp``
   * - P12
     - A smaller leaf cell gives the memories a slower clock edge, and the
       memories' hold was derived at 0.107 ns of clock slew.
     - moderate
     - The memories stay on their own branch with its buffer. Their lead
       is checked at the tree stage, and hold is timed at every corner.
     - the tree stage's lead check; sign-off's slack check (hold at the
       memories' pins)
   * - P13
     - The partition's insertion changes while its port budgets count
       from its own mean, and at fast its registers move by the insertion
       times the difference of the levels' slow-to-fast ratios.
     - moderate
     - The top's tree is balanced to the new partition through its views.
     - flat timing across both levels in every mode at slow and fast with
       0.05 ns kept; the view check
   * - P14
     - 4 x 9.27 + 11.09 + 9.6 = 57.77 mW, not 57.7.
     - minor
     - The top's goal stays at 57.7 mW as set, which is 0.07 mW tighter
       than the level targets added up.
     - sign-off's goal of ``trk_top_lp``
   * - P15
     - Activity taken from RTL names would leave the new gates' enables at
       a default probability.
     - serious
     - None needed: sign-off's power check runs the workload on the final
       netlist and needs the activity of 95% of the pins, clock pins
       included.
     - sign-off's power check of both new levels
   * - P16
     - Synthesis reads a reset bound other than the constraints'.
     - minor
     - The synthesis hook states it, and layout and sign-off read the
       constraints unchanged.
     - sign-off's slack check (recovery and removal) in every mode
   * - P17
     - Continuous integration does not prove the new gates.
     - minor
     - Sign-off's equivalence and RTL checks of ``trk_top_lp`` prove them
       in ``make signoff``. Continuous integration runs the new levels'
       lock and design checks and their early sign-off.
     - ``make signoff``
   * - P18
     - New cell names would break the drop-in.
     - moderate
     - The modules, LEF macros, Liberty cells and GDS cells keep the names
       ``trk_part`` and ``trk_top``; only configurations and folders are
       new.
     - sign-off's frozen check (pins, pin order, outline); the hand-off
       constraints check
   * - P19
     - The port registers' bound is checked on the mean only.
     - minor
     - Sign-off checks every port register against its level's mean at
       every corner.
     - sign-off's clocks check
   * - P20
     - The plan said that clock gates serve every register group with an
       enable, and a stray line cut the testbench's run table.
     - minor
     - Both corrected in the specification.
     - reading of the specification
   * - P21
     - The hand-off constraints, read in the router's timer, put the new
       partition's worst hold 41 ps and the new top's worst setup at
       typical 54 ps off sign-off's, beyond the 10 ps bound: the two
       timers read a port delay's reference pin differently (sign-off's
       the register's late arrival for the late side and early arrival
       for the early side; the router's as a capture clock, with credit
       for a shared clock path).
     - moderate
     - The new levels' hand-off constraints carry plain port delays with
       the reference register's arrival added as sign-off reads it, and
       the integration notes say so.
     - ``make handoff-sdc-check`` of both new levels, with its two faults
   * - P22
     - A scan chain stitched by location passes between ``clk`` and
       ``axi_clk`` flops; each such hop took nine hold delay cells up to
       the setup limit, and one missed setup by 1 ps.
     - moderate
     - The new top's chains are stitched clock by clock within each slice.
     - scan shift simulation of every chain; sign-off's slack check
   * - P23
     - The new top's tree moves the update sender's channel pointer late
       against the registers it feeds, whose paths are the longest of the
       top.
     - moderate
     - The pointer is clocked one stage up the tree before the repairs.
     - sign-off's slack check; flat timing with 0.05 ns kept
   * - K1
     - Release 1.2 is not signed off by the project's own definition (SIGNOFF
       PASS at every level and every own check passing in one ``make
       signoff``): its run ended with status 2 at the view check and at flat
       timing's hold at fast, and the README did not say so.
     - serious
     - Release 1.3 closes both misses (K2, K3), and the README states for
       every release whether it is signed off by that definition.
     - ``make signoff`` on a clean clone with exit status 0 (record Release
       1.3)
   * - K2
     - The chain through ``u_part1/scan_out[0]`` leaves the partition into a
       sample-clock flop, a hop that ``func`` bounds without clock latency,
       so flat timing drops the partition's tree that its view carries.
     - moderate
     - The ECO reconnects the top's scan segments on the routed database so
       that every partition's scan output enters a register on ``clk``, with
       no cell moved; chains keep their ports and lengths.
     - the view check at every partition pin; ``scan-order-lp-eco`` with its
       fault; the scan shift simulation of every chain
   * - K3
     - The flow judges its hold margin by its own timer, and flat timing
       with extracted parasitics read 7 ps less at one scan hop.
     - moderate
     - The ECO places a delay cell in front of every endpoint that flat
       timing reads below 0.05 ns in any mode, sized by the router with a
       guard equal to the router's excess over flat timing on those paths.
     - ``flat-timing-lp-eco`` with 0.05 ns kept, and its fault on release
       1.2's top
   * - K4
     - The top's longest paths, in the update sender, move with placement
       noise by up to 1.8 ns.
     - moderate
     - Open. Release 1.3 keeps release 1.2's placement and tree; the next
       new layout of the top is to address the sender's placement against
       the store and the arbiter.
     - the next layout's record
   * - K5
     - A clean clone without the flow's install variable synthesized both
       levels and then stopped at a missing platform file.
     - moderate
     - The Makefile stops at once when ``FLOW_HOME``, ``PDK_ROOT`` or
       ``PYTHON_EXE`` is unset or empty, and the tools notes list every
       variable that the build reads.
     - ``make`` with each variable unset (record Release 1.3)
   * - K6
     - ``make signoff`` started a level's sign-off after that level's
       layout had failed.
     - minor
     - A failed build stops the run before any sign-off on that level and
       stops the jobs in the background; the status stays non-zero.
     - ``make signoff`` with a build that fails (record Release 1.3)
   * - K7
     - The README had grown to 405 lines with two targets tables and a
       release history.
     - minor
     - A short README with one targets table and the releases table; the
       history moved to the records.
     - reading of the README
   * - K8
     - The top's register arrival spread at slow grew from 2.972 ns to
       4.115 ns, and no record said which registers sit late or why.
     - minor
     - The record of release 1.3 names them: the 32 ``send_phase`` registers
       of the update sender behind its clock gate, whose subtree crosses the
       measurement store twice round its east end.
     - the clock report of the ECO top (record Release 1.3)
   * - N1
     - ``rst_n`` falls within about 1 ns before an ``axi_clk`` edge while a
       CH_CMD write waits for its request, or while a write is valid in
       idle. The AXI side's copy of the core's reset was cleared at once,
       and the slave's handshake registers, which only the late AXI reset
       clears, read it through paths of different length, so some took
       the new value at that edge and some the old. The state could read
       3'b111, RESPOND could be entered without ``write_valid`` (the port
       hung), ``s_axi_bvalid`` could stay high in idle, or a held write
       was handshaken but neither performed nor answered. Zero-delay
       simulation cannot show it.
     - serious
     - The AXI side takes ``core_side_up`` through two ``axi_clk`` flops,
       so every register of the slave sees one value of the core's reset
       at each edge, and the ready signals that the master sees are the
       ones that the slave records.
     - ``make reset-sweep`` on the routed top with its delays at the slow
       corner: 101 offsets in each case, none failing (20 and 5 fail on
       release 1.3's top, ``make reset-sweep-fault``; record Release 1.4)
   * - N2
     - The core side's handshake registers read ``live``, which the core's
       reset cleared at once, until the late reset cleared them, so they
       too could disagree at one edge. Read through two flops alone, they
       perform an access in the first edges of a reset against registers
       and queues that the reset has already cleared: in simulation of a
       first form of the mend, a CH_CMD write waiting for its queue was
       answered OKAY without being performed.
     - serious
     - The core side starts an access while the second flop of its delay
       chain shows the core up, and acknowledges it one cycle after
       performing it only if the first flop shows that the core was up at
       that edge. An access that the reset overtook gets no acknowledge,
       and the slave answers it SLVERR once its copy of the reset falls.
     - ``+test=reset_core``: a CH_CMD write waiting for its queue, and a
       write held valid in idle, with ``rst_n`` falling at offsets across
       an ``axi_clk`` period; ``make reset-sweep``
   * - N3
     - ``axi_rst_n`` falls just before the edge at which the slave takes a
       write, while the master drops its valid signals with its own reset.
       The slave's handshake registers, which only the late AXI reset
       cleared, read the valid signals and the slave's own reset state, so
       ``request`` could rise while the payload registers took the previous
       transaction's address and zeros, and the core performed that write.
       On release 1.4's routed top 49 of 301 offsets fail (1.08 to 1.56 ns
       before the handshake edge), with a write of partly zeroed data to
       KC1 or a read of KC1 that the master never made.
     - moderate
     - Every slave register that reads the master's inputs takes
       ``axi_rst_n`` at once. Only the request, which the core reads, and
       the slave's copy of the core's reset wait for the late reset. The
       request rises one edge after the handshake from a flag that
       ``axi_rst_n`` clears at once, and ``make reset-reach`` bounds the
       reset's arrival at those registers (2.384 ns at the slow corner,
       limit 13.598 ns).
     - ``make reset-sweep`` case c on the routed top at the slow corner:
       301 offsets in each of two variants, none failing; 49 and 49 fail on
       release 1.4's top (``make reset-sweep-axi-fault``). The directed
       case of ``+test=reset_axi`` at the ports (record Release 1.5)
   * - N4
     - ``rst_n`` falls while a partition writes a code or context word. The
       memory's address and write enable come from registers that the
       reset clears at once, so the write can land at an address with
       some bits cleared, in a code memory a word of another slot's code,
       which repeating the interrupted code load does not restore.
     - moderate
     - Open, in the partition. Not in release 1.4.
     - not covered by a test
   * - N5
     - ``rst_n`` falls while a partition loads its dump output register.
       The register has no reset and its clock gate's enable comes from
       flags that the reset clears at once, so ``dump_data`` can take a
       partly loaded word, where the interface says that it keeps its last
       value.
     - minor
     - Open, in the partition. Not in release 1.4.
     - not covered by a test
   * - N6
     - The interface said that a register sampling the top's and the
       partitions' idle outputs at the first ``clk`` edge after ``rst_n``
       falls already sees them idle. The reset wire to each partition is
       timed to one ``clk`` period, so that holds only where the reset
       arrives before that edge.
     - minor
     - The interface now states the reset's wire and clear delays and the
       one-period bound of the wire to each partition.
     - constraints of both levels (``set_max_delay`` on the reset ports),
       timed by sign-off
   * - N7
     - The core side acknowledged an access if the first flop of its
       reset's delay showed the core up at the edge of the access. When
       ``rst_n`` falls just before that edge, the command queue's full flag
       can clear in time for the handshake state to take the write as
       queued while that flop still takes the core as up, so a CH_CMD write
       that the reset dropped could be answered OKAY.
     - moderate
     - The acknowledge register alone reads the core's reset, one edge
       after the access, when a reset that fell at or before the access's
       edge has cleared it. Found by reading the RTL, not simulated.
     - ``make reset-sweep`` cases a and b on the routed top, none failing
       (record Release 1.5); no offset failed on release 1.4's top either
   * - N8
     - ``meas_ready`` is read by the stream's count and read pointer. A
       receiver whose own reset drops it between edges of ``clk`` can set
       them apart, and the stream then offers stale entries until
       ``rst_n``.
     - minor
     - The interface states that ``meas_ready`` must change only after
       rising edges of ``clk``, also when the receiver resets, unless
       ``rst_n`` is asserted with it. The design is unchanged.
     - reading of the RTL; not simulated
