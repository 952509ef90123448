Partition back end
==================

The partition was taken from its stitched placement through the clock
tree, repair, global and detailed routing, a repair on extracted wires,
fill and the GDS merge (stages ``7_cts`` to ``11_finish``, about 1 minute
40 seconds on 4 threads, commit ``05e5341``).

Clock tree
----------

The tree has 638 buffers in 7 levels, with clusters of at most 8 sinks
because of the library's fanout limit. The memories' clock pins are taken
off before the tree is built and hung afterwards on one branch buffer from
the root, sized so that they run ahead of the registers.

.. list-table::
   :header-rows: 1

   * - memory advance over the registers' mean arrival
     - ``u_code0``
     - ``u_code1``
     - ``u_ctx``
   * - slow, at the clock-tree stage
     - 0.753 ns
     - 0.606 ns
     - 0.617 ns
   * - slow, final
     - 0.772 ns
     - 0.722 ns
     - 0.721 ns
   * - fast, final
     - 0.358 ns
     - 0.312 ns
     - 0.311 ns

The first tree grouped registers on both sides of the context memory
under one leaf, and that leaf net ran round the memory's east end (1.6 mm,
225 ps of clock slew at typical). The stage now moves such registers to a
leaf on their own side at the same depth. Hold repair added 585 delay
cells in all, 185 of them at the memories' inputs.

Timing
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, func, slow
     - hold WNS, func, fast
   * - after the clock tree, before repair
     - -0.34 ns
     - -0.24 ns
   * - after repair
     - +0.37 ns
     - +0.05 ns
   * - first global route estimate
     - -1.22 ns
     - -0.09 ns
   * - after repair on the route estimate
     - -0.12 ns
     - +0.03 ns
   * - final, the flow's nominal extraction
     - +0.23 ns
     - +0.10 ns
   * - sign-off, extracted, 5% OCV
     - +0.107 ns
     - +0.081 ns

The global route estimate at first gave half the extracted capacitance of
long nets, until the flow read the kit's correlated layer values. A repair
on the extracted wires then fixed three nets round the context memory that
were over the 300 fF load limit (worst 340 fF). The worst setup path runs
from ``u_slot_ctrl.schedule_slot`` to ``context_write_data``, whose cells
lie on both sides of the 784 um wide context memory.

Routing
-------

The first global route had no overflow (28.7% of the adjusted tracks),
detailed routing ended with 0 violations, and 56 antenna violations were
cured with jumpers. Sign-off's slack, electrical, clocks, placement,
macros, grid, routing, antenna, DRC and LVS checks pass on this layout. DRC
density and the memories' insides were not checked.
