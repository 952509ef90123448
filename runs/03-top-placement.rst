Top placement
=============

First run
---------

The top was first placed on views written from an early partition
database, with the digitizer at the west edge, the sample buffer and the
measurement store east of its keep-out, and the four partitions in a row
south of a 132.3 um band. Global placement met setup with ideal clocks
(+0.93 ns on ``clk``), but the run showed four faults:

* the stitch stage stopped on four unconstrained endpoints, the
  partitions' ``rst_n`` pins, because the partition's timing view carries
  no recovery check there;
* the top's chains never passed through the partitions, because the RTL
  fed the top's scan inputs straight into them and left their scan
  outputs open;
* the dump band stages drifted east of their partitions (``u_dump3`` at a
  mean x of 5,154 um against a port column at 5,711 to 6,051 um);
* the scan swap dropped the constraint exceptions that name the
  synchronizers, because the flops were recreated.

Fixes
-----

The reset ports of the top got a clocked input delay of zero under the
existing bound, so that the timer sees the pins as bounded endpoints
(7.299 ns less the partition's 0.30 ns recovery). Each partition's scan
output now feeds the start of its top chain, and the stitcher walks the
top segment from there. A lockup latch stands ahead of the falling-edge
capture flops. The band stages are held in a region over their
partition's port column. The scan swap now reads the constraints only
after the swap.

Second run
----------

Run of commit ``ea2c81a``, real partition views from its placed database:

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup WNS, slow, ideal clocks
     - +0.93 ns (``clk``)
     - +0.21 ns
   * - TNS
     - 0
     - 0
   * - standard cells over core less macros
     - 35.6% (placed)
     - 35.1% (stitched)
   * - tools' figure
     - 81.2%
     - 81.0%
   * - ``u_dump3`` cells inside its column
     - 0 of 308
     - 308 of 308
   * - chains through a partition chain
     - 0 of 8
     - 8 of 8

The worst path runs from the update sender's action register to its
32-bit send shift register through 33 cells. The floorplan check passes
and fails, as it should, on copies with a turned memory, a mirrored
partition, a cell in the digitizer's keep-out, a band stage moved away, a
skipped partition chain and a bypassed lockup latch. Early sign-off on the
placed DEF passes lock, sdc, constrained and exceptions in all three
modes.

Not checked in these runs: global routing and congestion, the clock tree,
hold, and IR drop.
