Release 1.1 in one pass
=======================

Record 12 signed off release 1.1 in pieces: its clean clone was brought
forward through four fixes of the ECO's scripts, and the ECO's part of
``make signoff`` ran again at the last of them. This record runs the whole
of ``make signoff`` and both release runs in one pass on a clean clone of
main after the tag ``v1.1``, on a newly installed machine of the same
kind, with an empty HOME and the clone beside the checkout, so that the
locked limits were compared. Main after the tag differs from it in the
Makefile's rerun rules for the ECO's source copy and synthesis and in the
documents.

First pass, commit ``c40bbe2``: the ECO failed
---------------------------------------------

``make signoff SIGNOFF_JOBS=8`` ran from 11:37 to 13:15 (5,891 s) and
exited 2. The partition gave SIGNOFF PASS with 29 checks and the released
top SIGNOFF PASS with 30, with every figure equal to record 12's, and
every project check of both levels passed. The ECO top failed two
checks::

    FAIL  frozen       4 of 6 items passed, 144 s
            fail placement: 100 changes: _14832_ (was 1401.12 514.08 MX, is 1400.64 514.08 MX), ... and 95 more
            fail listed: 45 frozen.except names that match no change: _18810_, _18970_, _18974_, _18975_, _19711_ and 40 more
    FAIL  clocks       15 of 18 items passed, 292 s
            fail slew/func/typ_1p20V_25C: 154.03 ps (at most 150), u_ctrl.u_meas.kept$_DFFE_PP0P_/CLK; 4 of 5816 pins over
    SIGNOFF FAIL trk_top_eco1 (not signed off): 30 passed; failed: frozen, clocks; not applicable: rebuilt, record

The ECO's own checks all passed, each planted fault failing its check.
``signoff run --release`` then gave SIGNOFF PASS for ``trk_part`` (30
checks, 534 s) and SIGNOFF FAIL for ``trk_top_eco1`` on the same two
checks.

Cause. The ECO had patched 1,619 new cells and reused 1,139 nets, where
the [frozen] table was written from a patch of 1,614 cells and 1,153 nets
(record 12). The log shows the patched top synthesized twice: once by
``make eco-synth``, and again when the first ECO stage asked for the
netlist. Commit ``4a08a5b`` had made that synthesis rerun on the content
sum of its inputs, and the sum's list of files was expanded in the recipe,
where make's settings of the ECO stage that asked for it had added the
partition's and the digitizer's timing views. The sum changed, the
synthesis ran again with the partition's views read, and its netlist gave
the other patch, the same one that had misled the [frozen] table in
record 12. With date rules, as at the tag, the netlist was current and
was not rebuilt.

Fix, commit ``9b79eec``: the patched top's synthesis has its views set
whole for its own folder, as the released top's synthesis does, so that no
stage passes it others. Run again in the first pass's clone, ``make eco``
synthesized nothing, patched 1,614 new cells with 1,153 nets reused and
marked 2,521 added cells, and the ECO top's final DEF was byte-identical
to the one that ``make eco`` at the tag ``v1.1`` wrote from the same two
levels.

Second pass, commit ``9b79eec``
-------------------------------

``make signoff SIGNOFF_JOBS=8`` ran on a new clean clone of ``9b79eec``
from 14:17 to 16:04 (6,425 s) and exited 0, in one pass:

.. list-table::
   :header-rows: 1

   * - configuration
     - ``make signoff`` (``--record``)
     - ``signoff run --release``
   * - ``trk_part``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks, 593 s
   * - ``trk_top`` (release 1.0's layout)
     - SIGNOFF PASS, 30 checks
     - not run (release 1.0's release run is record 10's)
   * - ``trk_top_eco1``
     - SIGNOFF PASS, 32 checks; frozen, goals and faults passed
     - SIGNOFF PASS, 33 checks, 1,443 s

The two release runs ran side by side, seven cores each, after ``make
signoff``; the lock was compared at each. Every project check of the two
levels and of the ECO top passed, and each planted fault failed its
check. The patched top was synthesized once; the patch had 1,614 new
cells and 1,153 reused nets, and the ECO's stages took 98, 157 and 16 s.
``runs/signoff.csv`` was left unchanged by the three ``--record`` runs,
so every recorded figure equals record 12's: partition setup +0.248 ns,
hold +0.053 ns; released top +0.195 ns, +0.093 ns; ECO top +0.161 ns,
+0.093 ns, 611,739 um2 of cells, 20,457 cells at synthesis. Sign-off's
goals for the ECO gave 2,521 cells added (at most 2,900), 37 moved (at
most 120) and 7,020 nets rerouted (at most 8,000). The ECO top's final
DEF is byte-identical to the one written by ``make eco`` at the tag.

Flat timing of the partition and the ECO top (``make flat-timing-eco``),
TNS 0 everywhere, in ns:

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

The capture window: I setup +5.349 and hold +1.029 ns at slow, +5.043 and
+1.474 ns at fast; Q +5.295 and +1.104 ns at slow, +5.017 and +1.507 ns
at fast. The hand-off constraints of the ECO top came within 1.4 ps of
sign-off's worst slack at every mode and corner, with no error or
unmatched object.

Record 13's rows in the run index repeat record 12's global routing
overflow; of this run only the sign-off figures were compared with record
12's.

Continuous integration (``.ci/run`` on a clean clone of ``9b79eec``)
passed in 775 s, with this run's sign-off beside it on the machine.

This second pass is the one ``make signoff`` in which release 1.1's
layouts gave SIGNOFF PASS at every level with every project check passing,
which is how the project counts a release as signed off.
