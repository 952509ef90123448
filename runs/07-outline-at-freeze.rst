Outline at RTL freeze
=====================

This record is the first derivation at RTL freeze. A review of its
floorplan led to the narrower partition and the layouts of record 08.

The partition's outline was derived from its cell area after scan insertion
(264,790 um2 at 11,978 cells) at 54% of the core less the memories, which
gives 168 rows on the width that the memory column and the east column
need: 1,152.00 x 642.60 um. The top's height follows from it (782.46 um).
The derivation is in the specification's section on the outline.

Partition
---------

The partition was rebuilt from the floorplan at the new outline (commit
``94570f2`` flow, ``22a218c`` for the repair described below).

.. list-table::
   :header-rows: 1

   * - figure
     - 1,152 x 771.12 um (runs/05)
     - 1,152 x 642.60 um
   * - standard cells after scan, over the core less memories
     - 41.4%
     - 53.9%
   * - the same, counting the memories (tools' figure)
     - 57.3%
     - 68.9%
   * - after placement
     - 43.8%
     - 56.9%
   * - routed, with tree, repairs and hold cells
     - 47.4%
     - 62.0%
   * - setup at placement, ideal clocks
     - +0.606 ns
     - +0.508 ns
   * - sign-off setup, func, slow
     - +0.107 ns
     - +0.595 ns
   * - sign-off hold, fast
     - +0.081 ns
     - +0.069 ns
   * - router's DRC and antenna violations
     - 0
     - 0

The first whole sign-off run of the smaller partition failed only in
``electrical``::

  fail slew/func/slow_1p08V_125C: 7 pins over; worst u_ctx.read_data[0]$_DFF_P_/SCE 2.616 ns (at most 2.507)

The net is a branch of the scan enable. Its buffer sat north of the context
memory, which is flush with the partition's west edge, and its loads sat
south of it, so the wire ran round the memory's east end (0.33 pF on one
small buffer). Every mode holds ``scan_en`` constant, and the repairs of
slew and load pass over constant nets, whose slew then reads as zero; the
flow's own limit report was empty. The repairs now run with the case
analysis on ``scan_en`` lifted, and the values are set again from each
mode's constraints afterwards. Sign-off's ``electrical`` then passed (28 of
28 items) with setup +0.595 ns and hold +0.069 ns.

Top
---

.. list-table::
   :header-rows: 1

   * - trial
     - west zone
     - store
     - global-route overflow (gcells)
     - setup after repair at global route
   * - 1
     - 1,382.4 um
     - halfway up, pins north
     - 58, over and beside the store
     - +0.15 ns
   * - 2
     - 1,612.8 um
     - halfway up, pins north
     - 11, at the store's pin edge and east end
     - +0.47 ns
   * - 3
     - 1,612.8 um
     - under the band, pins south
     - 53, between the digitizer's halo and the store
     - +0.31 ns
   * - 4
     - 1,612.8 um
     - under the band, stream ports east of it
     - 82, at the band's exit from the west zone
     - +0.37 ns
   * - 5
     - 1,612.8 um
     - halfway up, stream ports east of it
     - 150
     - -1.81 ns

At the first trial's width the west zone had about 0.18 mm2 less than
before freeze, and the measurement unit spilled into the band over
``u_part0`` (picture of the stitched placement). The zone was widened to
keep its former area. In trial 2 the measurement unit still sat on both
sides of the store and crossed it on the few vertical tracks over the
memory. Trial 3 moved the store under the band, so that one field of rows
holds the capture, replay and control logic; the measurement stream's
ports, which still stood above the store, then drew their wires down the
gap between the digitizer's halo and the store. Trial 4 moved them east of
the store. Its overflow sits where the band's traffic leaves the west zone,
at most 5 over capacity, and detailed routing ended with no violation.
Trials 1 and 2 ran before the scan enable repair above and with the
partition's earlier views, so their overflow is not a like-for-like
comparison with trials 3 to 5. Trial 5, which put the store halfway up
again with the stream's ports east of it, had the most overflow and was
stopped at global route. Trial 4 was kept.

Trial 4, routed (commit ``94570f2``):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - sign-off setup, func, slow
     - +0.360 ns (``slack``, ``electrical``, ``clocks`` pass)
   * - sign-off hold, fast
     - +0.091 ns
   * - router's DRC and antenna violations
     - 0
   * - standard cells after scan, routed
     - 497,371 um2, 612,616 um2
   * - memories' advance over the mean register arrival, slow (flow)
     - ``u_buffer`` 0.81 ns, ``u_store`` 0.81 ns

Flat timing and clock report
----------------------------

``make flat-timing`` and ``make clock-report`` ran on both routed levels,
with parasitics extracted by the project's script from each level's DEF
(the partition's for all four instances), at max RC for slow and min RC
for fast. Run time 285 s and 215 s.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - TNS
     - hold WNS
     - TNS
     - capture setup / hold (I, Q)
   * - func
     - slow
     - +0.105
     - 0
     - +0.252
     - 0
     - +5.576 / +0.731, +5.590 / +0.736
   * - func
     - fast
     - +2.540
     - 0
     - +0.086
     - 0
     - +5.121 / +1.360, +5.114 / +1.376
   * - shift
     - slow
     - +22.512
     - 0
     - +0.252
     - 0
     - not timed
   * - shift
     - fast
     - +24.083
     - 0
     - +0.086
     - 0
     - not timed
   * - capture
     - slow
     - +22.511
     - 0
     - +0.252
     - 0
     - not timed
   * - capture
     - fast
     - +24.083
     - 0
     - +0.086
     - 0
     - not timed

The worst flat setup path ends at ``u_ctrl.u_upd.send_phase[31]``, the
worst hold at ``u_ctrl.u_stream.g_entry[2].value[21]`` (fast). A first
run on the layout before freeze stopped in the capture report, because the
router's diodes on the digitizer's data nets were counted as endpoints;
they are now left out.

.. list-table::
   :header-rows: 1

   * - clock figure
     - slow
     - fast
   * - partition registers, insertion min / mean / max (ns)
     - 1.415 / 1.559 / 1.930
     - 0.510 / 0.568 / 0.726
   * - top registers, insertion min / mean / max
     - 1.229 / 4.003 / 4.942
     - 0.481 / 1.488 / 1.854
   * - both levels flat, setup skew / hold skew
     - 0.941 / -0.963
     - 0.501 / -0.451
   * - partitions' registers against the top's mean, flat
     - -0.198 to -0.280
     - -0.115 to -0.128
   * - memories' advance, partition alone
     - 0.685 to 0.865
     - 0.266 to 0.336
   * - memories' advance, flat
     - 0.656 to 0.987
     - 0.262 to 0.384

The code memory ``u_code0`` runs 0.87 ns ahead in the routed partition
(0.73 ns in the flow's estimate after the tree) and up to 0.99 ns flat,
above the planned 0.6 to 0.8 ns; its hold and setup are met at both
corners.
