ECO of the top for E1 to E3
===========================

A reading of release 1.0's RTL against the interface specification found
three faults in the top's own logic (review findings E1 to E3). The block
was released, so they are fixed by an ECO of the top on release 1.0's
routed database. The partition is untouched. The tests came first, each
written from the interface specification at the ports, and each was run
on the released RTL before its fix.

Tests on the released RTL
-------------------------

The bench allows twelve runs and all were in use, so each test went into
the run whose subject it shares: E1 and the core-reset half of E3 into
``reset_core``, the AXI-reset half of E3 into ``reset_axi``, and E2 into
``collision`` (records with their loops skipped) and ``reassign`` (records
whose loops run, at the normal sample clock). With the test patches alone
on release 1.0's RTL, ``reset_core``, ``collision`` and ``reassign``
failed::

    ERROR 92311 ns: KC1 reads 0x0000feff after a core reset that followed its write of 0x0000feff, expected 0x00000100
    ... the same for all thirteen registers, up to
    ERROR 96341 ns: CODE_DATA_HI reads 0xffffffff after a core reset that followed its write of 0xffffffff, expected 0x00000000
    ERROR 99764 ns: write presented 0.5 clk cycles after rst_n fell accepted at an axi_clk edge with rst_n asserted or just released
    [99764 ns] %Error: trk_port_checks.sv:105: Assertion failed in trk_tb.checks: AXI ready high while rst_n is asserted or just released

    ERROR 260991 ns: channel 6 stopped at offset 0: touched long before its record, which is not fresh (flags 0x46)
    ERROR 490428 ns: channel 11 stopped at offset 127: fresh record, but CH_STAT_RESOLVED changed from 0x00000000 to 0x00000f84
    BENCH FAIL: 7 errors in test=collision

    channel 6 stopped at offset 0 (first write at 126): record flags 0x10, expected 0x48
    channel 22 stopped at offset 127 (first write at 126): CH_STAT word 2 reads 0x0005839c, expected 0x00125d38
    (20 errors in test=reassign)

``reset_axi`` passed on the released RTL, because the slave already drops
its ready signals as soon as ``axi_rst_n`` falls. Its new part guards that
behaviour and cannot show E3. With the fixes, all twelve runs pass in
Verilator and in the simulator.

Fixes
-----

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - Finding
     - Fix (patch in ``eco/trk_top_eco1``)
     - Planted fault that fails its run
   * - E1
     - each update of a gain, staging or code data register is qualified
       with its write (``01-register-update-needs-write.patch``)
     - the fix taken back: ``reset_core``
   * - E2
     - SCAN takes a touch of its channel into ``restarted``; a record is
       made at its first store write (register ``kept``), a touch up to
       that cycle leaves every word unwritten, one after it leaves the
       record whole and cancels its loop update; words 6 and 5 go first
       (``02-touch-in-scan.patch``)
     - the fix taken back: ``collision``; the loop-update term, the
       write order and ``kept`` each taken back: ``reassign``
   * - E3
     - the AXI side's copy of the core reset is a reset synchronizer,
       cleared with the core's reset (with ``rst_n`` itself in test mode,
       where ``core_side_up`` is a scan flop) and released after two
       ``axi_clk`` edges (``03-core-reset-clears-ready.patch``)
     - the fix taken back: ``reset_core``

Sign-off's ``faults`` check planted all six and each failed its run (6 of
6). The reference model's cases still pass bit for bit, so no fix changes
what the model predicts. The interface specification now states when a
record is made.

The ECO
-------

``make eco`` synthesizes the patched top with the released script and
compares it with release 1.0's synthesized netlist endpoint by endpoint.
An endpoint counts as unchanged only when its cone is proved equal, by
structure, by a truth table over the shared nodes or by an SMT solver. A
first comparison by structural hashing alone flagged 3,114 endpoints that
the new synthesis had only reshaped. The exact comparison found 589
changed endpoints at 584 instances (581 registers and 3 clock gates) and 3 output ports (E1 and E3 alone
gave 386, the count that the equivalence checker gave between the two
netlists). Their new cones need 1,614 gates, and 1,153 nets of the
database are reused where they compute the same function. The patch adds
one register, ``u_ctrl.u_meas.kept``.

The first detailed routes of the patch left 4,027 violations, then 350 to
662. Placing each new cell where its old cone stood, editing and routing
in one incremental session and taking each reused signal from the nearest
net of its buffer tree brought them to 0. Repair with buffers alone left
func setup at -0.11 ns at slow. Repair rounds that are routed and
extracted before the next one, with start cells on late paths freed as a
last resort, reached +0.057 ns.

Sign-off's first read of that layout stopped in its netlist reader, since
the patch's tie cell and its net had one name; the net is now named apart.
The flat timing then read +0.033 ns at ``meas_data[62]``, short of the
0.05 ns margin, where the top's own timing read +0.336 ns: flat timing
counts an output's budget from the mean clock arrival over the registers
of both levels, up to 0.31 ns later than the top's own mean, and the
ECO's rerouted wires had added 0.11 ns to that path. The repair now adds
0.31 ns to each output's delay in its own session, and the port reads
+0.443 ns flat. The new register first went into chain 1, which made the
chains 726 to 728 flops long against the floorplan check's one flop of
spread. It now joins a chain that is shortest at this level (chain 4 in
the release run, behind ``u_ctrl.u_meas.beat[0]``). Clocked at first from
its scan neighbour's leaf net, it read 258 ps of clock slew at the typical corner in
sign-off (at most 150 ps), since the leaf's buffer stood far from it; it
now takes the leaf net of the nearest register whose leaf has room.

The figures of the patch, the changes and the timing tables of this
record come from the release run's clean build (record 12); the history
of the route and repair above, and the bench's run times below, come from
working builds. The working build had synthesized the patched top with the
partition's timing views read in, unlike the released top, and its patch
had 1,619 gates and 1,139 reused nets. The [frozen] table is written from
the clean build.

Changes against release 1.0's final top (sign-off's ``frozen`` figures):

.. list-table::
   :header-rows: 1

   * - figure
     - ECO
     - goal
   * - cells added
     - 2,521
     - at most 2,900
   * - cells removed (swept)
     - 1,835
     -
   * - start cells resized
     - 26
     -
   * - start cells moved
     - 37
     - at most 120
   * - nets rerouted
     - 7,020
     - at most 8,000

The goals were set from the patch before the ECO's first sign-off run,
at 2,900 cells added, 40 moved and 8,000 nets rerouted. Sign-off counts
as rerouted every net whose wires changed, including the neighbours that
detailed routing rips up (7,194 on the first layout against 5,360 nets
with changed pins), so the bound on nets has a third more than the nets
with changed pins. The output budgets of the repair then freed more start
cells on the stream's output paths (98 moved on a working build, against
37 before), and the bound on moves was derived again at 120 before the
release run, which moved 37. Pins, pin order, outline,
the clock tree (but for the added register) and the place of every other
start cell are those of release 1.0.

.. image:: trk_top_eco1_cells.png
   :width: 100%
   :alt: the top with the ECO's new cells in red, around the measurement store and the AXI corner of the west zone

Timing
------

The layout flow's own timing of the start and of the ECO on the release
run's build (worst slack in ns, TNS 0 everywhere):

.. list-table::
   :header-rows: 1

   * - scene
     - setup, release 1.0
     - setup, ECO
     - hold, release 1.0
     - hold, ECO
   * - func slow
     - +0.082
     - +0.063
     - +0.277
     - +0.283
   * - func fast
     - +2.144
     - +2.134
     - +0.089
     - +0.089
   * - shift and capture, slow
     - +22.068
     - +22.061
     - +0.277
     - +0.283
   * - shift and capture, fast
     - +23.708
     - +23.707
     - +0.089
     - +0.089

Flat timing across the partition and the top (``make flat-timing`` and
``make flat-timing-eco``, TNS 0 everywhere):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, release 1.0
     - setup, ECO
     - hold, release 1.0
     - hold, ECO
   * - func slow
     - +0.089
     - +0.199
     - +0.302
     - +0.308
   * - func fast
     - +2.328
     - +2.323
     - +0.055
     - +0.055
   * - shift and capture, slow
     - +22.228
     - +22.220
     - +0.302
     - +0.308
   * - shift and capture, fast
     - +23.834
     - +23.833
     - +0.055
     - +0.055

The capture window is met by setup +5.017 ns and hold +1.029 ns at
worst. The view check found the listed worst paths at their own level within 0.000 ns, and every partition pin within 0.021 ns at slow and 0.009 ns at fast.

Not done or open
----------------

- The E2 tests in ``collision`` cover channels 4 to 31 at offsets -4 to
  +4 around the scan and 122 to 132 around the record's first beat; those
  in ``reassign`` use two sweep epochs, and a start one cycle after the
  first write counts only on a record that steps, which depends on the
  run's random samples. The test relies on three latencies of the RTL
  (handshake, request and stream), of which only the first is checked at
  the ports.
- Only 4 of the 11 offsets of each E3 sweep fall where the released RTL
  fails; the others are margin. The release of a reset is always at the
  same ``axi_clk`` phase.
- The bench's twelve runs took 43 to 54 s on a loaded machine, over the
  40 s that sign-off names as the point where its gate-level and mutant
  runs slow down.
- The ECO's route converges unevenly near the store's south-west corner
  (574, 351, 212, 235, 185, 0 violations over the calls of one run); a
  larger patch could need more than its twelve calls.
