Release 1.4
===========

Release 1.4 mends release 1.3's reset handshake between the AXI slave and
the register file (review findings N1 and N2) by an ECO of release 1.3's
routed top, ``trk_top_lp_eco2``, with release 1.2's partition
``trk_part_lp`` unchanged. The release run is ``make signoff`` on a clean
clone of commit ``371d80d`` in ``/work/rel14``, beside the checkout, with
an empty HOME, then ``signoff run --release`` on
``signoff/trk_part_lp.toml`` and on ``signoff/trk_top_lp_eco2.toml`` in
the same clone, one after the other because the top reads the
partition's report.

``make signoff`` took 3,071 s (51 minutes), from 00:09 to 01:00
UTC, and ended with exit status 0: both configurations gave SIGNOFF PASS
and every project check passed.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - ``make signoff``
     - ``signoff run --release``
   * - ``trk_part_lp``
     - SIGNOFF PASS, 30 checks passed (rebuilt, levels, faults and record
       not applicable)
     - SIGNOFF PASS, 31 checks passed (rebuilt, levels and faults not
       applicable), 684 s
   * - ``trk_top_lp_eco2``
     - SIGNOFF PASS, 31 checks passed (rebuilt, faults and record not
       applicable), mutants the last to end at 1,970 s
     - SIGNOFF PASS, 32 checks passed (rebuilt and faults not
       applicable), 1,490 s

Lines of the ECO top's sign-off in ``make signoff``::

    PASS  frozen       6 of 6 items passed, 122 s
    PASS  equiv        6 of 6 items passed, 125 s
    PASS  bench        16 of 16 items passed, 133 s
    PASS  crossings    12 of 12 items passed, 255 s
    PASS  slack        66 of 66 items passed, 256 s
    PASS  gatesim      24 of 24 items passed, 1746 s
    PASS  drc          3 of 3 items passed, 1866 s
    PASS  mutants      2 of 2 items passed, 1970 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS trk_top_lp_eco2: 31 passed; not applicable: rebuilt, faults, record

The ``crossings`` check passed with the narrowed ``reset`` entry, whose
``to`` names the three reset synchronizers that the raw resets reach
(``u_core_reset``, ``u_smp_reset`` and the slave's ``u_reset_sync``). It
treats ``clk`` and ``axi_clk`` as one related domain, so it does not see
the path by which release 1.3's slave read the core's reset: the same
entry, run by hand on release 1.3's top (``--only crossings``), passed
there too. The gate-level sweep is the test that fails before the mend.

Sign-off's ``lock`` check compared the project with the locked limits and
bench in both configurations and passed. The ECO top's ``goals`` check
passed its six goals:

.. list-table::
   :header-rows: 1

   * - goal
     - figure
     - bound
   * - power on the workload, typical corner
     - 57.545 mW
     - at most 57.7 mW (release 1.2's goal)
   * - cells added
     - 351
     - at most 400: the patch's 171 gates, the start's 157 buffers and
       delay cells on the old cones that the repair may put back, and a
       fifth more
   * - cells moved
     - 1 (``_13901_``)
     - at most 5, start cells that the repair resizes and legalizes
   * - nets rerouted
     - 962
     - at most 1,000
   * - chunk schedule on the workload
     - 669 cycles
     - at most 857
   * - die area
     - 4,871,164 um2
     - at most 4,871,164 um2

The partition's power is 9.248 mW and its chunk schedule 669 cycles, as in
release 1.3, since its layout is the same. Sign-off counts 11,978 cells in
the partition's synthesis and 18,280 in the patched top's (18,095 in
release 1.2's).

Released levels
---------------

``make released`` rebuilt release 1.1's levels beside the new ones, and
``make signoff`` then compared all six final DEFs with
``signoff/released.sha256``::

    build/trk_part/final.def: OK
    build/trk_top/final.def: OK
    build/trk_top_eco1/final.def: OK
    build/trk_part_lp/final.def: OK
    build/trk_top_lp/final.def: OK
    build/trk_top_lp_eco1/final.def: OK

Release 1.3's ECO top is new to the list, with
``29a9186d821e652c9c032181b2c9d167bd7e9fc6a0a070a56bc7be055dd27995``. The
new ECO top's DEF,
``70c3b8ca3ff91b0920537f99ff95fddd4e70c1db426294f7327cad227dba657a``, is the
same in the release run and in the working build of the checkout. The
comparison's fault, a partition DEF with one digit of its die area changed,
failed it. The released configurations' sign-off (``make
signoff-released``) was not run again, since their layouts are unchanged.

The fault
---------

In release 1.3 the slave's ``core_up`` was the output of a reset
synchronizer that the register file's ``core_up`` register cleared as soon
as ``rst_n`` fell. The slave's ``state``, ready, valid, ``request`` and
``response`` registers, which only the late AXI reset clears, read it as
data through paths of different length. At the slow corner the paths from
``rst_n`` to their D pins take 6.29 ns (``request``) to 7.98 ns
(``state[2]``), against a clock arrival of 3.68 to 3.70 ns, so a fall
between about 2.6 and 4.3 ns before an ``axi_clk`` edge reached some of
them in time for that edge and not others. Zero-delay simulation of the
RTL, in the simulator and in Verilator, passes on release 1.3 and on the
ECO alike.

Reset sweep
-----------

``make reset-sweep`` writes the routed top's SDF at the slow corner (the
extracted wires at sign-off's capacitance scale of 1.12, the registers'
clear arcs timed) and runs its netlist with the kit's cell models, the
partitions as RTL timed at their pins, and timing checks off, so that only
the paths' delays decide which registers see the reset at an edge.
``rst_n`` alone falls at offsets of 0 to 5 ns in 50 ps steps before an
``axi_clk`` edge at the port, in two cases: (a) a second CH_CMD write held
while the first request waits, which must get one response, SLVERR, after
which a write and read-back of KC1 must work; (b) a write of KC2 held
valid in idle, which must be accepted once and answered once.
``make reset-sweep-fault`` runs the same on release 1.3's top and passes
only if the sweep fails there.

.. list-table::
   :header-rows: 1

   * - sweep
     - offsets
     - release 1.3 (a)
     - release 1.3 (b)
     - ECO (a)
     - ECO (b)
   * - slow, 0 to 5 ns by 50 ps (``make reset-sweep``, release run)
     - 101
     - 20 fail
     - 5 fail
     - 0
     - 0
   * - slow, 0 to 14.55 ns by 50 ps (one axi_clk period)
     - 292
     - 20 fail
     - 5 fail
     - 0
     - 0
   * - slow, 3 to 4.5 ns by 10 ps
     - 151
     - 98 fail
     - 25 fail
     - 0
     - 0
   * - fast, 0 to 14.55 ns by 50 ps
     - 292
     - 8 fail
     - 2 fail
     - 0
     - 0

The first row is from the release run; the others were run by hand on the
checkout's build with other plusargs of the same targets. On release 1.3
the sweep reports::

    SWEEP case a held write: 101 offsets, 20 failed, the first at 3.300 ns: held start never answered
    SWEEP case b idle write: 101 offsets, 5 failed, the first at 3.300 ns: write held through the reset accepted and never answered
    RESET SWEEP FAIL

Between 3.30 and 3.45 ns the held write of case (a) is never answered and
the next write is not accepted (the port hangs); between 3.50 and 4.25 ns
``state[1:0]`` takes RESPOND's bits and ``state[2]`` does not, so the
slave returns to IDLE with ``s_axi_bvalid`` held high. In case (b)
``address_ready`` and ``data_ready`` are set while ``state`` stays IDLE,
and the write is handshaken when the core returns and is neither performed
nor answered. On the ECO top every write of case (b) is accepted at one of
the edges at which the synchronizer still shows the core up, and answered
SLVERR with KC2 at its reset value. The path in which a write held through
the reset is accepted after it was not reached at gate level; the bench
covers it at the ports.

The SDF took 1 to 2 s and each sweep 6 to 9 s and 190 MB.

The mend
--------

The slave takes ``core_side_up`` through two ``axi_clk`` flops
(``u_core_reset_sync``, a ``sync_2ff`` cleared by the slave's own reset),
so every register of the slave sees one value of the core's reset at each
edge and the ready signals change only at an edge while the core resets.
The register file clears its copy of the AXI reset with its late reset,
and reads its own reset from the first two flops of its delay chain.

A first form of the mend stopped there: the register file started and
acknowledged accesses while the chain's second flop showed the core up.
In zero-delay simulation of that form a CH_CMD write waiting for its queue
was acknowledged in the first edges of a core reset, after the reset had
cleared the queue, and answered OKAY without being performed, at every
offset. The register file now acknowledges an access one ``clk`` cycle
after performing it, in a state of its own, only if the chain's first flop
shows that the core was up at the edge that performed it; otherwise it
returns to idle without an acknowledge, and the slave answers SLVERR once
its copy of the reset falls. The response therefore comes one ``clk``
cycle later, which moves the first scan-capture burst to 282 cycles after
the CTRL write's response (283 before).

With the AXI reset alone the slave's own reset state still reaches its
handshake registers through the ready and valid outputs, which the
interface requires to fall at once (review finding N3, open).

The ECO
-------

``make eco-lp2`` synthesizes the patched top as release 1.2's top was
synthesized and compares it with release 1.2's synthesized top endpoint by
endpoint. The patched synthesis numbers its inserted clock gates anew, so
the comparison first gives each of them the released name of the gate that
reaches the same registers (152 of 152 matched); without that step 1,160
clock pins read as moved to another clock and the patch stopped::

    inserted clock gates of the patched netlist named as released 152, others 0
    endpoints compared 13047: 109 changed, 12938 same
    changed endpoints 109, at 105 instances and 3 output ports
    new instances 0, removed instances 0, clock pins on another clock 0
    cells to add 171, nets to add 171, database nets reused 147 (6 by complement, 16 by function, 188 by structure)
    solver checks left undecided 0

The changed endpoints are the slave's handshake and payload registers,
whose fire terms read the new ``core_up``, its synchronizer, the register
file's state, acknowledge and payload clock gate, and three output ports.
The patch, repair and finish stages on release 1.3's final database took
16, 48 and 21 s. Sign-off's ``frozen`` check holds pins, pin order,
outline, clock tree and the placement of every kept start cell against
release 1.3's final top; its table excepts the 326 cells that the ECO
sweeps and the one that the repair resized (``_13901_``, nand2_1 to
nand2_2, moved 1.92 um).

Project checks
--------------

Each check ran in ``make signoff`` (``own-checks-lp-eco2`` and
``own-checks-lp-eco2-handoff``), and each fault failed it as it must.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - fault, which failed the check
   * - reset sweep at gate level with the layout's delays
     - 0 of 101 offsets fail in each case
     - release 1.3's top: 20 and 5 fail
   * - equivalence of the ECO netlist with the patched RTL (the project's
       own proof)
     - EQUIVALENT
     - release 1.3's netlist: NOT-EQUIVALENT
   * - flat timing across ``trk_part_lp`` and ``trk_top_lp_eco2``, 0.05 ns
       kept in setup and hold (``--margin``)
     - passes in every mode at both corners (table below)
     - the ECO netlist without ``u_part3``
   * - view check at every partition pin (1,360 pin and check pairs)
     - passes; largest difference -0.041 ns at slow (setup at
       ``u_part2/scan_out[1]``), -0.021 ns at fast
     - the fast view read at the slow corner
   * - capture window at both corners
     - slow: I setup +5.351, hold +1.038 ns, Q +5.307, +1.091 ns; fast:
       +5.037, +1.483 and +5.022, +1.501 ns
     - (part of flat timing)
   * - scan order: every partition output enters its own clock
     - passes, 8 of 8 chains
     - release 1.2's top, on which the plan finds chains to change
   * - scan shift through every chain of the ECO netlist
     - 8 chains of 2,101 to 2,103 flops, each pattern out after exactly as
       many clocks
     - cut, swapped, enable and lockup faults
   * - four-state reset of the patched RTL
     - passes, no control output unknown in the 495 cycles after release
     - ``irq``'s reset taken out
   * - floorplan of the ECO layout, the start's cells where the start has
       them
     - passes
     - a memory turned by 90 degrees
   * - register arrival within 50 ps of release 1.1's
     - ``clk`` +0.022 / +0.009 ns, ``axi_clk`` +0.027 / +0.016 ns at slow
       / fast
     - the reference moved by 60 ps
   * - hand-off constraints within 10 ps of sign-off
     - partition within 1.0 ps, ECO top within 1.7 ps, every mode and
       corner
     - an unmatched reference; the clock port as reference
   * - partition floorplan, equivalence, hand-off
     - pass; EQUIVALENT
     - turned memory
   * - [frozen] table against the build
     - the committed table names the cells that this build removed and
       moved
     - (none planted)
   * - released DEFs
     - six equal their sums
     - a changed die area

The bench
---------

The ECO's bench patch holds the ready signals low from the third
``axi_clk`` edge of a core reset (the first two may still show the core
up), checks at the end of every run that each accepted transaction had its
one response, and adds to ``reset_core`` a second CH_CMD write held while
the first request waits and a write of KC1 held valid in idle, with
``rst_n`` falling at 29 and 118 offsets 0.5 ns apart. On the patched RTL
the 29 held writes end with SLVERR, and of the 118 idle writes 29 are
taken before the fall, 58 in the reset, all SLVERR, and 31 after the
release with OKAY. On the first form of the mend the held writes ended
with OKAY at every offset and 15 idle writes with OKAY before any ``clk``
edge, and the bench failed. ``fail`` became a function, since through the
new end-of-run check it reached a task with timing and Verilator's
generated C++ could not declare it. The twelve runs took 36 s together in
sign-off's Verilator on a loaded machine.

Sign-off's ``mutants`` check drew release 1.3's three survivors (27 of 30
caught): the divider's busy flag and two end-of-chunk registers without
reset, none in the changed logic.

Before and after
----------------

Flat timing across both levels, worst slack in ns:

=======  ======  ==============  ==============  ==============  ==============
mode     corner  setup 1.3       setup 1.4       hold 1.3        hold 1.4
=======  ======  ==============  ==============  ==============  ==============
func     slow    +0.208          +0.219          +0.263          +0.263
func     fast    +2.338          +2.340          +0.094          +0.094
shift    slow    +22.563         +22.564         +0.263          +0.263
shift    fast    +23.952         +23.952         +0.094          +0.092
capture  slow    +22.563         +22.564         +0.263          +0.263
capture  fast    +23.952         +23.952         +0.094          +0.092
=======  ======  ==============  ==============  ==============  ==============

Sign-off's worst slack of the top, every mode and corner: setup +0.349 ns
and hold +0.083 ns in release 1.3, +0.341 and +0.083 ns here.

Not checked
-----------

The sweep covers ``rst_n`` alone against writes; ``axi_rst_n``, reads and
the partitions at gate level are not swept. Review findings N3 to N5 were
found by reading the RTL and are not simulated. The released
configurations' sign-off was not run again.

Release commit
--------------

The release commit holds this record, the README's targets and releases
table from this run, the integration notes' figures, the sign-off figures
that ``--record`` wrote in the clone (``runs/signoff.csv``) and the ECO's
picture; the design, flow and settings are those of ``371d80d``. CI
(``.ci/run`` on a clean clone of ``06bb747``, with an empty HOME) passed in
1,141 s, with the release run sharing the machine for its last 7 minutes;
the commit after it changes only the pending list and the integration
notes. CI on a clean clone of the release commit ``d317125``, alone on the
machine, passed in 952 s.
