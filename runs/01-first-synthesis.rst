First synthesis and the samples-per-cycle setting
=================================================

The full RTL of both levels was synthesized at the slow corner (1.08 V,
125 C) against the functional constraints, with every register kept under
its own name. The partition was synthesized once at each accepted value of
``SAMPLES_PER_CYCLE``. The top was synthesized with the partition and the
digitizer as black boxes. Cell counts include the clock gates and exclude
the scan flops, which the layout swaps in later.

.. list-table::
   :header-rows: 1

   * - level
     - ``SAMPLES_PER_CYCLE``
     - cells
     - registers
     - area with macros (um2)
     - plan's estimate
   * - ``trk_part``
     - 4
     - 11,981
     - 2,751
     - 461,654
     - 17,000
   * - ``trk_part``
     - 3
     - 11,928
     - not recorded
     - 461,799
     - 17,000
   * - ``trk_top`` (own cells)
     - 4
     - 18,706
     - 5,541
     - 584,109
     - 15,000

The two settings differ by 53 cells. At three samples a cycle the lanes
shrink by a quarter, but the 4-to-3 sample gearbox and the longer slot
schedule take most of that back. Four samples a cycle is nearer the
estimate, leaves 188 cycles of each 857-cycle chunk free instead of 22,
and stays the setting.

The partition is 30% under the plan's estimate and the top's own logic 25%
over it. Most of the top's excess is in the measurement stream's 16-entry
FIFO (1,024 registers), the update sender's request copies and the
measurement unit's loop filter. Nothing was added or cut to approach
either estimate. The control cluster grew to 16,168 cells as it was
completed, which brought the top to 19,936 cells (run of commit
``fbb865f``).

Not checked here: timing beyond the synthesis estimate, which the
placement runs judge.
