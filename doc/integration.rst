================================
Chivilcoy-TRK integration notes
================================

Chivilcoy-TRK is delivered as one hardened top level, ``trk_top``, which
contains four instances of one hardened partition, ``trk_part``, and the
front-end digitizer ``afe_digitizer`` as a black box. The block fills the
strip between the application processor subsystem (north) and the
acquisition engine (south). It needs two related clocks, two resets, the
digital supplies at its east and west edges and the digitizer's own analog
supply at its west edge. Ports and registers are specified in the
Chivilcoy-TRK interface, and the floorplan and clocking in the
Chivilcoy-TRK specification.

Figures below come from release 1.0's release run of commit ``f4d903d``
(runs/10) or from release 1.1's (runs/12), and are marked with the run
that produced them. The partition and the released top rebuilt to the
same layouts in both runs. What the ECO changes at the top is given for
release 1.1 under Flat timing and Release 1.1. The outline, pins and
layers were fixed at RTL freeze and are marked runs/08, whose layouts
they share. Figures that rest on the
digitizer's abstract views are estimates, since its layout and timing come
with the analog block.


Hand-off set
============

``make`` builds the hand-off set of each level under
``build/handoff/LEVEL``, and ``make eco`` the set of release 1.1's top
under ``build/handoff/trk_top_eco1``. Both levels come from one run, so the
top's GDS holds the partition's layout of the same run, and the
partition's Liberty files are those that the top was built and signed off
with. Release 1.1 hands off the partition's layout, netlist and timing
models unchanged, with the stand-alone constraints and sign-off's
parasitics described below, and the ECO top's set in place of the top's.

Timing views and parasitics use three corners.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Corner
     - Cells and memories
     - SPEF
   * - slow
     - 1.08 V, 125 C
     - extracted capacitance scaled by 1.12
   * - typical
     - 1.20 V, 25 C
     - extracted, nominal
   * - fast
     - 1.32 V, -40 C (memories -55 C)
     - extracted capacitance scaled by 0.88

Every SPEF of the set comes from one extraction of the routed DEF with the
kit's pattern rules by the extractor that sign-off runs, scaled by corner
through its capacitance unit as sign-off scales it, so the set gives
sign-off's parasitics. Resistance is not scaled. The timing models are
written with the cell Liberty that sign-off reads (the flow platform's
revision of the kit's cells), from the router's own extraction of the same
DEF, which the top's layout stages read and which the flat timing uses,
so that the top timed through the partition's models agrees with flat
timing. That extraction gives about 1.2% more capacitance at the partition
and 1.9% more at the ECO top (2.0% at release 1.0's top) than the set's
SPEF.

.. list-table:: ``build/handoff/trk_part``
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents and how it is made
   * - ``trk_part.gds``
     - routed layout with the kit's cell and SRAM layouts merged in, one
       cell ``trk_part`` for all four instances
   * - ``trk_part.lef``
     - abstract of the routed layout, pins as drawn, Metal1 to TopMetal1
       closed over the whole outline
   * - ``trk_part_slow.lib``, ``trk_part_typ.lib``, ``trk_part_fast.lib``
     - timing models of the routed layout at each corner, each written
       alone with the ``func`` constraints and the partition's own clock
       tree propagated, so that its latency is in every arc. The clock pin
       has no driver, because the top's tree drives it.
   * - ``trk_part.v``
     - routed netlist without fill cells, scan chains stitched
   * - ``trk_part_slow.spef``, ``trk_part_typ.spef``,
       ``trk_part_fast.spef``
     - parasitics at each corner, as above
   * - ``trk_part.MODE.CORNER.sdc``, for the modes ``func``, ``shift``
       and ``capture`` and the corners ``slow``, ``typ`` and ``fast``
     - stand-alone constraints of each mode at each corner, as below

.. list-table:: ``build/handoff/trk_top``
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents and how it is made
   * - ``trk_top.gds``
     - routed layout with the cell and SRAM layouts and the partition's
       GDS of the same run merged in, one cell ``trk_part`` placed four
       times. ``afe_digitizer`` is an empty cell of its LEF's size
       (420 x 300 um), to be replaced by the analog block's layout.
   * - ``trk_top.lef``
     - abstract of the routed layout, signal pins on the edges, VDD, VSS,
       AVDD and AVSS on TopMetal2
   * - ``trk_top_slow.lib``, ``trk_top_typ.lib``, ``trk_top_fast.lib``
     - timing models as for the partition, with the partition and the
       digitizer seen through their own views
   * - ``trk_top.v``
     - routed netlist without fill cells, with ``u_part0`` to ``u_part3``
       and ``u_afe`` as instances
   * - ``trk_top_slow.spef``, ``trk_top_typ.spef``, ``trk_top_fast.spef``
     - parasitics of the top's own wires at each corner. The partitions'
       parasitics are in the partition's set.
   * - ``trk_top.MODE.CORNER.sdc``
     - stand-alone constraints of each mode at each corner, as below
   * - ``afe_digitizer.lef``, ``afe_digitizer_slow.lib``,
       ``afe_digitizer_typ.lib``, ``afe_digitizer_fast.lib``
     - the digitizer's abstract and timing views that the top was built
       and signed off with, written from its data sheet

The constraints count every port budget from the mean clock arrival over
the block's registers. The project's own constraints take the clock and a
reference pin for it from the sign-off command's SDC library, which a timer
outside this project does not have. The hand-off files carry that answer
written out for the routed level instead (``-clock clk -reference_pin``
on the register clock pin nearest the mean arrival), and read no other
file. The register nearest the mean differs by corner, so each mode has a
file for each corner, which is read with that corner's Liberty and SPEF.
``make handoff-sdc-check`` reads every file in the router's timer with the
set's netlist, Liberty and SPEF alone. In release 1.1 they loaded with no
error or unmatched object, and their worst setup and hold slack came
within 1.8 ps of sign-off's at the partition and 1.4 ps at the ECO top
(runs/12). On release 1.0's top they came within 7.3 ps, where the router
takes the late arrival at the reference pin for an output's hold check
and sign-off the early one.


Floorplan
=========

Outline and instances
---------------------

The top die is 5,938.56 x 820.26 um (4,871,163 um2, 7.2:1) with its core
from (2.40, 3.78) to (5,936.16, 816.48). The partition die is
1,084.32 x 680.40 um. The figures below are lower-left corners in um
(runs/08, floorplan log).

.. list-table::
   :header-rows: 1
   :widths: 24 36 24 16

   * - Instance
     - Master
     - Lower left
     - Orientation
   * - ``u_part0``
     - ``trk_part``
     - 1,538.40, 3.78
     - R0
   * - ``u_part1``
     - ``trk_part``
     - 2,642.88, 3.78
     - R0
   * - ``u_part2``
     - ``trk_part``
     - 3,747.36, 3.78
     - R0
   * - ``u_part3``
     - ``trk_part``
     - 4,851.84, 3.78
     - R0
   * - ``u_afe``
     - ``afe_digitizer``
     - 2.40, 260.82
     - R0
   * - ``u_buffer.u_mem``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 477.60, 3.78
     - MX (pins north)
   * - ``u_ctrl.u_store.u_mem``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 477.60, 548.10
     - R0 (pins south)

The partitions stand in a row on the south edge, ``u_part3`` flush with the
east edge of the core, with channels of 20.16 um between them. The
channels carry no signal. The band above the partitions runs from
y = 684.18 um to the core's top edge (132.3 um, 35 rows) and carries the
broadcast, the dump link, the update bus, the reset, the clock trunk and
the scan chains. The west zone, 1,538.40 um wide, holds the digitizer, the
two memories of the top and the capture, replay and control logic. No
macro is rotated by 90 degrees at either level.

Inside the partition the two code memories sit at the north and south
edges and the context memory between them, all flush with the west edge.
The partition's signal ports sit on its north face in the 280 um east
column, from x = 812.06 to 1,068.38 um of the partition, so the band
reaches every one of them from above.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 12 42 36

   * - Edge
     - Layer
     - Ports
     - Position (um, along the edge)
   * - west
     - Metal3
     - ``rst_n``, ``clk``, ``axi_clk``, ``axi_rst_n``, 8.40 um apart
     - y = 175.56 to 200.76, south of the digitizer's keep-out
   * - west
     - Metal3
     - ``rf_in_n``, ``rf_in_p``
     - y = 409.92 and 414.12, opposite the digitizer's RF pins
   * - west
     - TopMetal2
     - AVSS, AVDD
     - y = 365.82 and 455.82
   * - north
     - Metal4
     - ``s_axi_*``
     - x = 12.48 to 229.44, above the AXI slave
   * - north
     - Metal4
     - ``meas_*``, ``epoch_in``, ``irq``
     - x = 1,277.28 to 1,405.92, east of the measurement store
   * - south
     - Metal4
     - ``fwd_valid``, ``fwd_data[31:0]``
     - x = 1,195.20 to 1,256.64, east of the sample buffer
   * - east
     - Metal3
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``,
       4.20 um apart
     - y = 714.84 to 786.24, in the band
   * - both ends
     - TopMetal2
     - VDD, VSS
     - ends of the horizontal supply straps

The partition's 179 signal pins are on Metal4 on its north face, and its
VDD and VSS pins are vertical TopMetal1 straps, 4.40 um wide at a pitch of
75.60 um (runs/08, partition LEF).

Keep-outs, blockages and layers
-------------------------------

The digitizer (420 x 300 um) closes Metal1 to Metal4 itself, and the top
blocks Metal5, TopMetal1 and TopMetal2 over it, so no digital wire crosses
it. Its keep-out of 40 um is free of cells (x up to 462.40 um, y from
220.82 to 600.82 um). The chip's own routing must keep the same rule above
the digitizer.

The partition's abstract closes Metal1 to TopMetal1 over its whole outline.
The top therefore crosses a partition only with the TopMetal2 supply
straps, and its signals use the band and the west zone.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Signal routing
     - Supply grid
   * - ``trk_part``
     - Metal2 to Metal5 (no signal above Metal5, runs/08 sign-off)
     - Metal1 rails, TopMetal1 straps with the supply pins, Metal5 straps
       over each memory to its Metal4 supply pins
   * - ``trk_top``
     - Metal2 to TopMetal1 (no signal above TopMetal1, runs/08 sign-off)
     - as the partition, and TopMetal2 straps 10 um wide at 60.48 um
       that join the partitions' TopMetal1 pins
   * - chip, over the block
     - none, since the block uses every layer up to TopMetal1 and its
       abstract closes them
     - TopMetal2 carries power only, in the block's own straps


Partition port budgets
======================

Every link between the band and a partition is registered at both ends,
so the two levels share one ``clk`` period of 7.299 ns, 7.08 ns after the
setup uncertainty. The top's half (a band register, one repeater and the
wire down to the north face, about 1.5 ns) gets 2.9 ns, 40% of the period,
which also covers the 0.3 ns by which the top's port registers may stand
off the mean clock arrival. The partition keeps 4.18 ns. Budgets count
from the mean clock arrival over the registers, and the least delay is
0 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 36 22 26

   * - Group
     - Ports
     - Budget outside the partition
     - Note
   * - band inputs
     - ``bcast_*`` (40), ``upd_data[63:0]``, ``upd_valid``, ``dump_ready``
     - 2.9 ns
     - ``dump_ready`` is driven from a band register
   * - dump outputs
     - ``dump_data[63:0]``, ``dump_valid``
     - 2.9 ns
     -
   * - scan
     - ``scan_in[1:0]``, ``scan_en``, ``test_mode``, ``scan_out[1:0]``
     - 40% of the period (2.92 ns in ``func``, 20 ns in ``shift`` and
       ``capture``)
     - the chains run from top registers through the partition and back
   * - reset
     - ``rst_n``
     - wire bounded to 7.299 ns, release not timed
     - synchronized again inside the partition
   * - clock
     - ``clk``
     -
     - no driver in the timing views

Inputs are timed with an ``sg13g2_buf_4`` driver and outputs with 20 fF.
Flat timing across both levels shows the top meeting every budget. The
worst flat slack of any path through a partition port with the ECO top
is listed below (runs/13, flat timing summary). Release 1.0's figures are
in runs/10.

.. list-table::
   :header-rows: 1
   :widths: 14 12 19 19 18 18

   * - Mode
     - Corner
     - Into, setup (ns)
     - Into, hold (ns)
     - Out of, setup (ns)
     - Out of, hold (ns)
   * - ``func``
     - slow
     - +1.315
     - +0.583
     - +0.869
     - +0.634
   * - ``func``
     - fast
     - +3.107
     - +0.192
     - +2.483
     - +0.259
   * - ``shift``
     - slow
     - +27.109
     - +0.586
     - +22.220
     - +0.634
   * - ``shift``
     - fast
     - +28.726
     - +0.194
     - +23.833
     - +0.259
   * - ``capture``
     - slow
     - +27.109
     - +0.586
     - +22.220
     - +0.634
   * - ``capture``
     - fast
     - +28.726
     - +0.194
     - +23.833
     - +0.259


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Clock
     - Period
     - Supply
   * - ``clk``
     - 7.299 ns, 50 ns in ``shift`` and ``capture``
     - port ``clk`` on the west edge, south of the digitizer. The trunk
       runs east along the band.
   * - ``axi_clk``
     - 14.598 ns
     - port ``axi_clk`` beside ``clk``. It must be ``clk`` divided by two
       from the same source, with its rising edges aligned with every other
       rising edge of ``clk`` at the two ports. The block times the two as
       related clocks with no offset between them, and its ``axi_clk``
       registers take the insertion delay of the ``clk`` registers, so any
       offset at the ports counts against the paths between the two
       domains.
   * - ``smp_clk``
     - 24.437 ns
     - the digitizer's ``adc_clk`` pin, asynchronous to both, with a small
       tree of its own to the capture flops and the sample buffer's write
       port

Both ``clk`` and ``axi_clk`` must run while either reset is asserted,
because the resets are released synchronously and the handshake between
the two domains is cleared on running clocks. In ``shift`` and ``capture``
``axi_clk`` and ``adc_clk`` are not used, since ``test_mode`` puts their
registers on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Clock figure, ECO top (runs/13)
     - slow
     - fast
   * - ``clk``, mean register arrival, top sign-off (ns)
     - 3.669
     - 1.655
   * - ``axi_clk``, mean register arrival, top sign-off (ns)
     - 3.701
     - 1.597
   * - ``smp_clk``, mean register arrival, top sign-off (ns)
     - 0.908
     - 0.379
   * - ``clk``, mean insertion over both levels, flat (ns)
     - 3.334
     - 1.485
   * - setup skew / hold skew over both levels, flat (ns)
     - 0.670 / 0.356
     - 0.402 / 0.114
   * - partition registers against the top's mean, flat (ns)
     - -0.444 to -0.494
     - -0.217 to -0.247
   * - memories ahead of the registers around them, flat (ns)
     - 0.433 to 0.995
     - 0.142 to 0.420

The flat figures are from the clock report on both routed levels
(``make clock-report-eco``). Release 1.0's figures are in runs/10.


Resets and start-up
===================

``rst_n`` and ``axi_rst_n`` are active low and may be asserted
asynchronously, in either order. Each is synchronized inside the block in
every clock domain that it reaches, and each partition synchronizes
``rst_n`` again at its own clock, so neither needs a synchronizer or skew
balancing outside. The reset wire along the strip is held to one ``clk``
period up to the partitions' synchronizers. Each reset must be held for the
minimum given in the interface specification (Resets), with both clocks
running. ``axi_rst_n`` alone restores the register slave without
disturbing tracking. After ``rst_n`` the block is idle with the digitizer
off.

A start-up sequence is:

1. Assert both resets with ``clk`` and ``axi_clk`` running, then release
   them.
2. Wait until the AXI slave accepts a transfer. Its ready signals stay low
   until both resets have been released and seen by both sides.
3. Write the loop gains and scales given in the Chivilcoy-TRK specification
   (Loop settings), load the codes and start the channels.
4. Write CTRL with ``afe_en`` and ``capture_en`` set, which starts the
   digitizer and the capture at chunk 0.

The first chunk after ``rst_n`` carries the gap flag, so GAP_COUNT and the
gap interrupt show one gap after every core reset.


Digitizer
=========

The digitizer is placed at the west edge inside its keep-out, centred on
the strip's height. Its supply AVDD and AVSS arrives on TopMetal2 straps
from the west edge, never joined to the digital grid, so the chip's analog
supply must reach the block's west edge at the two pins above. The RF
inputs ``rf_in_p`` and ``rf_in_n`` enter on the west edge and run straight
to the digitizer's west pins.

The digital interface is on the digitizer's east face.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Pin
     - Dir
     - Function
   * - ``adc_clk``
     - out
     - sample clock, 40.92 MHz
   * - ``adc_data[3:0]``
     - out
     - I launched on the rising edge, Q on the falling edge, changing 2.0
       to 6.5 ns after each edge
   * - ``adc_en``
     - in
     - CTRL.afe_en through a synchronizer on ``adc_clk``, held low while
       ``test_mode`` is 1

``adc_clk`` must run whenever the digitizer is powered, also while
``adc_en`` is low, because ``adc_en`` is launched on ``adc_clk``. The
digitizer must hold ``adc_data`` at 0 while ``adc_en`` is low, because the
capture flops also take its pins in scan capture, where ``adc_en`` is held
low.

The capture window is timed in the flat timing against the digitizer's
views, whose window of 2.0 to 6.5 ns is the same at every corner. The
constraints widen it by 10% each way (1.8 to 7.15 ns). The figures are
estimates until the analog block's own views replace the team's
(runs/13, flat timing summary of the ECO top).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Lane
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Setup, fast (ns)
     - Hold, fast (ns)
   * - I, captured on the falling edge
     - +5.349
     - +1.029
     - +5.043
     - +1.474
   * - Q, captured on the rising edge
     - +5.295
     - +1.104
     - +5.017
     - +1.507


Power
=====

The digital supplies VDD and VSS are fed at both ends of the top's
TopMetal2 straps, on the east and west edges (34 VDD and 37 VSS pin shapes).
The five VDD and five VSS straps at the digitizer's height stop east of it
and are fed from the east edge alone. The block's static IR-drop budget of
3% counts from those feed points, so the chip grid must hold its own drop
to them. The budget is split as 1% in the partition and 2% at the top,
because a partition's cells see the sum of the two drops.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Net
     - Partition, from its TopMetal1 pins (limit 1%)
     - Top, from its TopMetal2 pins (limit 2%)
     - Sum (limit 3%)
   * - VDD
     - 0.041%
     - 0.071%
     - 0.112%
   * - VSS
     - 0.040%
     - 0.044%
     - 0.084%

AVDD and AVSS are held to 2%. The digitizer draws 8 mA DC at 1.2 V
(9.6 mW), and sign-off finds 0.204% on each of AVDD and AVSS. That
figure rests on the stated current and is an estimate.

Power on the testbench's sustained workload at the typical corner is
9.758 mW for one partition and 60.95 mW for the ECO top, which counts
each partition with its own 9.758 mW and the digitizer with its stated
9.6 mW (60.90 mW for release 1.0's top). The activity comes from a
simulation without cell delays, so glitch power is left out. All figures
in this section come from the sign-off reports of the partition and the
ECO top (runs/13).


Scan
====

Each level is full scan. The scan shift check (``make check-scan-shift-eco``,
runs/13) traces every chain of the final netlists from ``scan_in`` to
``scan_out``, through the partition's chains, and its simulation of the
same netlists gave the same lengths, each pattern leaving after exactly
as many clocks as the chain has flops.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Top chain
     - Partition segment
     - Flops in it
     - Top flops
     - Length
   * - 0
     - ``u_part0`` chain 0
     - 1,375
     - 726
     - 2,101
   * - 1
     - ``u_part0`` chain 1
     - 1,376
     - 727
     - 2,103
   * - 2
     - ``u_part1`` chain 0
     - 1,375
     - 727
     - 2,102
   * - 3
     - ``u_part1`` chain 1
     - 1,376
     - 727
     - 2,103
   * - 4
     - ``u_part2`` chain 0
     - 1,375
     - 727
     - 2,102
   * - 5
     - ``u_part2`` chain 1
     - 1,376
     - 727
     - 2,103
   * - 6
     - ``u_part3`` chain 0
     - 1,375
     - 727
     - 2,102
   * - 7
     - ``u_part3`` chain 1
     - 1,376
     - 727
     - 2,103

The partition has two chains of 1,375 and 1,376 flops (2,751 in all), and
the ECO top 16,819 scan flops, every one on a chain. The ECO's register
``u_ctrl.u_meas.kept`` joins chain 4 behind ``u_ctrl.u_meas.beat[0]``
(release 1.0 has 726 top flops in chain 4 and 16,818 in all). Chain ``2k + j``
enters at ``scan_in[2k + j]``, runs through chain ``j`` of partition ``k``
and then through a slice of the top's own flops to ``scan_out[2k + j]``.
In chain 1 the lockup latch ``scan_lockup_1`` (``sg13g2_dllrq_1``, open
while ``clk`` is low) stands between ``u_part0``'s segment and the four
falling-edge I capture flops, which come first in the top's slice. It
adds no stage. The chains are stitched by location, so which chain holds
the latch can change from one layout to the next.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 0
     - 0
     - operation, both held at 0
   * - ``shift``
     - 1
     - 1
     - shift at 20 MHz on ``clk``, every clock gate open
   * - ``capture``
     - 1
     - 0
     - capture at 20 MHz on ``clk``, clock gates under their functional
       enables

With ``test_mode`` at 1 the sample and AXI registers run on ``clk``, the
reset synchronizers are bypassed and ``adc_en`` is held low. The tester
must hold ``rst_n`` and ``axi_rst_n`` high while it shifts or captures.
The digitizer has no scan.


Flat timing
===========

Flat timing of release 1.1 links the ECO top's and the partition's final
netlists with four
partition instances, joins both levels' parasitics into one network per
corner at the 708 partition pins, and times every mode with propagated
clocks. It reads the libraries and parasitic corners that sign-off reads:
the flow platform's cell Liberty, and one extraction of each level's
routed DEF with the capacitance scaled by 1.12 at slow and 0.88 at fast.
The slow corner takes the cells and memories at 1.08 V and 125 C with the
digitizer's slow view, and the fast corner the cells at 1.32 V and -40 C
and the memories at 1.32 V and -55 C with its fast view (runs/12, flat
timing summary). Release 1.0's figures are in runs/10.

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 14 18 24

   * - Mode
     - Corner
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Capture window, worst of I and Q (ns)
   * - ``func``
     - slow
     - +0.199
     - 0
     - +0.308
     - setup +5.295, hold +1.029
   * - ``func``
     - fast
     - +2.323
     - 0
     - +0.055
     - setup +5.017, hold +1.474
   * - ``shift``
     - slow
     - +22.220
     - 0
     - +0.308
     - not timed
   * - ``shift``
     - fast
     - +23.833
     - 0
     - +0.055
     - not timed
   * - ``capture``
     - slow
     - +22.220
     - 0
     - +0.308
     - not timed
   * - ``capture``
     - fast
     - +23.833
     - 0
     - +0.055
     - not timed

Hold TNS is 0 in every mode. The worst setup path at slow ends at
``meas_data[41]``, and the worst hold at fast is inside each partition, on a scan
data pin of the context swap. The output ports' budgets count from the
mean clock arrival over every register of both levels, and the ECO's
repair keeps them (release 1.0's worst path, ``meas_data[62]``, reads
+0.443 ns).
The partition's views agree with flat timing: timed through them, the top
reads every partition pin's worst register-to-register path within
0.021 ns of the flat figure at slow and 0.009 ns at fast, and each of the
twenty worst flat paths of each corner that starts and ends on registers
reads the same at its own level (``make view-check-eco``, runs/12).
Paths to and from the top's ports differ, because their budgets count
from the mean clock arrival over the top's own registers in the top's
sign-off and over the registers of both levels in flat timing. The
stream's outputs read 0.295 ns more slack at the top at slow and
0.162 ns more at fast, and ``epoch_in`` reads 0.179 ns less at fast. The digitizer's clock is held in ``shift`` and
``capture``, so the capture window is timed in ``func`` only. Each level's
own sign-off gives, at slow and fast respectively:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - ``func`` setup
     - ``func`` hold
     - ``capture`` setup
     - ``capture`` hold
   * - ``trk_part``
     - +0.248 ns
     - +0.053 ns
     - +2.780 ns
     - +0.053 ns
   * - ``trk_top`` (release 1.0)
     - +0.195 ns
     - +0.093 ns
     - +22.206 ns
     - +0.093 ns
   * - ``trk_top_eco1`` (release 1.1)
     - +0.161 ns
     - +0.093 ns
     - +22.196 ns
     - +0.093 ns


Release 1.1
===========

Release 1.1 fixes three faults of release 1.0's top by an ECO on its
routed database and gives the hand-off set stand-alone constraints
(review findings E1 to E4 in the Chivilcoy-TRK design review). The
partition is unchanged. An integrator of release 1.0 must avoid the cases
in the table below, or take release 1.1.

.. list-table:: Faults of release 1.0
   :header-rows: 1
   :widths: 8 52 40

   * - Finding
     - Case at the ports in release 1.0
     - Release 1.1
   * - E1
     - after a core reset, the last register write before it is applied
       again in the first cycle, when it was to a gain register (KC1 to
       SC_RATIO), a channel staging register or CODE_DATA_LO/HI, so that
       register reads the written value instead of its reset value
     - every register reads its reset value after a core reset
   * - E2
     - a start or stop of a channel in the one cycle in which the
       measurement unit scans that channel is lost: the record is not
       fresh, the old loop state is written over the new channel's and a
       loop update for the old satellite follows the start. A start or
       stop in the record's store writes leaves words written under a
       fresh record
     - the outcome of the interface specification (Requests that meet)
       at every cycle
   * - E3
     - ``s_axi_awready`` and ``s_axi_wready`` stay high for two edges of
       ``axi_clk`` after ``rst_n`` falls, so a write can be accepted in
       the core's reset and is answered with SLVERR
     - the ready signals fall with ``rst_n``
   * - E4
     - the hand-off constraints need the sign-off command's SDC library
     - stand-alone constraints, one file a mode and corner

The ECO's RTL and bench changes are patches in ``eco/trk_top_eco1``,
applied by ``make eco-src`` to a copy of the released sources, so that
``make`` still rebuilds release 1.0 unchanged. ``make eco`` synthesizes the
patched top as the released top was synthesized, compares the two
netlists endpoint by endpoint, and patches release 1.0's final top
database: the 589 changed endpoints take their new fan-in cones, built
from 1,614 new gates and 1,153 nets of the database that already compute
the same function, the dead cones are swept, the new cells are placed
with the start cells locked, and the changed nets are routed and
repaired at both corners in all three modes. The repair may resize a
start cell or move it to a legal site beside its old one (26 resized and
37 moved). Pins, pin order, outline, the clock tree and the place of
every other start cell are those of release 1.0 (sign-off's ``frozen``
check on the configuration
``signoff/trk_top_eco1.toml``). The ECO adds one register,
``u_ctrl.u_meas.kept``, which joins scan chain 4 behind
``u_ctrl.u_meas.beat[0]``, so chain 4 has 2,102 flops, every chain 2,101
to 2,103, and the block 16,819.

The release 1.1 hand-off set of the top stands in
``build/handoff/trk_top_eco1`` under the same file names as the top's set
above (``trk_top.gds``, ``trk_top.lef``, ``trk_top_CORNER.lib``,
``trk_top.v``, ``trk_top_CORNER.spef``, ``trk_top.MODE.CORNER.sdc`` and the
digitizer's views). The module is still ``trk_top`` and its ports are
unchanged, so it replaces release 1.0's set file for file.


Release 1.2
===========

Release 1.2 replaces both hand-off sets by new layouts of the same
function that draw less power on the testbench's workload. Its sets stand
in ``build/handoff/trk_part_lp`` and ``build/handoff/trk_top_lp`` (``make
lp``), under the file names of release 1.1's sets, since the modules, LEF
macros, Liberty cells and GDS cells keep the names ``trk_part`` and
``trk_top``. Each file replaces release 1.1's file of the same name; no
other file changes. The figures below come from the release run (runs/17).

A drop-in. The outline, pins, pin order, constraints, modes and port
budgets are release 1.1's, and sign-off's ``frozen`` check holds the
outline, pin shapes and pin order of each level against release 1.1's
final layout. The mean arrival of the top's ``clk`` and ``axi_clk``
registers, to which the chip's tree is balanced and from which the port
budgets count, stays within 50 ps of release 1.1's at slow and fast, as
the project's clock report measures both layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - partition power, workload, typical
     - 9.758 mW
     - 9.248 mW
   * - top with four partitions and the digitizer's 9.6 mW
     - 60.95 mW
     - 57.567 mW
   * - top's own logic
     - 12.31 mW
     - 10.975 mW
   * - ``clk`` register arrival, slow and fast
     - 3.636, 1.637 ns
     - 3.658, 1.646 ns
   * - ``axi_clk`` register arrival, slow and fast
     - 3.713, 1.601 ns
     - 3.741, 1.617 ns
   * - partitions' clock pin arrival at the top, slow
     - 1.69 to 1.73 ns
     - 2.32 to 2.36 ns
   * - top's clock gates
     - 87
     - 239 (152 from synthesis over 1,138 registers)
   * - partition's clock tree cells
     - 589
     - 695

What differs inside:

* Partition: leaves of ``buf_2`` and branches up to ``buf_8``, edges at
  the registers up to 200 ps at slow (within the 150 ps limit at
  typical), the memories clocked from the root of the tree, and repair
  margins of a fifth with a second repair on extracted wires. Its
  registers' mean arrival at slow is 1.510 ns after its clock pin by the
  flow's figure, against 1.577 ns; the new partition is only timed with
  the new top, whose tree is balanced to its views.
* Top: clock gates from synthesis on banks of enable registers, their
  test enables on ``scan_en``; the partitions' clock pins on a branch of
  their own from the port, and the top's registers' balance delay as one
  chain at each clock port (``buf_2`` at ``clk``, ``buf_8`` at
  ``axi_clk``). The partitions' registers now sit 0.17 to 0.22 ns before
  the top's at slow, against 0.65 to 0.71 ns in release 1.1, so that the
  mean over both levels' registers, from which flat timing counts the
  ports' budgets, lies 0.08 ns before the top's own (3.579 against 3.658
  ns at slow). The scan chains keep their
  ports, lengths (2,101 to 2,103 flops) and order through the partitions;
  within each chain's slice of the top the flops are now stitched clock by
  clock, so a test program's bit positions inside the top's segments
  differ from release 1.1's and come from the new netlist.
* Hand-off constraints: the port delays that count from the mean register
  arrival are written as plain delays with the reference register's
  arrival added (its late arrival on the late side, its early arrival on
  the early side), as sign-off's timer reads a reference pin. A timer that
  reads a reference pin as a capture clock, as the router's does, gives
  up to 0.15 ns less slack at a port when handed release 1.1's form; with
  the plain delays it gives sign-off's slack within the project's 10 ps
  check.

Release 1.3
===========

Release 1.3 is an ECO of release 1.2's routed top, ``trk_top_lp_eco1``,
with release 1.2's partition unchanged. Its set stands in
``build/handoff/trk_top_lp_eco1`` (``make eco-lp``) under release 1.2's
file names, and each file replaces release 1.2's top file of the same
name. The partition's set is release 1.2's (``build/handoff/trk_part_lp``).

A drop-in. The outline, pins, pin order, placement, clock tree,
constraints, modes and port budgets are release 1.2's, and sign-off's
``frozen`` check holds pins, pin order, outline, placement and clock tree
against release 1.2's final top. The register arrivals, to which the
chip's tree is balanced, are release 1.2's.

What differs:

* Scan order. In chains 0 and 2 the top's run of ``clk`` flops moves to
  the head of the top's segment, so that every partition's scan output
  enters a ``clk`` register (chain 1 enters the lockup latch
  ``scan_lockup_1`` on ``clk``, as before). Each chain keeps its ports,
  its partition segment and its length; the flops of the top's segment
  are the same, in a new order of runs. A test program takes every bit
  position from the ECO netlist (the scan shift check writes each chain's
  order from ``scan_in`` to ``scan_out``).

  .. list-table::
     :header-rows: 1

     * - Chain
       - Top segment, release 1.2
       - Top segment, release 1.3
     * - 0 (``u_part0`` chain 0)
       - ``axi_clk`` 103, ``smp_clk`` 13, ``clk`` 610
       - ``clk`` 609, ``axi_clk`` 103, ``smp_clk`` 13, ``clk`` 1
     * - 2 (``u_part1`` chain 0)
       - ``smp_clk`` 50, ``clk`` 677
       - ``clk`` 676, ``smp_clk`` 50, ``clk`` 1
     * - 1, 3 to 7
       - unchanged
       - unchanged

* Added cell. One ``sg13g2_dlygate4sd1_1`` (``trk_top_lp_eco1_hold_1``)
  stands in front of ``u_ctrl.u_upd.send_phase[12]``'s scan data pin.
  No other cell is added, moved, resized or removed.
* Timing. Flat timing across both levels keeps 0.05 ns of setup and hold
  in every mode at both corners, and the partition's views agree with it
  at every partition pin. The top's hand-off views and constraints are
  written from the ECO's layout as release 1.2's were.

Release 1.4
===========

Release 1.4 is an ECO of release 1.3's routed top, ``trk_top_lp_eco2``,
with release 1.2's partition unchanged. Its set stands in
``build/handoff/trk_top_lp_eco2`` (``make eco-lp2``) under release 1.3's
file names, and each file replaces release 1.3's top file of the same
name. The partition's set is release 1.2's (``build/handoff/trk_part_lp``).

A drop-in. The outline, pins, pin order, clock tree, constraints, modes and
port budgets are release 1.3's, and sign-off's ``frozen`` check holds pins,
pin order, outline, clock tree and the placement of every start cell that
the ECO keeps against release 1.3's final top. Scan chains and their order
are release 1.3's.

What differs:

* Core reset at the AXI port. The slave sees ``rst_n`` through two
  ``axi_clk`` flops, so its ready signals can be high at the first two
  ``axi_clk`` edges of a core reset, or three when ``rst_n`` falls just
  before an edge. A transaction accepted there completes with SLVERR and
  is never performed. Release 1.3 dropped the ready signals as soon as
  ``rst_n`` fell, and could then hang the port or lose a write
  (review finding N1). A driver that sees SLVERR after a core reset can
  repeat the access once the ready signals rise again.
* Response latency. The core side acknowledges an access one ``clk`` cycle
  after performing it, so a response can come one ``axi_clk`` cycle later
  than in release 1.3. Nothing else at the ports changes.
* Cells. The patch replaces the cones of 109 changed registers and ports
  in the control cluster: 351 cells added, 326 removed and one resized
  (runs/19), all by the AXI slave and the register file at the west
  end but five hold buffers of the repair on paths from ``u_dump3``'s
  entry registers at the east end.
* Timing. Flat timing across both levels keeps 0.05 ns of setup and hold
  in every mode at both corners, and the partition's views agree with it
  at every partition pin. The top's hand-off views and constraints are
  written from the ECO's layout as release 1.3's were.

Release 1.5
===========

Release 1.5 is an ECO of release 1.4's routed top, ``trk_top_lp_eco3``,
with release 1.2's partition unchanged. Its set stands in
``build/handoff/trk_top_lp_eco3`` (``make eco-lp3``) under release 1.4's
file names, and each file replaces release 1.4's top file of the same
name. The partition's set is release 1.2's (``build/handoff/trk_part_lp``).

A drop-in. The outline, pins, pin order, clock tree, constraints, modes and
port budgets are release 1.4's, and sign-off's ``frozen`` check holds pins,
pin order, outline, clock tree and the placement of every start cell that
the ECO keeps against release 1.4's final top. The scan chains keep their
order, and the slave's new register joins one of them, so the top's eight
chains hold 2,102 to 2,103 flops.

What differs:

* AXI reset at the AXI port. ``axi_rst_n`` clears at once every slave
  register that reads the master's inputs, so a write whose handshake edge
  is near the reset's fall is either performed as the master presented it
  or dropped. Release 1.4 could perform a write with another transaction's
  address, data or strobes there (review finding N3).
* Response latency. A request reaches the core side one ``axi_clk`` cycle
  after its handshake, so every response comes one ``axi_clk`` cycle later
  than in release 1.4. Nothing else at the ports changes.
* ``meas_ready``. The interface now states that the receiver changes it
  only after rising edges of ``clk``, also in its own reset, unless
  ``rst_n`` is asserted with it (review finding N8). The design is as in
  release 1.4.
* Cells. The patch replaces the cones of 62 changed registers in the AXI
  slave and the register file: 74 cells added, 41 removed and none moved
  (runs/20), all in the control cluster at the west end.
* Timing. Flat timing across both levels keeps 0.05 ns of setup and hold
  in every mode at both corners, and the partition's views agree with it
  at every partition pin. The top's hand-off views and constraints are
  written from the ECO's layout as release 1.4's were.

Open items
==========

Both levels and the ECO top give SIGNOFF PASS with the locked limits
compared (runs/12), and so do release 1.2's levels (runs/17), release 1.3's
ECO top (runs/18), release 1.4's (runs/19) and release 1.5's (runs/20).
Release 1.2 is not signed off, because the project counts a release as
signed off only when one ``make signoff`` also passes every own check, and
its run missed the view check at ``u_part1/scan_out[0]`` and flat timing's
hold at fast (+0.043 ns). Release 1.3 closes both and is signed off, and so
are releases 1.4 and 1.5. These items stay open in ``signoff/pending``:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Figure
   * - subcarrier step rule at 40 and 42 dB-Hz (review finding R1)
     - three rules were tried. The one in the RTL flags an aligned
       channel in 0.76% of records at 40 dB-Hz (48 of 6,336) and 0.08% at
       42 dB-Hz, and steps 25 of 32 channels started half a period early
       within 24 epochs at 40 and at 42 dB-Hz (7 and 3 of them the wrong
       way). At 46 dB-Hz 29 of 32 early starts step by epoch 12 and all
       32 settle within 0.25 chip by epoch 20, and at 50 dB-Hz every start
       steps by epoch 8.
   * - partition mutants
     - three survive sign-off's draw (29 of 30 caught with the
       partition-level bench, 28 of 30 at a release, 18 of 20 in
       control). None changes a port in specified use.
   * - top mutants
     - three survive (27 of 30 caught, 85% needed), the same three at the
       released top and at every ECO top. None changes a port in specified
       use.
   * - update sender's placement (review finding K4)
     - the top's longest paths, in the update sender, moved by up to 1.8
       ns with small changes of release 1.2's layout (runs/16), and its
       ``send_phase`` registers sit up to 1.35 ns after the mean clock
       arrival behind a gated subtree routed round the measurement store
       (runs/18). Releases 1.3 to 1.5 keep that layout; the next new
       layout of the top is to address it.
   * - hazards in the partition as ``rst_n`` asserts (review findings N4
       and N5)
     - ``rst_n`` during a partition's memory write can put the word at a
       partly cleared address (in a code memory, another slot's code), and
       during a ``dump_data`` load can leave a partly loaded word. Found
       by reading the RTL, not simulated. Both need a new layout of the
       partition.

Release 1.0's final top, which the ECO keeps as it is, has 23 of the
broadcast's and the dump link's band stages of ``u_part0`` up to 6.6 um
west of the band over the partition's ports, where the repair after
placement moved them. The floorplan check of the placed layout found them
in the band, and flat timing covers their paths. The tests of E2 rest on
three latencies of the RTL, of which only the handshake's is checked at
the ports (runs/11); release 1.4's extra acknowledge cycle and release
1.5's extra request cycle leave them passing.

The digitizer's layout, its timing at the real block and its supply
current are not checked here. Its GDS cell is empty, so the top's DRC and
LVS cover everything but the digitizer itself.
