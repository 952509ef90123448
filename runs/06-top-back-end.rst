Top back end and sign-off
=========================

The top was taken through the back end with the partition's views written
from its routed and extracted layout (commit ``1f34722``). The core clock
runs along the band on a trunk, and the partitions' clock pins are reached
earlier than the top's registers by their own latency from the views. The
two memories hang on an early branch.

A first whole sign-off run stopped in ``rtl``, ``structure``, ``equiv``,
``crossings``, ``power`` and ``ir``: the stitcher had named the lockup
latch's output net like the latch itself (``scan_lockup_3``), which the
netlist reader refused, and which also left two nets without parasitics.
The nets were renamed and the top rebuilt from stitching. The reset wires'
bound in shift and capture was also set to the test clock's period, because
the tester holds both resets still there and the functional bound of
7.299 ns failed the strip-long bypassed reset by 0.62 ns.

Second run
----------

Run on the layout of 10:51 (lock is not applicable in that copy of the
project, which has no locked files beside it)::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   lock         (no locked files beside that copy)
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 5 s
  FAIL  structure    4 of 6 items passed, 21 s
  PASS  placement    3 of 3 items passed, 25 s
  PASS  crossings    12 of 12 items passed, 116 s
  PASS  antenna      1 of 1 items passed, 126 s
  PASS  grid         11 of 11 items passed, 130 s
  PASS  equiv        6 of 6 items passed, 207 s
  PASS  parasitics   3 of 3 items passed, 214 s
  FAIL  electrical   25 of 28 items passed, 216 s
  PASS  corners      15 of 15 items passed, 217 s
  FAIL  slack        65 of 66 items passed, 218 s
  PASS  bench        15 of 15 items passed, 226 s
  PASS  routing      6 of 6 items passed, 344 s
  PASS  clocks       18 of 18 items passed, 395 s
  PASS  constrained  26 of 26 items passed, 395 s
  PASS  exceptions   3 of 3 items passed, 395 s
  PASS  sdc          30 of 30 items passed, 395 s
  PASS  lvs          12 of 12 items passed, 558 s
  PASS  coverage     3 of 3 items passed, 578 s
  PASS  power        4 of 4 items passed, 622 s
  PASS  rtl          7 of 7 items passed, 664 s
  PASS  macros       19 of 19 items passed, 1118 s
  PASS  ir           4 of 4 items passed, 1364 s
  PASS  gatesim      22 of 22 items passed, 1440 s

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow
     - -0.437 ns, 3 of 12,155 endpoints, ``u_ctrl.u_regs.word[0]`` to
       ``acknowledge_data[12]``
   * - hold slack, all modes, fast
     - met
   * - slew at slow
     - 2 pins over the 2.507 ns limit, worst 2.623 ns
   * - the memories' advance over the mean register arrival, slow (flow)
     - ``u_buffer`` 0.78 ns, ``u_store`` 0.69 ns

The structure check failed on the lockup latch and on the four AXI byte
offset address bits, which no register reads; both are now listed with
their reasons in the configuration. The setup and slew misses are open,
with their figures in ``signoff/pending``: the flow's own figure for the
same layout was +0.18 ns, and sign-off's extraction finds the register
file's acknowledge path longer. An ECO on the routed database is the next
step.

The hold false paths of the scan hops into and out of the sample clock's
registers in func mode rest on shift mode, where every hop's hold is timed
and met at both corners, and on the scan shift simulation, which shifts a
pattern through all eight chains of the stitched top.
