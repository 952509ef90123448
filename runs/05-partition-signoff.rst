Partition sign-off
==================

The sign-off command ran whole on the partition's routed layout, its
synthesized netlist and the top-level testbench around it, after three
fixes to the testbench found by the gate-level runs:

* the stream monitors judged the ports from time 0, before the first
  reset had acted, and an all-ones start showed a beat there;
* the broadcast assertion compared data on cycles without a beat, which
  registers behind closed clock gates never clear in simulation;
* a random start that left a reset synchronizer at 0 gave the simulator no
  falling reset edge, so registers behind closed clock gates kept their
  start values; the first reset now falls in test mode, where the
  synchronizers pass the reset ports through.

Before the fixes ``gatesim`` failed 22 of 22 items (every run from two of
the four starts); after them it passed 22 of 22. The whole run then gave::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  size         2 of 2 items passed, 3 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  structure    7 of 7 items passed, 10 s
  PASS  placement    3 of 3 items passed, 20 s
  PASS  crossings    7 of 7 items passed, 36 s
  PASS  equiv        6 of 6 items passed, 111 s
  PASS  grid         7 of 7 items passed, 114 s
  PASS  routing      6 of 6 items passed, 139 s
  PASS  rtl          6 of 6 items passed, 169 s
  PASS  antenna      1 of 1 items passed, 188 s
  PASS  lvs          11 of 11 items passed, 221 s
  PASS  parasitics   3 of 3 items passed, 316 s
  PASS  corners      15 of 15 items passed, 316 s
  PASS  electrical   28 of 28 items passed, 316 s
  PASS  slack        57 of 57 items passed, 316 s
  PASS  coverage     3 of 3 items passed, 425 s
  PASS  drc          3 of 3 items passed, 507 s
  PASS  constrained  26 of 26 items passed, 515 s
  PASS  clocks       15 of 15 items passed, 515 s
  PASS  exceptions   3 of 3 items passed, 515 s
  PASS  sdc          29 of 29 items passed, 515 s
  PASS  bench        14 of 14 items passed, 527 s
  PASS  macros       11 of 11 items passed, 558 s
  PASS  power        3 of 3 items passed, 616 s
  PASS  ir           2 of 2 items passed, 682 s
  PASS  gatesim      22 of 22 items passed, 739 s
  PASS  mutants      2 of 2 items passed, 912 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS trk_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Figures of the run (``runs/signoff.csv`` holds them for the ``record``
check):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +0.107 ns (func, slow)
   * - hold slack, worst mode and corner
     - +0.081 ns (fast)
   * - clock latency, mean at slow
     - 1.415 ns
   * - registers on port paths, spread
     - 0.082 ns
   * - clock slew at typical
     - 59.7 ps
   * - power on the workload
     - 9.67 mW (2.37 mW in the clock)
   * - static IR drop, VDD
     - 0.04% (0.48 mV), fed at the partition's TopMetal1 pins
   * - wire length
     - 1.236 m
   * - cells in the synthesized netlist
     - 11,978

The IR drop is the partition's own share, fed over its block pins as the
top feeds it. The top's share is measured at the top. Mutants left two
survivors in each draw: the NCO clock gate held open in idle cycles, the
partition's reset synchronizer starting one edge late, an extra context
read of a word that is read again before use, and an accumulator capture
in a slot whose registers are gated. Each was run against every test and
reasoned through, and no output shows it.
