Release 1.0
===========

Release 1.0 is built from commit ``f4d903d``. Since record 08 the locked
limits were revised (cell ceilings, the capture mode's entry, the
outline's goals), the partition's views and the flat timing were put on
sign-off's libraries and parasitic corners (record 09), a third step rule
for review finding R1 was studied and not taken, the epoch logic was
fixed for review finding H1, tests were added for the surviving mutants,
and the top is placed at a density of 0.70.

H1 is the one RTL change after freeze (commit ``c6fa0fb``, one term in
``epoch_ctrl``). It moved the top's layout enough that, at the old density
of 0.75, the hold buffers of global routing filled the rows by the update
sender and the final route's detours through them left the sender's paths
at -0.55 ns after every repair (flat timing -0.47 ns at slow). Setup
repair on the final route, tried next, was taken back by the repair
because the same paths then missed hold by 0.70 ns. At 0.70 the flow ends
at +0.08 ns. The partition's layout did not change: its final DEF is
identical to record 08's. The top's final global route leaves 161 tracks
over the adjusted capacity on 84 gcell edges, none short of tracks
(51 on 50 edges in record 08), and detailed routing ends with no
violation.

Run
---

``make signoff SIGNOFF_JOBS=8`` ran on a clean clone of commit
``f4d903d`` placed beside the checkout, so that the locked limits were
compared, with an empty HOME. It rebuilt both levels from RTL to GDS and
the hand-off set, ran the sign-off command on each level with
``--record`` and then every project check.

Both levels gave SIGNOFF PASS, and the lock check compared the project's
limits with the locked ones (``lock``: 2 of 2 passed at each level).

.. list-table::
   :header-rows: 1

   * - figure
     - ``trk_part``
     - ``trk_top``
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - setup, func, slow
     - +0.248 ns
     - +0.195 ns
   * - hold, func, fast
     - +0.053 ns
     - +0.093 ns
   * - setup, shift and capture, slow
     - +2.780 ns
     - +22.206 ns
   * - static IR drop
     - VDD 0.041%, VSS 0.040%
     - VDD 0.071%, VSS 0.044%, AVDD and AVSS 0.204%
   * - power on the workload, typical
     - 9.758 mW
     - 60.90 mW
   * - coverage, lines and branches
     - 99.7%, 99.3%
     - 97.7%, 96.4%
   * - mutants caught, all and control
     - 29 of 30, 18 of 20
     - 27 of 30, 20 of 20
   * - cells at synthesis
     - 11,978
     - 20,314
   * - die area (goal)
     - 737,771 um2 (at most 737,772)
     - 4,871,163 um2 (at most 4,871,164)
   * - routing and DRC violations
     - 0
     - 0

The partition's surviving mutants are a lobe NCO's clock gate held open,
an early extra read of context word 3 and a disabled slot's accumulator
capture; its reset synchronizer's second stage without reset is now caught
by the partition-level bench. The top's are the divider's busy flag and
two end-of-chunk registers without reset; clk inverted at the sample
clock's test multiplexer is now caught by the exact cycle of each
scan-capture burst. None of the six changes a port in specified use
(``signoff/pending``).

Flat timing on the release layouts (``make flat-timing``), with the view
check (``make view-check``):

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
     - TNS
   * - ``func``
     - +0.089
     - +0.302
     - +2.328
     - +0.055
     - 0
   * - ``shift``
     - +22.228
     - +0.302
     - +23.834
     - +0.055
     - 0
   * - ``capture``
     - +22.228
     - +0.302
     - +23.834
     - +0.055
     - 0

The capture window is met by +5.290 ns setup and +1.043 ns hold at slow
and +5.015 ns and +1.478 ns at fast (worst of I and Q). The worst setup at
slow is the output port ``meas_data[62]`` against its budget counted over
every register of both levels; the top's own sign-off, which counts over
the top's registers, reads 0.31 ns more on the same paths. The view check
found the twenty worst flat paths of each corner at their own level with
no difference, and every partition pin within 0.021 ns at slow and
0.009 ns at fast.

Every project check passed and every planted fault failed, as it must:
the floorplan checks of both levels (and the turned memory), the
equivalence of the partition's placed netlist with the RTL (verdict
EQUIVALENT), the four-state reset simulations (and the reset
taken out of ``dump_valid``), the scan shift simulations of both final
netlists (and a cut and a swapped scan data pin, a scan enable tied low, and the lockup
latch taken out), flat timing in all three modes (and the top without
``u_part3``), the view check (and the fast view at the slow corner), the
clock report (and a SPEF without one net), the model's 83 unit tests and
the digitizer's view check. ``make signoff`` ended with exit 0 after
4,037 s.

Release bars
------------

``signoff run --release`` then ran on both levels in the same clone, on
the same layouts, with an empty HOME: ``trk_part`` gave SIGNOFF PASS with
30 checks passed in 1,114 s, and ``trk_top`` SIGNOFF PASS with 31 checks
passed in 1,074 s, the lock compared at both. The release bars found no
open item. At a release only the design's own bench counts for the
mutants, so the partition caught 28 of 30 there (93.3%; its reset
synchronizer's second stage survives without the partition-level bench),
and the top 27 of 30. Both release runs left out the kit's extra DRC rules,
as the sign-off command does at a release of over 10,000 cells; the
``make signoff`` runs above include them. The items of ``signoff/pending``
(review finding R1 and the surviving mutants) are the project's own open
rows, which the release bars do not read.

Scan chains
-----------

The scan shift check traced the chains of both final netlists, and its
simulation shifted a pattern out of each after exactly as many clocks as
the chain has flops.

.. list-table::
   :header-rows: 1

   * - chain
     - partition segment
     - flops in it
     - top flops
     - length
   * - ``trk_part`` 0
     -
     - 1,375
     -
     - 1,375
   * - ``trk_part`` 1
     -
     - 1,376
     -
     - 1,376
   * - ``trk_top`` 0
     - ``u_part0`` chain 0
     - 1,375
     - 726
     - 2,101
   * - ``trk_top`` 1
     - ``u_part0`` chain 1
     - 1,376
     - 727
     - 2,103
   * - ``trk_top`` 2
     - ``u_part1`` chain 0
     - 1,375
     - 727
     - 2,102
   * - ``trk_top`` 3
     - ``u_part1`` chain 1
     - 1,376
     - 727
     - 2,103
   * - ``trk_top`` 4
     - ``u_part2`` chain 0
     - 1,375
     - 726
     - 2,101
   * - ``trk_top`` 5
     - ``u_part2`` chain 1
     - 1,376
     - 727
     - 2,103
   * - ``trk_top`` 6
     - ``u_part3`` chain 0
     - 1,375
     - 727
     - 2,102
   * - ``trk_top`` 7
     - ``u_part3`` chain 1
     - 1,376
     - 727
     - 2,103

All 16,818 scan flops of the block are on the chains. Chain 1 of the top
holds the lockup latch ``scan_lockup_1`` ahead of the four falling-edge I
capture flops.

Hand-off set
------------

``make`` wrote under ``build/handoff/trk_part``: ``trk_part.gds``,
``trk_part.lef``, ``trk_part_slow.lib``, ``trk_part_typ.lib``,
``trk_part_fast.lib``, ``trk_part.v``, ``trk_part_slow.spef``,
``trk_part_typ.spef``, ``trk_part_fast.spef``, ``trk_part.sdc``,
``trk_part.func.sdc``, ``trk_part.shift.sdc`` and
``trk_part.capture.sdc``; and under ``build/handoff/trk_top`` the same
set for ``trk_top`` with ``afe_digitizer.lef`` and
``afe_digitizer_slow.lib``, ``_typ.lib`` and ``_fast.lib``. The set's
partition Liberty is byte for byte the one that the top was built and
signed off with. The top's GDS holds the cell ``trk_part`` placed four
times and ``afe_digitizer`` as an empty cell with its 420 x 300 um
outline. Read by hand in the router's timer with the set's Liberty and the
kit's, each netlist linked with no black box (16,971 and 31,425 leaf
instances).

Release commit
--------------

Release 1.0 is commit ``2974d26`` (tag ``v1.0``). Its design, flow and
constraints are those of ``f4d903d``, and the commits after it add only
this record, the run index, sign-off's recorded figures, the README, the
integration notes' figures, the top's picture and one comment of the flat
timing script. The project counts a release as signed off when one ``make
signoff`` on a clean clone gives SIGNOFF PASS at every level and every own
check passes. The run above did so, with exit 0, so release 1.0 is signed
off.

Open at the release were review finding R1 at 40 and 42 dB-Hz and the
three surviving mutants of each level. The reading of the released RTL
that followed found three faults of the top's function (E1 to E3) and
hand-off constraints that need the sign-off command's SDC library (E4),
which release 1.1 fixes, as the Chivilcoy-TRK integration notes describe
(Release 1.1).
