Release 1.2
===========

The release run of release 1.2: ``make signoff`` on a clean clone of
commit ``95e37e1`` in ``/work/rel12``, beside the checkout, with an empty
HOME (``env -i`` with the path and the kit's variables only), on this
machine, then ``signoff run --release`` on ``signoff/trk_part_lp.toml``
and on ``signoff/trk_top_lp.toml`` in the same clone, one after the other
because the top reads the partition's report.

``make signoff`` took 3,057 s (51 minutes), from 05:14 to 06:05 UTC. It
ended with exit status 2 because one project check failed,
the view check of the new levels; every other step passed.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - ``make signoff``
     - ``signoff run --release``
   * - ``trk_part_lp``
     - SIGNOFF PASS, 30 checks passed (rebuilt, levels, faults and record
       not applicable), 850 s
     - SIGNOFF PASS, 31 checks passed (rebuilt, levels and faults not
       applicable), 695 s
   * - ``trk_top_lp``
     - SIGNOFF PASS, 31 checks passed (rebuilt, faults and record not
       applicable), mutants the last to end at 2,055 s
     - SIGNOFF PASS, 32 checks passed (rebuilt and faults not
       applicable), 928 s

Sign-off's ``lock`` check compared the project with the locked limits
and bench in both configurations and passed. The top's ``goals`` check passed its
three goals, power 57.567 mW against 57.7 among them; the partition's
passed its two, 9.248 mW against 9.27.

Released levels
---------------

``make released`` ran beside the new levels and compared the final DEFs
of release 1.1's levels with ``signoff/released.sha256``::

    build/trk_part/final.def: OK
    build/trk_top/final.def: OK
    build/trk_top_eco1/final.def: OK

The sums are ``15b3ab8b43304979c636b3c5fa918caf905ec40c90ebd6cfd4c4513a1fe47e67``
(``trk_part``), ``8acc3b6c7789e8d5a9b1c0c48dbe159b6aaa01ce6a81cc122a32e4ba0d6c0288``
(``trk_top``) and ``ee95297ea16ff3b99d31d919c7c62956eb368655fe229ecef9be223bd48d64a3``
(``trk_top_eco1``). The comparison's fault, a partition DEF with one digit
of its die area changed, failed it. The released levels' sign-off, which
``make signoff-released`` runs, was not run again, since their layouts
are those of record 13.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - ``trk_part_lp``
     - ``trk_top_lp``
   * - floorplan, with its turned-macro fault
     - passes, the fault fails
     - passes, the fault fails
   * - equivalence of the placed netlist with the RTL
     - EQUIVALENT
     - sign-off's ``equiv`` and ``rtl`` pass
   * - scan shift through every chain, with its faults
     - 2 chains of 1,375 and 1,376 flops pass, each fault fails
     - 8 chains (2,101 to 2,103 flops through the partitions) pass, each
       fault fails
   * - four-state reset, with its fault
     - passes, the fault fails
     - passes, the fault fails
   * - hand-off constraints against sign-off, with two faults
     - within 1.0 ps at every mode and corner; both faults fail
     - within 1.2 ps; both faults fail
   * - flat timing across both levels, with its fault
     -
     - passes; hold at fast +0.043 ns, inside the 0.05 ns margin (open);
       the fault fails
   * - view check, with its fault
     -
     - fails at ``u_part1/scan_out[0]`` (open); the fault fails
   * - clock report and arrival, with its 60 ps fault
     -
     - passes; the fault fails

Flat timing across ``trk_part_lp`` and ``trk_top_lp``:

=======  ======  ========  ========  =========  ==========  ===========  =========
mode     corner  setup     hold      into       into        out of       out of
                                     setup      hold        setup        hold
=======  ======  ========  ========  =========  ==========  ===========  =========
func     slow    +0.209    +0.263    +1.053     +0.618      +1.212       +0.981
func     fast    +2.337    +0.043    +3.062     +0.254      +2.601       +0.208
shift    slow    +22.563   +0.263    +26.861    +0.618      +22.563      +0.981
shift    fast    +23.952   +0.043    +28.682    +0.254      +23.952      +0.207
capture  slow    +22.563   +0.263    +26.861    +0.618      +22.563      +0.981
capture  fast    +23.952   +0.043    +28.682    +0.254      +23.952      +0.208
=======  ======  ========  ========  =========  ==========  ===========  =========

"Into" and "out of" are the paths into and out of the partitions. The
capture window: I on the falling edge setup +5.352, hold +1.037 ns and Q
setup +5.308, hold +1.091 ns at slow; +5.038 / +1.483 and +5.023 / +1.500
ns at fast. The worst hold at fast is the scan hop from
``u_ctrl.u_arbiter.memory_data[3]`` into ``u_ctrl.u_upd.send_phase[12]``.

The view check's miss: at ``u_part1/scan_out[0]`` setup reads 3.202 ns
through the partition's slow view and 4.455 ns in flat timing (5.642
against 6.166 ns at fast). Stitched clock by clock, the chain through
that output takes the sample clock's 50 flops of its slice first, so the
output feeds a sample-clock flop. Func mode bounds that hop by
``set_max_delay -ignore_clock_latency``, so flat timing leaves the
partition's own tree out as clock latency, while the view carries the
tree inside its clock-to-output arc. Stitching the entering clock's run
first (record 16, run 28) removed the hop but moved the top's longest
paths out of their bound, so the release keeps this layout and the item
stays open.

Before and after
----------------

The groups come from ``scripts/power/power_groups.py`` on each run's
instance report, as in record 14. Release 1.1's figures come from record
14 (power, tree), the sign-off
figures of ``runs/signoff.csv`` as record 13 left them (slack, cells,
area) and the clock report of release 1.1's ECO top in this run; release
1.2's from this run.

.. list-table::
   :header-rows: 1

   * - figure
     - ``trk_part`` (1.1)
     - ``trk_part_lp`` (1.2)
     - ``trk_top_eco1`` (1.1)
     - ``trk_top_lp`` (1.2)
   * - power, mW
     - 9.758
     - 9.248
     - 60.95 (own 12.31)
     - 57.567 (own 10.975)
   * - registers, mW
     - 4.631
     - 4.626
     - 5.009
     - 4.155
   * - clock tree, chains and branches, mW
     - 2.161
     - 1.707
     - 4.977
     - 4.374
   * - clock gates, mW
     - 0.107
     - 0.109
     - 0.195
     - 0.258
   * - memories, mW
     - 0.177
     - 0.177
     - 1.100
     - 1.095
   * - repair buffers, mW
     - 0.695
     - 0.546
     - 0.934
     - 0.990
   * - hold buffers and delay cells, mW
     - 0.085
     - 0.103
     - 0.025
     - 0.040
   * - other logic, mW
     - 1.877
     - 1.958
     - 0.065
     - 0.060
   * - sign-off's ``clock_power_mw`` (whole level)
     -
     -
     -
     - 4.557
   * - clock tree cells
     - 589
     - 695
     - 1,955 (with the alignment chain)
     - 2,024 (with both chains and the partitions' branch)
   * - register arrival, mean at slow / fast, ns
     - 1.629 / 0.675
     - 1.531 / 0.598
     - ``clk`` 3.636 / 1.637, ``axi_clk`` 3.713 / 1.601
     - ``clk`` 3.658 / 1.646, ``axi_clk`` 3.741 / 1.617
   * - register arrival spread at slow / fast, ns
     - 0.464 / 0.288
     - 0.757 / 0.425
     - 2.972 / 1.446
     - 4.115 / 2.054
   * - setup skew / hold skew at slow, ns
     - 1.415 / -1.212
     - 1.373 / -1.619
     - 0.670 / 0.356
     - 0.689 / 0.372
   * - sign-off setup / hold, worst of all modes and corners, ns
     - +0.248 / +0.053
     - +0.249 / +0.093
     - +0.161 / +0.093
     - +0.349 / +0.033
   * - synthesized cells
     - 11,978
     - 11,978
     - 20,457
     - 18,095
   * - cell area, um2
     - 313,022
     - 305,659
     - 611,739
     - 587,178

Release commit
--------------

Release 1.2 is commit ``4c2abd9`` (tag ``v1.2``). Its design, flow and
settings are those of ``95e37e1``, the commit of this run. The two commits
after it add this record, run 28 of the record "Release 1.2's top: the
partitions' own clock branch", the run index, sign-off's recorded figures,
the README, the integration notes, one figure of the specification, the
pending list, the top's picture and a comment in the new top's settings.

Release 1.2 is not signed off. The project counts a release as signed off
when one ``make signoff`` on a clean clone gives SIGNOFF PASS at every
level and every own check passes, and this run ended with status 2 at the
view check, with flat timing's hold at fast 7 ps inside the 0.05 ns kept.
Both items stand in ``signoff/pending``, and release 1.3 is to close them
by an ECO of this release's routed top.

The ``--record`` runs wrote this release's rows of sign-off's recorded
figures, among them the chunk schedule of 669 cycles (at most 857) at both
levels. This record does not list the figures of sign-off's bench,
coverage, mutant and IR drop checks, which passed within the verdicts
above.
