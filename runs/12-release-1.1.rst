Release 1.1
===========

Release 1.1 is release 1.0 with the ECO of the top for review findings E1
to E3 (record 11) and the hand-off set's stand-alone constraints and
sign-off's parasitics (E4). The partition and the released top are built
from the same RTL, scripts and constraints as release 1.0, and rebuilt to
the same layouts: every sign-off figure of both levels below equals
record 10's.

Run
---

``make signoff SIGNOFF_JOBS=8`` ran on a clean clone of commit
``4c892c0`` placed beside the checkout, so that the locked limits were
compared, with an empty HOME. It rebuilt both levels from RTL to GDS with
their hand-off sets, ran the sign-off command on each with ``--record``
and every project check of both levels, all of which passed, and then
built the ECO. The ECO's sign-off failed its ``frozen`` check, because
the committed [frozen] table had been written from a working build whose
patched synthesis had read the partition's timing views, unlike the
released top's, and whose patch therefore differed (1,619 new cells and
1,139 reused nets against 1,614 and 1,153)::

    FAIL  frozen       4 of 6 items passed, 225 s
            fail placement: 67 changes: _15720_ (was 456.48 604.8 MX, is 459.84 612.36 MX), ... and 62 more
            fail listed: 77 frozen.except names that match no change: _16182_, _18708_, _18801_, _18802_, _18806_ and 72 more

Both failed items follow from the different patch: the clean build moved
67 cells that the table did not list, and 77 of the cells that it did
list were not changed.

The run was stopped there and the ECO was completed in the same clone,
brought forward to each fix in turn (its two levels' builds and sign-off
runs stand, since no later commit touches their inputs):

- ``06b93ef``: the netlist comparison gave its solver 20 s of wall time a
  check, which a loaded machine could turn into an undecided check and
  another patch (not seen in this run). It now works to a resource limit
  with a fixed hash seed; two runs side by side wrote the same patch, with
  no check undecided.
- ``b87dfed`` and ``229efb9``: the [frozen] table written from the clean
  build.
- ``4520dd8``: sign-off found 258 ps of clock slew at the typical corner
  (at most 150 ps) at the new register's clock pin, which took the leaf
  net of its scan neighbour across the measurement unit. It now takes the
  leaf of the nearest register whose leaf has room.
- ``618a8b3``: sign-off's DRC and LVS found the ECO's GDS older than its
  layout (67,573 shapes of the database missing), since the hand-off rule
  took the flow's last stage as given in the ECO's folder. The GDS and the
  picture now follow the ECO's final DEF.

At ``618a8b3`` the ECO's part of ``make signoff`` ran whole in the clone:
``make eco`` (whose layout stages had run at ``4520dd8`` and were current,
so it wrote the GDS, picture and hand-off set again), ``signoff run
signoff/trk_top_eco1.toml --record -j 8`` (SIGNOFF PASS) and ``make
own-checks-eco`` (exit 0), with ``signoff run --release`` on the ECO top
beside the sign-off run. An earlier ``make own-checks-eco``, started while
that sign-off run was still going, failed only the hand-off constraint
check and its planted fault, because they read sign-off's report, which
did not exist yet::

    FAIL build/signoff/trk_top_eco1/report.json is missing
    FAIL trk_top_eco1 handoff-sdc-check-eco

The first part of ``make signoff`` took about 70 minutes, from the clean
clone to the ECO: both levels built, signed off and checked. The ECO's
layout stages took about ten minutes, its sign-off run with ``--record``
about 41 minutes (the kit's extra DRC rules alone 36) and
``make own-checks-eco`` about seven.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - figure
     - ``trk_part``
     - ``trk_top`` (release 1.0's layout)
     - ``trk_top_eco1``
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 32 checks
   * - setup, func, slow
     - +0.248 ns
     - +0.195 ns
     - +0.161 ns
   * - hold, func, fast
     - +0.053 ns
     - +0.093 ns
     - +0.093 ns
   * - setup, shift and capture, slow
     - +2.780 ns
     - +22.206 ns
     - +22.196 ns
   * - static IR drop
     - VDD 0.041%, VSS 0.040%
     - VDD 0.071%, VSS 0.044%, AVDD and AVSS 0.204%
     - 0.071% (VDD), 0.044% (VSS), AVDD and AVSS 0.204%
   * - power on the workload, typical
     - 9.758 mW
     - 60.90 mW
     - 60.95 mW
   * - coverage, lines and branches
     - 99.7%, 99.3%
     - 97.7%, 96.4%
     - 98.1% / 96.9%
   * - mutants caught, all and control
     - 29 of 30, 18 of 20
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - cells at synthesis
     - 11,978
     - 20,314
     - 20,457
   * - cells added, moved, resized, removed; nets rerouted (goals)
     -
     -
     - 2,521 (at most 2,900), 37 (at most 120), 26,
       1,835; 7,020 (at most 8,000)
   * - planted faults
     -
     -
     - 6 of 6 fail their runs
   * - routing and DRC violations
     - 0
     - 0
     - 0

The partition's and the released top's figures equal record 10's: the
clean clone rebuilt both levels to the same layouts.

Release bars
------------

``signoff run --release`` ran in the same clone with an empty HOME:
``trk_part`` gave SIGNOFF PASS with 30 checks passed in 779 s, and
``trk_top_eco1`` gave SIGNOFF PASS with 33 checks passed in 1,371 s,
the lock compared at both. The ECO top's first release run had failed only its ``record``
check, since ``runs/signoff.csv`` had no row for it yet; it ran again once
the ``--record`` run had written them. The release bars found no open
item, and the ECO top's mutants at a release are those of the design's
own bench, 27 of 30. At a release only the design's own
bench counts for the mutants, so the partition caught 28 of 30 there
(93.3%). Both release runs left out the kit's extra DRC rules, as the
sign-off command does at a release of over 10,000 cells; the
``--record`` runs above include them. The items of ``signoff/pending``
(review finding R1 and the surviving mutants) are the project's own open
rows, which the release bars do not read.

Project checks
--------------

Every project check of the two levels passed and every planted fault
failed, as in record 10, and so did each check of the ECO top
(``make own-checks-eco``):

.. list-table::
   :header-rows: 1

   * - check
     - ECO top
     - planted fault
   * - floorplan
     - passed; chains of 726 to 727 flops at this level, 23 band stages
       outside their band where release 1.0 has them
     - a memory turned by 90 degrees, and a band stage moved by 20 um
   * - equivalence with the patched RTL
     - EQUIVALENT
     - release 1.0's netlist: NOT-EQUIVALENT
   * - four-state reset, patched RTL
     - no control output unknown after reset
     - reset taken out of ``irq``
   * - scan shift, final netlists
     - 8 chains, every pattern out after exactly its chain's length
     - a cut and a swapped scan data pin, a scan enable tied low, the lockup latch taken
       out
   * - flat timing
     - setup +0.199 ns (slow), hold +0.055 ns (fast), TNS 0
     - the netlist without ``u_part3``
   * - view check
     - 0.000 ns on the listed paths, at most 0.021 ns (slow) and 0.009 ns (fast) at every partition pin
     - the fast view at the slow corner
   * - clock report
     - passed
     - a SPEF without one net
   * - hand-off constraints
     - no error or unmatched object, within 1.4 ps of sign-off
     - an unmatched reference pin, the clock port as reference

Flat timing of the partition and the ECO top, TNS 0 everywhere:

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - ``func``
     - +0.199
     - +0.308
     - +2.323
     - +0.055
   * - ``shift`` and ``capture``
     - +22.220
     - +0.308
     - +23.833
     - +0.055

The capture window is met by setup +5.017 ns and hold +1.029 ns at
worst. The worst setup at slow is ``meas_data[41]``.

Continuous integration (``.ci/run`` on a clean clone) passed on commit
``3b8bf39`` in 982 s and on ``b87dfed`` in 1,236 s, each with this
release run's sign-off beside it on the machine, so both times are upper
bounds. The commits after ``b87dfed`` change the ECO's layout scripts, its
[frozen] table and the documents, which continuous integration does not
run beyond reading the configuration.

Release commit
--------------

Release 1.1 is commit ``13f296b`` (tag ``v1.1``). Its design, flow and
constraints are those of ``618a8b3``, where the run above ended. The
commits after it add only the README, the records, the integration notes'
figures and a move of one planted fault's test into the tools folder.

The run above gave every verdict and project check of the release, but in
parts: its ``make signoff`` stopped at the ECO's ``frozen`` check, and the
ECO's part ran again after four fixes of its scripts. The project counts a
release as signed off only when one ``make signoff`` on a clean clone gives
SIGNOFF PASS at every level and every own check passes. Release 1.1 met
that in the run of the record Release 1.1 in one pass, at ``9b79eec`` on
main after the tag, which rebuilt the tag's layouts.

Sign-off requires 90% of lines and branches covered, and 85% of 30
mutants and 70% of 20 in control caught. Every configuration of this
release met both. Open at the release were review finding R1 at 40 and 42
dB-Hz, three surviving mutants a level, and 23 band stages of release 1.0's
final top west of their band, which the ECO keeps.
