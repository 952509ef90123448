Layouts at RTL freeze
=====================

RTL freeze is declared at commit ``5577c98``, which brought the filtered
subcarrier step rule and the clamp of the code loop's error (review findings
R1 and R4) into the measurement unit. The partition's RTL did not change
since record 07. The layouts below are built from commit ``73f0216``.

A review of the first floorplan at freeze (record 07) gave findings F1 to
F5 in the design review. The partition's east column was narrowed from
347.7 um to 280 um, which makes the partition 1,084.32 x 680.40 um at 54.1%
and the strip 5,938.56 x 820.26 um (7.2:1 against 8.0:1). The band is
blocked at 20% density over the first partition's memory column too, so
that the stream's buffer stays west of the band's exit, and the capture
flops are held at the digitizer's data pins.

Partition
---------

The first routed layout at the new outline failed sign-off's
``electrical`` on one net (``max_cap5548/X``, 333 fF against 300 fF): the
partition's repairs read extraction without sign-off's capacitance scale
of 1.12 at slow. With the scale the same net read 383 fF, because it ran
round the context memory. The partition now repairs on sign-off's scales
with two fifths of the limits in hand, as the top does.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells after scan, over the core less memories
     - 54.1% (69.1% counting the memories)
   * - the same after placement, and routed
     - 57.1%, 63.9%
   * - whole sign-off run
     - SIGNOFF PASS, 28 checks
   * - setup, func, slow; hold, fast
     - +0.248 ns, +0.053 ns
   * - static IR drop, VDD and VSS
     - 0.041%, 0.040%
   * - power on the workload, typical
     - 9.758 mW
   * - coverage, lines and branches
     - 99.7%, 99.3% (``rtl/context_swap.sv:156`` is not reached)
   * - mutants caught
     - 28 of 30, 18 of 20 in control

Top
---

Five trials of the top's floorplan were judged at global route.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - overflow
     - outcome
   * - A
     - new outline, broadcast and update middle stages held over the
       channel between ``u_part1`` and ``u_part2``
     - legalization failed
     - the middle stages' region lay under a 20% blockage, where the
       legalizer put no cell, and the capture region of 30 um was too
       small; with both mended, the legalizer still moved buffers up to
       4.4 mm west past the band's blockages, which are now removed right
       after global placement
   * - B
     - the region left out of the blockage
     - 255
     - overflow between the digitizer's halo and the store and around the
       middle region, which took the links twice over ``u_part1``; routed
       with no violation
   * - C
     - middle stages left to the placer
     - 51
     - at the store's pin edge and between the digitizer's keep-out and
       the store, none at the band's exit; routed with no violation; kept
   * - D
     - C with the reset wires given a drive of 8 after the last repairs
     - (C's)
     - setup -0.66 ns in sign-off: the repairs had left a buffer north of
       the store for a gate south of it
   * - E
     - the drive of 8 given before the last repairs
     - (C's)
     - flow +0.01 ns setup; kept

In C the flat timing missed by 0.011 ns on the reset wire from ``rst_n`` to
``u_part3``'s synchronizer::

  worst setup func slow: -0.011 at u_part3/u_reset_sync.stage2_q$_DFF_PN0_/RESET_B

The partition's timing view turns that pin's bound into a setup check with
the partition's own clock latency credited (0.697 ns of negative setup), so
the top's repairs saw 1.2 ns of slack there. The inverters and buffers of
the reset's wires are now given a drive of 8 before the last repairs; the
path then met flat timing (trial E).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells after scan, routed (core less macros)
     - 505,307 um2, 616,285 um2 (32.5%, 39.6%; 78.2% and 80.5% counting
       macros)
   * - sign-off setup, func, slow; hold, fast (``slack``, ``electrical``,
       ``clocks``)
     - +0.235 ns, +0.096 ns
   * - router's DRC and antenna violations
     - 0, 0
   * - antenna check with the kit's deck, counting no diode that only a
       higher metal joins
     - no violation (KLayout on the final GDS, run by hand, 20 minutes)

Flat timing and clock report
----------------------------

``make flat-timing`` and ``make clock-report`` on both routed levels of
trial E (parasitics extracted by the project's script from each level's
DEF, the partition's for all four instances):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - TNS
     - hold WNS
     - TNS
   * - func
     - slow
     - +0.017
     - 0
     - +0.279
     - 0
   * - func
     - fast
     - +2.326
     - 0
     - +0.088
     - 0
   * - shift
     - slow
     - +22.731
     - 0
     - +0.279
     - 0
   * - shift
     - fast
     - +24.149
     - 0
     - +0.088
     - 0
   * - capture
     - slow
     - +22.731
     - 0
     - +0.279
     - 0
   * - capture
     - fast
     - +24.149
     - 0
     - +0.088
     - 0

The digitizer's capture window is met at both corners: setup +5.322 ns (I,
falling edge) and +5.254 ns (Q, rising edge), hold +1.042 ns and +1.093 ns
at slow; setup +5.023 ns and +4.979 ns, hold +1.485 ns and +1.521 ns at
fast. The worst flat setup path ends inside ``u_part0`` at an NCO phase
register (+0.017 ns, against +0.248 ns for the partition alone); the worst
flat hold is at the sample buffer's input pins.

.. list-table::
   :header-rows: 1

   * - clock figure
     - slow
     - fast
   * - partition registers alone, insertion min / mean / max (ns)
     - 1.527 / 1.665 / 2.033
     - 0.542 / 0.602 / 0.722
   * - top registers, insertion min / mean / max
     - 0.890 / 3.656 / 4.328
     - 0.345 / 1.359 / 1.568
   * - both levels flat, mean insertion
     - 3.433
     - 1.256
   * - both levels flat, setup skew / hold skew
     - 0.693 / -0.957
     - 0.412 / -0.449
   * - partitions' registers against the top's mean, flat
     - -0.298 to -0.374
     - -0.143 to -0.169
   * - memories' advance, partition alone
     - 0.691 to 0.803
     - 0.266 to 0.310
   * - memories' advance, top
     - 0.754 to 0.761
     - 0.311 to 0.314

Whole top sign-off
------------------

``signoff run signoff/trk_top.toml --record -j 6`` on the layout of trial
E, after the partition's own run had given SIGNOFF PASS::

  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  PASS  goals        1 of 1 items passed
  SIGNOFF PASS trk_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, func, slow; hold, fast
     - +0.235 ns, +0.096 ns
   * - static IR drop
     - VDD 0.065%, VSS 0.039%, AVDD and AVSS 0.204% (the digitizer's
       9.6 mW)
   * - power on the workload, typical
     - 60.48 mW
   * - coverage, lines and branches
     - 97.7%, 96.4%
   * - mutants caught
     - 26 of 30, 20 of 20 in control
   * - chunk schedule goal
     - 669 of at most 857 cycles

The four top survivors (the divider's busy flag, two end-of-chunk
registers without reset, and the test clock multiplexer's inverted input)
change no specified behaviour at the ports; they stand in
``signoff/pending`` with the partition's four. The run took 48 minutes, of
which the DRC deck took most.

The project's own checks ran on the same layouts (``make own-checks``):
the floorplan checks of both levels, the partition's equivalence proof,
the four-state reset simulations and the scan shift simulations through
every chain of both final netlists, flat timing and the clock report, and
each planted fault. The top's lockup-latch fault first found no flop
directly behind the latch, since hold repair had put a buffer there; the
fault now bypasses that buffer and the check fails on it as it must.

make signoff
------------

``make signoff SIGNOFF_JOBS=10`` ran on a clean clone of commit
``0017929`` with an empty home folder. Both levels were rebuilt from the RTL
to GDS, and their final DEF and netlists were byte for byte those of the
runs above. Both sign-off runs gave SIGNOFF PASS (lock not applicable in
that clone, which has no locked files beside it; top DRC 2,388 s), and
every project check passed, each planted fault included. The target ended
with exit 0 after 4,276 s.
