Release 1.2's top: the partitions' own clock branch
=====================================================

Record 15 left the new top at 57.936 mW (goal 57.7), with one scan hop
1 ps short of setup, flat timing 0.040 ns short at the measurement
stream's outputs and the hand-off constraints up to 54 ps off sign-off.
This record covers the runs that closed those items, on commits
``8dac99f`` to ``5736ea1`` and the working tree that followed them, on
this machine. Each run is a layout of the
new top in a folder of its own, from the same partition layout
(``build/trk_part_lp``, unchanged), judged by sign-off's ``slack``,
``clocks``, ``electrical`` and ``power`` checks (``signoff run ... --only``
on a copy of ``signoff/trk_top_lp.toml`` that names the run's files), by
the project's clock report against release 1.1's top and by flat timing.
Run numbers go on from record 15's top runs 1 to 12. Run 25 is the
configuration that release 1.2 builds; its figures as released are those
of the release run (record 17).

Causes found
------------

* The scan hop that missed setup, ``u_ctrl.u_regs.word[2]`` (``clk``) to
  ``u_ctrl.u_axi.delay_chain[3]/SCD`` (``axi_clk``), was one of eleven
  hops between ``clk`` and ``axi_clk`` flops that the stitch by location
  made in the chain through the AXI slave (all 103 ``axi_clk`` flops lie
  at x = 89 to 242 um, in one slice). Every hop from a ``clk`` flop into an
  ``axi_clk`` flop, and every functional path from the register file into
  the AXI slave, took about nine 0.63 ns delay cells in the repairs after
  global routing (1,837 hold cells there, 298 of them on the AXI slave's
  data inputs), so that they ended at the setup limit. In sign-off's
  timing the hop had 0.16 ns of hold without them. Stitching each slice's
  flops clock by clock (``STITCH_CLOCK_GROUPS``) leaves one such hop, and
  in the runs below the repairs no longer pad the AXI slave's inputs.
* The tree spent most of its power in the branches below the partitions'
  split (record 14). Taking the partitions' clock pins off the tree while
  it is built, and giving them a branch of their own from the port, leaves
  the registers' tree short (2.4 to 2.6 ns of insertion at slow by the tree
  builder's estimate), and the rest of their delay to release 1.1's
  arrival is one chain at the port (``BLOCK_CLOCK_PINS``,
  ``BLOCK_CLOCK_TARGET``, ``BLOCK_CLOCK_BUFFERS``, ``CLOCK_ARRIVALS``).
* The hand-off constraints' disagreement with sign-off comes from the two
  timers' reading of a port delay's reference pin. On the partition at
  slow, sign-off's timer takes the reference register's early arrival
  (1.4509 ns) for the hold of ``dump_data[7]``, and the router's timer its
  late arrival (1.6030 ns), both on the same register and parasitics; for
  the top's outputs at typical the router's timer also credits the clock
  path shared with the launching register (0.185 ns) and sign-off's does
  not. The reference register itself was not the cause: the two timers'
  choices at slow arrive within 1 ps of each other. Written as plain
  delays with the register's late arrival added on the late side and its
  early arrival on the early side (``HANDOFF_SDC_NUMERIC``), the
  partition's set agrees with sign-off within 1 ps at every mode and
  corner, and run 22's top set within 3 ps.

Runs
----

Power is sign-off's ``power_mw`` with the four partitions at 9.248 mW and
the digitizer's 9.6 mW. Arrival is the clock report's mean register
arrival against release 1.1's top (``clk`` 3.636 / 1.637 ns, ``axi_clk``
3.713 / 1.601 ns at slow / fast), bound 50 ps. "Slack" is sign-off's worst
setup and hold over all modes and corners.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - power (mW)
     - slack (ns)
     - flat timing, arrival
     - result
   * - 12 (record 15)
     - release 1.2 as in record 15
     - 57.936
     - setup -0.001, hold +0.103
     - func slow -0.040 at ``meas_data[46]``; arrival within bound
     - power and setup missed
   * - 13
     - stitch by clock; partitions on a branch of their own, built by the
       tree builder from the default cells, at 1.68 ns; registers' chain
       of ``buf_8`` to 3.60 ns
     - 57.766
     - not run (the flow's own -0.24)
     - func slow -0.142 at ``u_ctrl.u_upd.send_shift[31]``; ``clk``
       +0.133 / +0.061, ``axi_clk`` +0.058 ns
     - the partitions' branch drew 0.65 mW (14 ``inv_16`` and
       ``buf_16``); tree without it 3.23 mW, was 4.15
   * - 14
     - 13 with the registers' tree and the partitions' branch of
       ``buf_2`` to ``buf_8``, leaves ``buf_2``, edges up to 200 ps
     - 57.401
     - not run
     - ``clk`` +0.051, ``axi_clk`` -0.203 ns
     - rejected: the partitions' branch of small cells took 2.2 ns and
       752 ps edges at the partitions' pins
   * - 15
     - partitions tapped from the registers' tree near each pin, 1.30 ns
       ahead of the registers
     -
     -
     -
     - stopped at the tree stage: the registers' trunk reaches the east
       partitions only after the chain at the port, so that ``u_part2``
       and ``u_part3`` came 0.98 and 0.58 ns ahead instead of 1.30
   * - 16
     - 14's registers' tree; partitions' branch of ``buf_4`` and ``buf_8``
       at 1.80 ns
     - 57.410
     - setup -0.011 (``u_upd.middle_data_q[9]`` to
       ``u_upd.g_part[3].data_q[9]``), hold +0.022
     - func slow -0.196 at ``meas_data[54]``, hold at fast +0.026;
       ``axi_clk`` +0.092 ns
     - the long band wire was driven by ``buf_1`` to ``buf_2`` repair
       cells with edges near 1 ns
   * - 17
     - 16 with the partitions later (2.30 ns), the repairs' signal edges
       bound to 0.6 ns, a hold margin of 0.08 ns
     -
     - setup -0.849 (``u_ctrl.u_upd.send_pointer`` to
       ``send_phase[27]``)
     - func slow -0.915; arrival within bound
     - rejected: the slew bound put ``buf_16`` repeaters into the update
       sender's paths
   * - 18
     - 17 without the slew bound and the hold margin
     -
     - setup -0.403, hold -0.014 at fast
     - func slow -0.471; ``clk`` +0.099 / +0.066 ns
     - rejected: the registers' tree of small cells clocks the update
       sender's pointer up to 1.1 ns after the registers that it feeds
   * - 19
     - 18 with the repairs allowed more area for slack
     -
     - setup -0.449
     -
     - rejected
   * - 20
     - 19's repairs with the registers' tree of the default cells
     - 57.663
     - setup -0.057 (``send_pointer`` to ``send_phase[31]``), hold +0.079
     - func slow -0.109 at ``send_phase[31]``; ``axi_clk`` -0.086 ns
     - one path short; power 0.037 mW inside the goal
   * - 21
     - 20 with the update sender's pointer clocked one stage up the tree
       (0.143 ns earlier) and the chains at the ports of ``buf_2``
     - 57.420
     - setup +0.123, hold +0.084
     - func slow +0.052, hold +0.086; ``axi_clk`` +0.207 ns
     - arrival of ``axi_clk`` missed
   * - 22
     - 21 without the repairs' larger area allowance
     - 57.546
     - setup +0.228, hold +0.099
     - func slow +0.112, hold at fast +0.094, every mode passes;
       ``clk`` +0.012 / -0.004, ``axi_clk`` +0.154 ns
     - arrival of ``axi_clk`` missed: its chain of ``buf_2`` reads 0.32 ns
       later in the clock report than by the tree stage's estimate
   * - 23
     - 22 with the ``axi_clk`` target 0.154 ns lower (3.397 ns)
     - 57.403
     - setup +0.021, hold +0.100
     - func slow -0.030 at ``u_ctrl.u_upd.send_shift[28]``; ``axi_clk``
       +0.114 ns at slow
     - rejected: ``axi_clk`` arrival, and the update sender's paths moved
       by 0.14 ns with one buffer less in a chain at the west edge
   * - 24
     - 22 with the ``axi_clk`` target 3.37 ns
     -
     - not run (the flow's own -1.98)
     - func slow -1.819 at ``send_phase[12]``; ``axi_clk`` -0.055 /
       -0.100 ns
     - rejected: from runs 22 to 24 the ``axi_clk`` chain of ``buf_2``
       moved the clock report's arrival by 0.39 ns at slow and 0.09 ns at
       fast, so that no length meets the bound at both corners
   * - 25
     - 22 with the ``axi_clk`` chain of ``buf_8``, target 3.551 ns
     - 57.567
     - setup +0.349, hold +0.033
     - func slow +0.209, hold at fast +0.043 at
       ``u_ctrl.u_upd.send_phase[12]/SCD``; ``clk`` +0.022 / +0.009,
       ``axi_clk`` +0.028 / +0.016 ns
     - the configuration of ``flow/trk_top_lp/config.mk``; flat hold at
       fast 7 ps inside the 0.05 ns margin
   * - 26
     - 25 with the registers' leaves driven by ``buf_2``
     -
     -
     -
     - stopped at the tree stage: the net above the update sender's
       pointer had no room under the fanout limit
   * - 27
     - 25 with the ``axi_clk`` chain of ``buf_4``, target 3.50 ns
     - 57.450
     - setup +0.063, hold +0.104
     - func slow 0.000 at ``send_shift[23]``; ``axi_clk`` -0.055 ns at
       fast
     - rejected: ``axi_clk`` arrival at fast, and the update sender's
       paths
   * - 28
     - 25 with each chain's entering clock stitched first also where its
       last flop has the same clock, after the release run's view check
       (record 17)
     -
     - not run (the flow's own -0.37)
     - func slow -0.440 at ``send_phase[31]``, hold at fast +0.040;
       ``axi_clk`` +0.058 ns
     - rejected: the new scan order moved the update sender's paths and
       ``axi_clk`` out of their bounds, so release 1.2 keeps run 25

The repairs' larger area allowance of runs 19 to 21, which the router's
timing repair suggests where it stops for area, made the update sender's
paths no better (runs 21 and 22: 0.06 ns worse in flat timing and 0.10 ns
in sign-off's setup) and is not kept. The slew bound of run 17 is not kept
either; its setting, ``SIGNAL_MAX_SLEW``, stays in the flow, off. Run 13's
tree of default cells and run 14's of small cells differed in power by
0.2 mW; the small cells' tree clocked the update sender's pointer late
through a leaf buffer of ``buf_4`` driving 0.35 pF, so that the final
configuration keeps the default cells. A change of one chain buffer at
the west edge moved the update sender's paths by up to 1.8 ns (runs 22 to
24), which the flow's repairs did not recover, so each run was judged
whole.
