Release 1.5
===========

Release 1.5 mends release 1.4's AXI reset handling (review finding N3) and
the core side's acknowledge (review finding N7) by an ECO of release 1.4's
routed top, ``trk_top_lp_eco3``, with release 1.2's partition
``trk_part_lp`` unchanged. The release run is ``make signoff`` on a clean
clone of commit ``ce51bcf`` in ``/work/rel15``, beside the checkout, with
an empty HOME, then ``signoff run --release`` on
``signoff/trk_part_lp.toml`` and on ``signoff/trk_top_lp_eco3.toml`` in
the same clone, one after the other because the top reads the
partition's report.

``make signoff`` took 4,464 s (74 minutes), from 05:32 to 06:46
UTC, and ended with exit status 0: both configurations gave SIGNOFF PASS
and every project check passed. CI on a clean clone of the same commit and
a sign-off of the ECO top's bench, coverage and mutants in the checkout
shared the machine for its first 40 minutes.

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
       applicable), 705 s
   * - ``trk_top_lp_eco3``
     - SIGNOFF PASS, 31 checks passed (rebuilt, faults and record not
       applicable), drc the last to end at 2,425 s
     - SIGNOFF PASS, 32 checks passed (rebuilt and faults not
       applicable), 1,520 s

Lines of the ECO top's sign-off in ``make signoff``::

    PASS  frozen       6 of 6 items passed, 151 s
    PASS  equiv        6 of 6 items passed, 168 s
    PASS  crossings    12 of 12 items passed, 208 s
    PASS  bench        16 of 16 items passed, 350 s
    PASS  slack        66 of 66 items passed, 426 s
    PASS  power        4 of 4 items passed, 613 s
    PASS  gatesim      24 of 24 items passed, 2032 s
    PASS  mutants      2 of 2 items passed, 2335 s
    PASS  drc          3 of 3 items passed, 2425 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS trk_top_lp_eco3: 31 passed; not applicable: rebuilt, faults, record

The ``crossings`` check passed with release 1.4's ``reset`` entry, whose
``to`` names the three reset synchronizers that the raw resets reach. The
slave's registers that now take ``axi_rst_n`` at once are cleared from the
output of its ``u_reset_sync``, inside the AXI domain, so the entry stays
as narrow as it was. As in release 1.4, the check treats ``clk`` and
``axi_clk`` as one related domain and does not see the race; the
gate-level sweep is the test that fails before the mend.

Sign-off's ``lock`` check compared the project with the locked limits and
bench in both configurations and passed. The ECO top's ``goals`` check
passed its six goals:

.. list-table::
   :header-rows: 1

   * - goal
     - figure
     - bound
   * - power on the workload, typical corner
     - 57.435 mW
     - at most 57.7 mW (release 1.2's goal)
   * - cells added
     - 74
     - at most 85: the patch's 49 gates, its register and tie cell, the 9
       buffers of the old cones that the repair may put back, about 8
       buffers for the slave's reset net, and a fifth more
   * - cells moved
     - 0
     - at most 5
   * - nets rerouted
     - 196
     - at most 250: the patch's 50 nets and the 62 endpoints' nets, each
       with about one neighbour, and a tenth more
   * - chunk schedule on the workload
     - 669 cycles
     - at most 857
   * - die area
     - 4,871,164 um2
     - at most 4,871,164 um2

The partition's power is 9.248 mW and its chunk schedule 669 cycles, as in
release 1.4, since its layout is the same. Sign-off counts 11,978 cells in
the partition's synthesis and 18,144 in the patched top's (18,280 in
release 1.4's).

Released levels
---------------

``make released`` rebuilt release 1.1's levels beside the new ones, and
``make signoff`` then compared all seven final DEFs with
``signoff/released.sha256``::

    build/trk_part/final.def: OK
    build/trk_top/final.def: OK
    build/trk_top_eco1/final.def: OK
    build/trk_part_lp/final.def: OK
    build/trk_top_lp/final.def: OK
    build/trk_top_lp_eco1/final.def: OK
    build/trk_top_lp_eco2/final.def: OK

Release 1.4's ECO top is new to the list, with
``70c3b8ca3ff91b0920537f99ff95fddd4e70c1db426294f7327cad227dba657a``. The
new ECO top's DEF,
``8c887e53e427faaf8901994267d1e060a0d27b1a46a7eead40035444c50ce611``, is the
same in the release run and in the working build of the checkout. The
comparison's fault, a partition DEF with one digit of its die area changed,
failed it. The released configurations' sign-off (``make
signoff-released``) was not run again, since their layouts are unchanged;
a ``make signoff`` of release 1.4's commit on this machine, before the
change, ended with exit 0 and SIGNOFF PASS for both of its configurations.

The fault
---------

In release 1.4 every handshake register of the slave (``state``, the
ready and valid registers, ``request``, ``request_write`` and
``response``) was cleared only by the late AXI reset, four ``axi_clk``
edges after ``axi_rst_n``, and read the master's valid signals, which a
master in reset drops between edges, and the slave's own ``core_up`` and
``local_up``, which ``axi_rst_n`` cleared at once. In ``ACCEPT_WRITE``
``request`` followed ``write_fire`` through the state logic, while the
payload followed it through its clock gate's enable and its own select.
When ``axi_rst_n`` falls in the window in which those registers see the
edge differently, ``request`` rises with a payload that the write did not
load, and the register file, which sees the AXI reset through two ``clk``
flops, performs it. Zero-delay simulation cannot show it.

The gate-level sweep below fails on release 1.4's routed top with its own
delays at 49 of 301 offsets in each variant, 1.08 to 1.56 ns before the
handshake edge as the registers see it::

    SWEEP case c GAP_COUNT read: 301 offsets, 49 failed, the first at 1.080 ns: register file took a write of 0x0000abcc to 0x0040 with strobes 1011 while the master presented a write of 0x0000abcd to 0x0040 with strobes 1111
    SWEEP case c CH_CMD read: 301 offsets, 49 failed, the first at 1.080 ns: register file took a write of 0x0000abcc to 0x0040 with strobes 1011 while the master presented a write of 0x0000abcd to 0x0040 with strobes 1111
    RESET SWEEP FAIL

From 1.08 to 1.31 ns the register file takes the KC1 write with part of
its data and strobes from the previous read's zeros (KC1 then reads
0xABCC, 0x83CC, 0x03CC or 0x0000), and from 1.32 to 1.56 ns a read of KC1
that the master never made. On this layout the address registers always
took the write, so no other register was written. A delay added at the
slave's payload clock gate in a copy of the SDF widens the window (0.3 ns:
79 offsets; 1.0 ns: 149, with writes of ID, IRQ_ENABLE and GAP_COUNT;
1.2 ns: 157, with GAP_COUNT cleared and channel 0 stopped), and the timer
gives those payload registers 1.369 ns of hold slack at slow, which is
where ordinary writes start to break.

The core side had a hazard of the same kind (review finding N7), found
by reading the RTL: its handshake state reads the command queue's full
flag and the store's grant and valid, which ``rst_n`` clears at once, and
it acknowledged an access if the first flop of its reset's delay showed
the core up at the edge of the access. Where the queue's flag cleared in
time for the state while that flop still took the core as up, a CH_CMD
write dropped by the reset could be answered OKAY. No offset of the
sweep's rst_n cases reached it on release 1.4's top.

Reset sweep
-----------

``make reset-sweep`` writes the routed top's SDF at the slow corner and
runs its netlist with the kit's cell models, the partitions as RTL timed
at their pins, and timing checks off. Cases a and b are release 1.4's
(``rst_n`` alone at 101 offsets). Case c drops ``axi_rst_n`` with the
master's valid signals at offsets of 0 to 3 ns in 10 ps steps before the
edge at which the slave would take a write of 0x0000ABCD to KC1, after a
read of GAP_COUNT (made 1 by one chunk of capture) or of CH_CMD (channel
0 active). After the reset KC1 must read its old value or 0xABCD,
GAP_COUNT and channel 0 must be as they were, no ready or response valid
may show in the reset, and the next accesses must complete. Inside the
netlist, each edge of the register file's payload clock gate
(``u_ctrl.u_regs.u_payload_gate``, which clocks its 51 payload flops
alone) is one request that the core takes, and its direction, address,
data and strobes must be those of a transaction that the master made.

.. list-table::
   :header-rows: 1

   * - sweep
     - offsets
     - release 1.4
     - release 1.5
   * - case c, both variants, layout's delays (release run)
     - 301 each
     - 49 and 49 fail
     - 0 and 0
   * - case c, 0.3 ns added at the slave's payload gate
     - 301 each
     - 79 and 79 fail
     - 0 and 0
   * - case c, 1.0 ns added at the slave's payload gate
     - 301 each
     - 149 and 149 fail
     - 0 and 0
   * - cases a and b (``rst_n``), release run
     - 101 each
     - 0 and 0 (20 and 5 on release 1.3)
     - 0 and 0

The rows with added delay were run by hand on the checkout's build
(``RESET_SWEEP_DELAY_NS``); release 1.4's figures with added delay come
from the same bench and recipe on its release build. On release 1.5 every
write of case c at every offset was dropped. The sweep took 38 s on the
ECO top and 57 s on release 1.4's (case c alone).

``make reset-reach`` reads the same layout with the clear arcs on and
takes the latest falling arrival of ``axi_rst_n``, from the port, at the
outputs of the registers behind the slave's reset synchronizer: 44
registers, the last cleared 2.384 ns after the port
(``data_ready``), against a limit of 13.598 ns, one ``axi_clk`` period
less a nanosecond for the path from such a register to its reader. It
fails with a limit of 1 ns, and on release 1.4, whose synchronizer
clears 3 registers.

The mend
--------

Every slave register that reads the master's inputs (state, the ready and
valid registers, the response, the read data and a new flag ``taken``) is
cleared by ``axi_rst_n`` at once, so whatever it takes at the edge where
the reset falls is cleared again within 2.4 ns. ``request`` alone, which
the register file reads, keeps the late reset and changes only at an
edge. It rises one ``axi_clk`` edge after the handshake from ``taken``,
which it alone reads, and a reset that fell near the handshake's edge
has cleared ``taken`` by then. ``request_write`` became a register
without reset on the slave's clock, loaded with the payload, so that the
core side never sees the direction change while the request is high. The
slave's copy of the core's reset is cleared by the late reset, so it too
changes only at an edge.

In the register file, ``CONFIRM`` now sets ``acknowledge`` from
``core_up``, read by that register alone, one edge after the access; a
reset that fell at or before the access's edge has cleared ``core_up`` by
then. An ``ACKNOWLEDGE`` state entered without an acknowledge ends at
once. Until the late reset the state can still take values that
disagree, but it performs nothing, since every write needs ``core_up``,
and answers nothing.

A request reaches the register file one ``axi_clk`` cycle later than in
release 1.4, so each response comes one ``axi_clk`` cycle later. The first
scan-capture burst stays 282 cycles after the CTRL write's response,
because the added cycle lies before the write is performed.

A reading of every register of the top and of the partition for this
class (a register that reads a value that an asserted reset changes
between edges while not cleared at once by it) found, beside N3 and N7,
release 1.4's open N4 and N5 in the partition, and that the measurement
stream's count and read pointer both read ``meas_ready`` (review finding
N8): the interface now requires the receiver to change it only after
edges of ``clk``, also in its own reset. The context memory and sample
buffer can take a word at a partly cleared address at ``rst_n``, but that
word is written again before anything reads it.

The ECO
-------

``make eco-lp3`` synthesizes the patched top as release 1.4's was and
compares it with release 1.4's patched synthesis endpoint by endpoint::

    inserted clock gates of the patched netlist named as released 152, others 0
    endpoints compared 13049: 60 changed, 2 new, 12987 same
    changed endpoints 62, at 51 instances and 2 output ports
    new instances 1, removed instances 0, clock pins on another clock 0
    cells to add 49, nets to add 50, database nets reused 41 (6 by complement, 52 by function, 51 by structure)
    solver checks left undecided 0

A first form that loaded ``request_write`` with the payload behind the
payload's clock gate moved it to another clock, which the patch cannot
follow, and stopped there. The changed endpoints are the slave's
handshake registers (their clear pins and cones), ``request``,
``request_write``, the register file's acknowledge and state, and the
two response valid outputs, which no longer read ``local_up``. The patch,
repair and finish stages on release 1.4's final database took 29, 52 and
28 s. The repair added 23 buffers: 11 for slew and 3 for fanout on the
slave's reset net, which now reaches 44 registers, and 9 for hold, two of
them on the measurement unit's paths. Nothing was resized or moved.
Sign-off's ``frozen`` check holds pins, pin order, outline, clock tree and
the placement of every kept start cell against release 1.4's final top;
its table excepts the 41 cells that the ECO sweeps and lists the new
register.

Project checks
--------------

Each check ran in ``make signoff`` (``own-checks-lp-eco3`` and
``own-checks-lp-eco3-handoff``), and each fault failed it as it must.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - fault, which failed the check
   * - reset sweep at gate level with the layout's delays
     - 0 of 101, 101, 301 and 301 offsets fail (cases a, b and both
       variants of c)
     - release 1.3's top: 20 and 5 fail in cases a and b; release 1.4's
       top: 49 and 49 in case c
   * - reset reach of ``axi_rst_n``
     - 44 registers, the last 2.384 ns after the port
     - a limit of 1 ns
   * - equivalence of the ECO netlist with the patched RTL (the project's
       own proof)
     - EQUIVALENT
     - release 1.4's netlist: NOT-EQUIVALENT
   * - flat timing across ``trk_part_lp`` and ``trk_top_lp_eco3``, 0.05 ns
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
     - 8 chains of 2,102 to 2,103 flops, each pattern out after exactly as
       many clocks
     - cut, swapped, enable and lockup faults
   * - four-state reset of the patched RTL
     - passes, no control output unknown in the 507 cycles after release
     - ``irq``'s reset taken out
   * - floorplan of the ECO layout, the start's cells where the start has
       them
     - passes
     - a memory turned by 90 degrees
   * - register arrival within 50 ps of release 1.1's
     - ``clk`` +0.022 / +0.009 ns, ``axi_clk`` +0.030 / +0.017 ns at slow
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
     - seven equal their sums
     - a changed die area

The bench
---------

The ECO's bench patch moves ``TOUCH_DELAY``, from a CH_CMD write's
handshake to its touch, from 3 to 5 ``clk`` cycles: the request rises two
``clk`` cycles later, the register file takes it at h+3 and pushes the
command at h+4. With 3, ``reassign`` failed with 17 errors and the
collision run's fresh boundary read 124; with 5 it is 126 again, as in
release 1.4. ``reset_axi`` gains the directed case at the ports: after a
read of GAP_COUNT (29 steps) or of CH_CMD with channel 0 active (29
steps), a write of KC1 whose handshake edge ``axi_rst_n`` precedes by
0.25 to 14.25 ns in 0.5 ns steps, with the valid signals dropped with
it. KC1 must read its old value or 0xABCD, GAP_COUNT and channel 0 must be
as they were, each accepted transfer must have its one response, and no
ready or response valid may be high in the reset. Every write is dropped
in zero-delay simulation, on release 1.4's RTL as on the mend, since every
register sees the valid signals low at that edge; the case fails on the
RTL with the slave's registers given the routed netlist's skew (at 0.25
and 0.75 ns) and on a payload select inverted. The twelve runs took
64 s in sign-off's Verilator on the loaded machine (46 s in the checkout's
run).

Sign-off's ``mutants`` check drew release 1.4's three survivors (27 of 30
caught): the divider's busy flag and two end-of-chunk registers without
reset, none in the changed logic.

Before and after
----------------

Flat timing across both levels, worst slack in ns:

=======  ======  ==============  ==============  ==============  ==============
mode     corner  setup 1.4       setup 1.5       hold 1.4        hold 1.5
=======  ======  ==============  ==============  ==============  ==============
func     slow    +0.219          +0.219          +0.263          +0.263
func     fast    +2.340          +2.340          +0.094          +0.094
shift    slow    +22.564         +22.564         +0.263          +0.263
shift    fast    +23.952         +23.952         +0.092          +0.092
capture  slow    +22.564         +22.564         +0.263          +0.263
capture  fast    +23.952         +23.952         +0.092          +0.092
=======  ======  ==============  ==============  ==============  ==============

Sign-off's worst slack of the top, every mode and corner: setup +0.341 ns
and hold +0.083 ns in release 1.4, +0.340 and +0.083 ns here.

Not checked
-----------

The sweep covers writes cut by ``axi_rst_n`` before their handshake edge;
reads cut by it, falls after the edge, the fast corner and the partitions
at gate level are not swept, and timing checks are off in it. Review
findings N7 and N8 were found by reading the RTL and are not simulated
at gate level; N4 and N5 stay open in the partition. The released
configurations' sign-off was not run again.

Release commit
--------------

The release commit holds this record, the README's targets and releases
table from this run, the integration notes' figures, the sign-off figures
that ``--record`` wrote in the clone (``runs/signoff.csv``), the pending
list and the ECO's picture; the design, flow and settings are those of
``ce51bcf``. CI (``.ci/run`` on a clean clone of ``ce51bcf``, with an
empty HOME) passed in 1,351 s while the release run shared the machine,
over the 20 minutes that CI is allowed. CI on a clean clone of the release
commit ``08d36b7``, alone on the machine, passed in 965 s; the commit after
it adds only this sentence.
