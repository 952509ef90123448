Release 1.3
===========

Release 1.3 closes release 1.2's two open items by an ECO of release 1.2's
routed top, ``trk_top_lp_eco1``, with release 1.2's partition
``trk_part_lp`` unchanged. The release run is ``make signoff`` on a clean
clone of commit ``cde1489`` in ``/work/rel13``, beside the checkout, with
an empty HOME, then ``signoff run --release`` on
``signoff/trk_part_lp.toml`` and on ``signoff/trk_top_lp_eco1.toml`` in
the same clone, one after the other because the top reads the
partition's report.

``make signoff`` took 3,218 s (54 minutes), from 09:33 to 10:27 UTC, and
ended with exit status 0: both configurations gave SIGNOFF PASS and every
project check passed.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - ``make signoff``
     - ``signoff run --release``
   * - ``trk_part_lp``
     - SIGNOFF PASS, 30 checks passed (rebuilt, levels, faults and record
       not applicable), 919 s
     - SIGNOFF PASS, 31 checks passed (rebuilt, levels and faults not
       applicable), 655 s
   * - ``trk_top_lp_eco1``
     - SIGNOFF PASS, 31 checks passed (rebuilt, faults and record not
       applicable), mutants the last to end at 1,902 s
     - SIGNOFF PASS, 32 checks passed (rebuilt and faults not
       applicable), 1,315 s

Sign-off's ``lock`` check compared the project with the locked limits and
bench in both configurations and passed. The ECO top's ``goals`` check
passed its six goals:

====================  ==========  ================
goal                  figure      bound
====================  ==========  ================
power                 57.543 mW   at most 57.7
cells added           1           at most 12
cells moved           0           at most 0
nets rerouted         12          at most 22
chunk schedule        669 cycles  at most 857
die area              4.8712 mm2  at most 4.8712
====================  ==========  ================

Its ``frozen`` check held pins, pin order, outline, placement and clock
tree against release 1.2's final top and passed. Mutants: 27 of 30 caught
(90%, at least 85), 20 of 20 in control, the same three survivors as the
released tops (``signoff/pending``).

Released levels
---------------

``make released`` rebuilt release 1.1's levels beside the new ones, and
``make signoff`` then compared all five final DEFs with
``signoff/released.sha256``::

    build/trk_part/final.def: OK
    build/trk_top/final.def: OK
    build/trk_top_eco1/final.def: OK
    build/trk_part_lp/final.def: OK
    build/trk_top_lp/final.def: OK

.. list-table::
   :header-rows: 1

   * - level
     - SHA-256 of ``final.def``
   * - ``trk_part``
     - ``15b3ab8b43304979c636b3c5fa918caf905ec40c90ebd6cfd4c4513a1fe47e67``
   * - ``trk_top``
     - ``8acc3b6c7789e8d5a9b1c0c48dbe159b6aaa01ce6a81cc122a32e4ba0d6c0288``
   * - ``trk_top_eco1``
     - ``ee95297ea16ff3b99d31d919c7c62956eb368655fe229ecef9be223bd48d64a3``
   * - ``trk_part_lp``
     - ``a05178171e7266933b679ef941458386486b8f995a11b2ce99e7214f3abe40ee``
   * - ``trk_top_lp``
     - ``8fca79fdb43aff229723e235f921f4e3c117523469241ec6cf4fdc282359b1d2``
   * - ``trk_top_lp_eco1`` (new)
     - ``29a9186d821e652c9c032181b2c9d167bd7e9fc6a0a070a56bc7be055dd27995``

The ECO top's DEF of the release run equals that of the working build in
the checkout. The comparison's fault, a partition DEF with one digit of
its die area changed, failed it. The released configurations' sign-off
(``make signoff-released``) was not run again, since their layouts are
unchanged.

Project checks
--------------

Each check ran in ``make signoff`` (``own-checks-lp-eco`` and
``own-checks-lp-eco-handoff``), and each fault failed it as it must.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - fault, which failed the check
   * - flat timing across ``trk_part_lp`` and ``trk_top_lp_eco1``, 0.05 ns
       kept in setup and hold (``--margin``)
     - passes in every mode at both corners (table below)
     - the ECO netlist without ``u_part3``; release 1.2's top, whose hold
       at fast misses the margin
   * - view check at every partition pin (1,360 pin and check pairs)
     - passes; largest difference -0.041 ns at slow (setup at
       ``u_part2/scan_out[1]``), -0.021 ns at fast
     - the fast view read at the slow corner
   * - capture window at both corners
     - slow: I setup +5.352, hold +1.037 ns, Q +5.308, +1.091 ns; fast:
       +5.038, +1.483 and +5.023, +1.500 ns
     - (part of flat timing)
   * - scan order: every partition output enters its own clock
       (``scan-order-lp-eco``)
     - passes, 8 of 8 chains
     - release 1.2's top, on which the plan finds chains to change
   * - scan shift through every chain of the ECO netlist
     - 8 chains of 2,101 to 2,103 flops, each pattern out after exactly as
       many clocks; partition 2 chains of 1,375 and 1,376
     - cut, swapped, enable and lockup faults
   * - four-state reset of both levels
     - passes
     - a register's reset taken out (``irq``, ``dump_valid``)
   * - floorplan of the ECO layout, the start's cells where the start has
       them
     - passes
     - a memory turned by 90 degrees
   * - register arrival within 50 ps of release 1.1's
     - ``clk`` +0.022 / +0.009 ns, ``axi_clk`` +0.027 / +0.016 ns at slow
       / fast
     - the reference moved by 60 ps
   * - hand-off constraints within 10 ps of sign-off
     - partition within 1.0 ps, ECO top within 1.2 ps, every mode and
       corner
     - an unmatched reference; the clock port as reference
   * - partition floorplan, equivalence, hand-off
     - pass; EQUIVALENT
     - turned memory
   * - [frozen] table against the build's plans
     - the committed table equals the plans of this build
     - a copy without one planned cell
   * - hold plan reading flat timing's report
     - one endpoint planned
     - an unread line; a group listed to the report's limit
   * - released DEFs
     - five equal their sums
     - a changed die area

Before and after
----------------

Flat timing across both levels, worst slack in ns:

=======  ======  ==============  ==============  ==============  ==============
mode     corner  setup, 1.2      setup, 1.3      hold, 1.2       hold, 1.3
=======  ======  ==============  ==============  ==============  ==============
func     slow    +0.209          +0.208          +0.263          +0.263
func     fast    +2.337          +2.338          +0.043          +0.094
shift    slow    +22.563         +22.563         +0.263          +0.263
shift    fast    +23.952         +23.952         +0.043          +0.094
capture  slow    +22.563         +22.563         +0.263          +0.263
capture  fast    +23.952         +23.952         +0.043          +0.094
=======  ======  ==============  ==============  ==============  ==============

The worst hold at fast of release 1.3 is inside a partition
(``u_part0/u_context_swap.start_rate[34]``, a scan hop), and the scan hop
into ``u_ctrl.u_upd.send_phase[12]/SCD`` reads +0.139 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (record Release 1.2)
     - release 1.3
   * - ``make signoff`` exit status
     - 2 (view check)
     - 0
   * - view check at ``u_part1/scan_out[0]``, setup at slow, flat / view
     - 4.455 / 3.202 ns (fails)
     - 4.230 / 4.193 ns
   * - view check at ``u_part0/scan_out[0]``, setup at slow, flat / view
     - 3.965 / 3.928 ns
     - 4.199 / 4.163 ns
   * - view check, largest difference at the partition pins
     - -1.253 ns at slow
     - -0.041 ns at slow, -0.021 ns at fast
   * - capture window, worst setup / hold
     - +5.023 / +1.037 ns
     - +5.023 / +1.037 ns
   * - cells added / moved / removed
     -
     - 1 / 0 / 0
   * - nets rerouted (sign-off's count)
     -
     - 12 of 28,417
   * - power (sign-off, workload, typical)
     - 57.567 mW
     - 57.543 mW
   * - sign-off setup / hold, worst of all modes and corners
     - +0.349 / +0.033 ns
     - +0.349 / +0.083 ns
   * - register arrival, ``clk`` slow / fast
     - 3.658 / 1.646 ns
     - 3.658 / 1.646 ns
   * - register arrival, ``axi_clk`` slow / fast
     - 3.741 / 1.617 ns
     - 3.741 / 1.617 ns
   * - register arrival spread at slow (clock report)
     - 4.115 ns, latest 5.006 ns
     - 4.114 ns, latest 5.005 ns
   * - scan order at ``u_part0/scan_out[0]``
     - ``axi_clk`` 103, ``smp_clk`` 13, ``clk`` 610
     - ``clk`` 609, ``axi_clk`` 103, ``smp_clk`` 13, ``clk`` 1
   * - scan order at ``u_part0/scan_out[1]``
     - lockup latch on ``clk``, ``smp_clk`` 50, ``clk`` 677
     - unchanged
   * - scan order at ``u_part1/scan_out[0]``
     - ``smp_clk`` 50, ``clk`` 677
     - ``clk`` 676, ``smp_clk`` 50, ``clk`` 1
   * - scan order at the other five outputs
     - ``clk`` 727
     - unchanged

The ECO
-------

The scan plan (``flow/trk_top_lp_eco1/scan_plan.tcl``) traces each chain
of release 1.2's final top from its port through its partition and names
the clock of every element behind the partition. Where the first element
is not on the partition's own ``clk``, the run of ``clk`` flops nearest
the partition moves to the head of the top's segment, and the chain's
last flop stays last, since the path into a scan output has only the
port's budget. Three hops are cut and three new ones made. Each new hop
takes the buffers and delay cells of one cut hop, so that no cell is left
without loads and the buffers of a long hop still drive its length. A hop
whose source changes takes the new source's output at the pin where its
own cells begin, and one whose sink changes drives the new sink from its
last net. Of the six ways to share the three cut hops, the plan takes the
one with the least new wire that keeps every hop's polarity.

Plan of the release run (``reports/scan_plan.rpt``)::

    chain 0: u_part0/scan_out[0] (clk), 726 elements: axi_clk 103, smp_clk 13, clk 610
    chain 0: 4 pins move, 1827 um of new wire
    chain 0: enters u_ctrl.u_meas.epoch_set\[22\]$_DFFE_PP0P_ on clk after the change, 726 elements: clk 609, axi_clk 103, smp_clk 13, clk 1
    chain 1: u_part0/scan_out[1] (clk), 728 elements: clk 1, smp_clk 50, clk 677
    chain 1: enters scan_lockup_1 (latch on clk), unchanged
    chain 2: u_part1/scan_out[0] (clk), 727 elements: smp_clk 50, clk 677
    chain 2: 4 pins move, 1719 um of new wire
    chain 2: enters u_ctrl.u_meas.touched_set\[23\]$_DFF_PP0_ on clk after the change, 727 elements: clk 676, smp_clk 50, clk 1
    chain 3: ... chain 7: enters a flop on clk, unchanged

Chain 1 enters the lockup latch ``scan_lockup_1``, whose gate is the
partition's own clock net, ahead of the four falling-edge I capture flops,
as in release 1.1. No lockup latch is added: every new hop joins two
rising-edge flops, and in ``shift`` and ``capture`` every register is on
``clk``.

The first plan moved only the sinks of the cut hops. The chains' last
flops (``u_dump3.entry1_q[46]`` and ``[51]``, at the east end of the die)
then took wires from the west zone's sample-clock flops, and sign-off's
electrical check failed on an early run: slew 4.085 ns at
``u_dump3.entry1_q[46]/SCD`` against 2.507 ns, 589 fF at ``hold14439/X``
against 300 fF. Sharing the cut hops' cells cut the new wire from about
10.5 mm to 1.8 mm on chain 0, and the check passed.

Stage ``1_scan`` moves the eight pins, takes the wires off the nine nets
whose pins changed and routes them again incrementally. Flat timing across
``trk_part_lp`` and the result then names the endpoints below the hold
margin (``scripts/eco/hold_plan.py``, which reads flat timing's hold
report of every group in every mode at both corners, and stops at a line
that it cannot read or at a group listed to the report's limit). There is
one, the hop from ``u_ctrl.u_arbiter.memory_data[3]`` into
``u_ctrl.u_upd.send_phase[12]/SCD``, at +0.043 ns at fast in all three
modes. Stage ``2_hold`` puts a delay cell in front of each planned pin,
at its register, with every other cell locked.

The router's timer reads that hop at +0.282 ns. Its capture clock passes
the two long nets of the update sender's gated subtree (below, K8), and
the layout session's own extraction gives ``clknet_0__00418_`` 1,250 ohm
where flat timing's extraction of the DEF gives 2,240 ohm, with the same
0.296 pF. The stage therefore takes the router's excess over flat timing
on the planned paths as its guard (0.239 ns) and sizes each cell to keep
0.05 ns plus the guard by the router's figure. The smallest delay cell
met it::

    guard 0.2390 ns, target 0.2890 ns
    endpoint                                   cell                    flat   router     hold    setup
    u_ctrl.u_upd.send_phase\[12\]$_DFF_P_/SCD  sg13g2_dlygate4sd1_1  0.0430   0.2820   0.3746   4.9672

Flat timing then reads +0.139 ns at that pin (+0.096 ns, against the
router's +0.093 ns).

The [frozen] table is written from the two plans before the stages run
(``scripts/eco/frozen_plan.py``, ``make eco-lp-frozen-table``), and the
build compares it with the committed table. A first table listed the nine
nets and the delay cell under ``except``; sign-off refused it ("9
frozen.except names that match no change"), since moving pins and adding
cells change none of the kept classes. The table now excepts nothing and
lists the plans' pins and cells in its comments, so that any moved,
removed or resized start cell, or any change to the clock tree, fails.

The goals come from the plans: 8 pins on 9 nets and 1 delay cell on 2
nets, so at most 12 cells added (the cell and a diode for each of the 11
nets), no cell moved and at most 22 nets rerouted (the 11, and as many
again for neighbours that detailed routing takes up). The ECO's report of
the release run (``reports/eco.rpt``)::

    cells added 1: {'sg13g2_dlygate4sd1_1': 1}
    cells removed 0: {}
    cells resized 0
    cells moved 0
    fill cells 65484 at the start, 65483 at the end, 65482 of them the same cell in the same place
    nets rerouted 12 (of 28417), nets with other pins 10, nets added 1, nets removed 0
      1_scan 21 s
      2_hold 17 s
      3_finish 17 s

.. image:: trk_top_lp_eco1_cells.png
   :width: 100%
   :alt: the top with the ECO's cells in red, the eight instances whose scan pins move and the delay cell, all in the west zone

The picture was drawn by ``scripts/eco/eco_picture.py`` from the ECO's
final DEF, with the instances of the scan plan and the hold plan marked.

Late registers of the top (K8)
------------------------------

The clock report's spread at slow grew from 2.972 ns in release 1.1
(latest 3.862 ns) to 4.115 ns in release 1.2 (latest 5.006 ns), and the
ECO keeps it (4.114 ns). The early end, 0.89 ns, is the sample clock's
capture registers in both releases, which the report counts among the
top's registers because the test clock multiplexers put them on ``clk``
in the test modes. All the growth is at the late end.

Thirteen registers lie more than 0.5 ns after the mean of 3.658 ns at
slow, all in the update sender: ``u_ctrl.u_upd.send_phase[0]`` to
``[12]``, at 4.763 to 5.006 ns. The other 19 bits follow at 4.013 to
4.042 ns, and every other ``clk`` register of the top ends by 4.024 ns.
In release 1.1 none lies more than 0.3 ns after the mean, and the 32
``send_phase`` registers arrive at 3.784 to 3.823 ns.

All 32 are clocked through the RTL's gate ``u_ctrl.u_upd.u_phase_gate``,
which release 1.1 has too. Release 1.2's placement split the sender across
the measurement store: the gate and ``send_phase[12]`` to ``[31]`` sit in
the band north of it, ``send_phase[0]`` to ``[11]`` 110 to 190 um south
of it. The gate's subtree has its root buffer north and its branch
inverter ``clkbuf_2_1__f__00418_`` south, and both nets that cross the
store are routed round its east end: ``clknet_0__00418_`` is 2,594 um and
``clknet_2_1__f__00418_`` 2,443 um long (155 and 110 um in release 1.1),
with 0.36 and 0.31 ns of wire delay and edges of 0.7 ns at slow. The tree
stage's estimate takes the short way across the store (latest register
3.913 ns after the tree), and its check of leaf nets across a memory sees
none of these nets, which are not leaves.

Sign-off bounds only the port registers, and none of the 32 is on a port
path. The group costs hold repair: 89 hold cells feed their data and scan
pins (none in release 1.1), and its late capture set release 1.2's one
flat hold miss, which the ECO's delay cell closes. The late launch takes
setup from the sender's paths (+0.672 ns worst at slow from the group,
+1.746 ns in release 1.1). The power of the two long nets was not
measured. Release 1.3 keeps the placement and tree, so the group stays.
A later layout of the top can keep the sender on one side of the store
(review finding K4); that has not been tried.

Build hygiene (K5, K6)
----------------------

With one of the three variables that the build reads unset, make stops at
once (each seen here)::

    $ env -u FLOW_HOME make synth-part
    Makefile:9: *** FLOW_HOME is not set: the flow's install location, see tools/README.rst.  Stop.
    $ PDK_ROOT= make synth-part
    Makefile:9: *** PDK_ROOT is not set: the folder that holds the PDK, see tools/README.rst.  Stop.
    $ env -u PYTHON_EXE make synth-part
    Makefile:9: *** PYTHON_EXE is not set: the Python with KLayout's module, see tools/README.rst.  Stop.

``make signoff LP_PART=no_such_level`` on a throwaway clone with an empty
build folder stopped after 2 s with exit status 2, started no sign-off run
and left no job running::

    make signoff stopped: the build of no_such_level failed

Not checked
-----------

The top's equivalence with its RTL rests on sign-off's ``equiv`` and
``rtl`` checks, as in release 1.2; the project's own proof runs for the
partition only. The power of the update sender's long clock nets was not
measured.

Release commit
--------------

Release 1.3 is the commit tagged ``v1.3``. Its design, flow and settings
are those of ``cde1489``, the commit of this run. The commit after it adds
this record, the run index, sign-off's recorded figures of the ECO top
(written by the run's ``--record``), the README, the integration notes'
release 1.3 section, review rows K1 to K8, the pending list without
release 1.2's two misses, and the ECO's picture. Continuous integration
(``.ci/run``) passed on a clean clone of ``cde1489`` in 740 s.
