Release 1.2's layouts
=====================

Release 1.2 lays out both levels again at release 1.1's function, to draw
less power on the bench's workload, as drop-ins for release 1.1's layouts.
The new configurations are ``trk_part_lp`` and ``trk_top_lp``, built in
``build/trk_part_lp`` and ``build/trk_top_lp`` from the released RTL and
the ECO's patches, with the released floorplan scripts and pins. The
levers were chosen from record 14 and judged one change set at a time,
at the tree stage and from sign-off's power check (``signoff run ...
--only power``, typical corner) on the finished layout. The top's register
arrival was judged by the project's clock report against release 1.1's
top, measured alike. All runs are on commits between ``f79362f`` and
``73b7306`` on this machine.

Partition
---------

The partition's registers already sit behind the RTL's clock gates, so
its lever is the tree (2.16 mW in 589 cells, with leaves of ``buf_4`` to
``buf_16``) and the repair buffers (0.69 mW).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - tree cells
     - power (mW)
     - result
   * - release 1.1
     -
     - 589
     - 9.758
     -
   * - 1
     - leaves driven by ``buf_2``, branches up to ``buf_8``, leaves
       within 60 um
     - 1,168 (939 leaves, mostly of two to four registers)
     - not measured
     - rejected at the tree stage
   * - 2
     - leaves ``buf_2``, branches up to ``buf_8``
     - 854 (671 leaves)
     - 9.477
     - sign-off failed ``electrical``: a repair buffer in the gap beside
       ``u_ctx.u_mem`` was routed round the memory (569.5 fF, 3.78 ns at
       slow)
   * - 3
     - 2, and setup slack past the margin given back as smaller cells
       after global routing
     -
     - 9.464
     - rejected: setup at global routing fell from +0.45 to +0.15 ns for
       0.013 mW
   * - 4
     - 2, with edges at the registers up to 200 ps at slow
     - 695 (540 leaves)
     -
     - the tree stage stopped: ``u_code1.u_mem`` led the registers by
       0.513 ns, below the 0.6 ns window
   * - 5
     - 4, with 40 tap candidates for the memory branch in place of 12
     - 695
     -
     - the same stop: the registers' mean lay 0.80 ns behind the root,
       and no tree net before the root is within reach
   * - 6
     - 4, with the root as a candidate tap, and a second repair round
       on extracted wires
     - 695
     - 9.394
     - memories' lead 0.640, 0.681 and 0.688 ns; ``electrical`` passes
   * - 7
     - 6, with a repair margin of a fifth in place of two fifths
     - 695
     - 9.248
     - SIGNOFF PASS, 30 checks (853 s), setup +0.249 ns, hold +0.093 ns
   * - 8
     - 2, with the margin and the second round of 7
     - 854
     - 9.288
     - not taken: 0.018 mW over the goal, and the top around it came
       0.148 ns late (run 8 below)

Run 7 is release 1.2's partition. Its tree has 695 cells, of which 540
leaves, with a latency of 1.313 to 1.472 ns and a skew of 159 ps at slow
at the tree stage, and edges of up to 189 ps at slow. Sign-off's clock
check passes at typical. The second repair round on extracted wires
found five nets over their slew or load limit and split them.

Top
---

At the top, synthesis gates 1,138 registers in banks of four to eight
behind 152 new ``sg13g2_slgcp_1`` (99 gates in the measurement unit, 39
in the register file, 3 in the update sender, 1 in the stream, 7 in the
epoch unit and 4 in the replay unit), and the layout joins their test
enables to ``scan_en``. The top's own logic is the top's ``power_mw``
less four partitions and the digitizer's 9.6 mW. Arrivals are the
clock report's means at slow and fast against release 1.1's (``clk``
3.636 and 1.637 ns, ``axi_clk`` 3.713 and 1.601 ns), in ns.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - ``clk`` arrival
     - ``axi_clk`` arrival
     - own power (mW)
   * - release 1.1
     -
     - 0, 0
     - 0, 0
     - 12.312
   * - 1
     - gates, and the tree built of cells up to ``buf_8``
     - tree latency 2.52 to 4.27 ns at the tree stage (release 1.0: 1.67
       to 3.60)
     -
     - rejected
   * - 2
     - gates
     - -0.206, -0.053
     - -0.158, -0.065
     -
   * - 3
     - 2, and a chain at the ``clk`` port to 3.501 ns at the tree stage
     - +0.015, -0.030
     - +0.124, +0.057
     - 11.228 (partition of run 6)
   * - 4
     - 3, with edges up to 200 ps at slow
     - tree mean 3.882 ns at the tree stage, with no chain
     -
     - rejected
   * - 5
     - 3, with leaves driven by ``buf_2``
     - tree mean 4.459 ns at the tree stage, edges up to 756 ps
     -
     - rejected
   * - 6
     - 3, with an ``axi_clk`` chain to its own target of 3.355 ns, on
       partition run 7
     - +0.005, -0.033
     - -0.167, -0.072
     - 11.310
   * - 8
     - 6, on partition run 8
     - +0.148, +0.010
     - -0.194, -0.077
     -
   * - 9
     - 6, with the ``axi_clk`` target at 3.522 ns
     - +0.032, -0.023
     - +0.038, +0.012
     - 11.344
   * - 10
     - 9, with the outputs' budgets tightened by 0.45 ns for the repairs
       on extracted wires
     - +0.032, -0.023
     - +0.039, +0.012
     -
   * - 11
     - 10, tightened after global routing as well
     -
     -
     - detailed routing left one spacing violation on TopMetal1 and the
       stage stopped
   * - 12
     - 11, with 0.50 ns
     - +0.025, -0.026
     - +0.047, +0.020
     - flat setup -0.097 ns, hold at fast +0.028 ns; not taken

Flat timing across both levels counts the top's output budgets from the
mean arrival over the registers of both levels, which lies 0.445 ns
before the top's own mean at slow in run 9 (0.302 ns in release 1.1). Run
9's flat setup at slow was -0.373 ns at ``meas_data[62]``, whose path
ends in a hold delay cell at the port. Run 10 takes that offset off the
outputs' budgets in the repairs on extracted wires, as the ECO did for
release 1.1 with 0.31 ns, and comes to -0.040 ns at ``meas_data[46]``,
still short of the 0.05 ns to keep. Run 10 is release 1.2's top.

The gates took the registers from 5.01 to 4.15 mW and the tree from 4.98
to 4.57 mW. The saving comes from the banks on the ungated tree and behind
RTL gates that stay open, while the banks behind RTL gates that are
closed most of the time save little (review finding P7). On partition run 7 the gated
tree already reaches 3.625 ns at the tree stage, past the ``clk`` target,
so its chain is empty. The ``axi_clk`` registers read 0.15 ns later in
the clock report than the tree stage estimates, where release 1.1's read
0.29 ns later, so their chain was set to a target of its own.

What limits the top
-------------------

The top's own logic reaches 11.344 mW against the goal of 11.09 mW. Most
of what is left is the ungated ``clk`` tree. The top's registers are held
back behind the partitions, whose clock pins the tree reaches about 1.5
ns after the port at slow, by branches that split early and carry the
delay in parallel (record 14: 135 cells at levels 9 to 18, 2.79 mW). Every
change of the tree's cells that was tried (runs 1, 4 and 5) made the tree
slower than release 1.1's arrival, which a chain at the port can only
delay further. The lever left is a tree whose top registers hang behind
one serial delay at the root, with the partitions' branch ahead of it.
Its expected saving is 1.4 to 1.9 mW (record 14), and it was not built.
The remaining registers that the workload clocks on every edge are the
broadcast band's 240 (1.29 mW), which carry data in every cycle of a
replay, and per-channel flags of the update sender and the measurement
unit (160 registers, about 0.9 mW), which the RTL sets and clears bit by
bit, so that synthesis finds no shared enable.

Checks of the new levels
------------------------

Sign-off ran on each new level in this checkout's build, the partition
at ``b25bc96`` and the top at ``73b7306``, with the lock compared.

.. list-table::
   :header-rows: 1

   * - check
     - ``trk_part_lp``
     - ``trk_top_lp``
   * - sign-off
     - SIGNOFF PASS, 30 checks, 853 s
     - SIGNOFF FAIL, 29 passed, failed ``slack`` and ``goals``, 1,841 s
   * - power on the workload
     - 9.248 mW, goal at most 9.27
     - 57.936 mW with four partitions at 9.248 mW and the digitizer's 9.6 mW, the top's own logic 11.344 mW; goal at most 57.7
   * - setup and hold, worst
     - +0.249 ns, +0.093 ns
     - setup -0.001 ns at one scan hop in func mode at slow, from
       ``u_ctrl.u_regs.word[2]`` (``clk``) to
       ``u_ctrl.u_axi.delay_chain[3]/SCD`` (``axi_clk``)
   * - frozen (pins, pin order, outline against release 1.1)
     - passes
     - passes
   * - floorplan check, with its turned-macro fault
     - passes, the fault fails
     - passes, the fault fails
   * - equivalence of the placed netlist with the RTL
     - EQUIVALENT
     - sign-off's ``equiv`` and ``rtl`` pass, the new gates proved as
       enables
   * - scan shift through every chain, with its three or four faults
     - 2 chains of 1,375 and 1,376 flops pass, each fault fails
     - 8 chains of 726 and 727 flops, each through one partition chain,
       pass, each fault fails
   * - four-state reset, with its fault
     - passes, the fault fails
     - passes, the fault fails
   * - clock report and arrival, with its 60 ps fault
     -
     - ``clk`` +0.032 and -0.023 ns, ``axi_clk`` +0.039 and +0.012 ns at
       slow and fast; the fault fails
   * - flat timing across both levels, with its fault
     -
     - fails at slow in func mode (setup -0.040 ns at ``meas_data[46]``,
       TNS -0.208 ns); every other mode and corner keeps 0.05 ns (setup
       +2.268 ns at fast, hold +0.247 ns at slow and +0.068 ns at fast);
       capture window I setup +5.367, hold +1.022 ns at slow; the fault
       fails
   * - view check, with its fault
     -
     - passes, the fault fails
   * - hand-off constraints against sign-off
     - fails: hold at ``dump_data[7]`` 0.2959 ns against sign-off's
       0.3368 ns at slow and 36 ps apart at typical; setup agrees; the
       faults fail
     - fails at typical in func mode only: setup 1.8565 ns against
       sign-off's 1.9102 ns; the other eight modes and corners agree
       within 1.0 ps, with no error or unmatched object; the faults fail
   * - released layouts
     - the three final DEFs equal the release's sums in clean clones of
       ``c36764e`` and ``73b7306``; the changed-DEF fault fails
     -

The setup miss lies on a scan hop that the stitch by location made
between domains: ``u_ctrl.u_regs.word[2]`` (``clk``) now feeds the scan
input of ``u_ctrl.u_axi.delay_chain[3]`` (``axi_clk``), and hold repair
gave the hop nine ``sg13g2_dlygate4sd3_1`` of about 0.63 ns each. In
release 1.1 that flop's scan input came from the AXI side's own reset
synchronizer, with no delay cell.

The flat miss lies on the measurement stream's outputs. Their paths end
in the port's buffer, which hold repair made a delay cell of 0.70 ns, so
the setup repair on extracted wires, which may only resize cells, could
not take back more. The hand-off constraints' reference register for
slow, ``u_correlator.accumulator[190]``, was chosen by the sign-off
command's own procedure on the hand-off set's extraction, so the 41 ps
lie between the two extractions' clock arrivals at that register, on a
tree whose edges now reach 200 ps at slow. That is not yet confirmed.

Nothing of release 1.2 is released: ``make signoff`` on a clean clone and
the release runs wait for the open items in ``signoff/pending``.
