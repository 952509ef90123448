Partition placement
===================

The partition was taken through floorplan, scan flop swap, row cutting,
power grid, global placement and scan stitching on the 1,152 x 771.12 um
outline (commit ``f524b67``). The three memories form the west column with
the code memories at the north and south edges, pins facing into the
partition, and the context memory between them. The 179 signal ports sit
on Metal4 on the north face of the east column.

.. list-table::
   :header-rows: 1

   * - stage
     - standard cells over core less macros
     - tools' figure (macros counted)
   * - synthesized netlist
     - 35.2%
     - 52.7%
   * - after scan swap (the plan's definition)
     - 41.4%
     - 57.3%
   * - after global placement
     - 43.1%
     - 58.5%
   * - after stitching and legalization
     - 43.8%
     - 59.0%

Timing at the slow corner with ideal clocks, placement parasitics, 5%
derates and 0.22 ns of setup uncertainty::

  worst slack max 0.606
  tns max 0.000

The worst path is the code memory's read into its output register
(``u_code0.u_mem/A_DOUT[29]`` to ``u_code0.read_data[29]``), where the
macro's clock-to-output is 5.49 ns of the 7.3 ns period. The worst logic
path ends at the upper lobe NCO's phase register (+0.66 ns). Two scan
chains of 1,375 and 1,376 flops were stitched by location.

The flow stops a stage on a constraint that matches nothing, an
unconstrained endpoint, an illegal macro or an unconnected supply. Each was
seen to stop it once on a planted fault (a removed output delay left 64
unconstrained endpoints, a removed memory array supply connection stopped
the grid stage). The placed netlist was proved equal to the RTL with the
scan enable held low.

At 41.4% the outline is larger than the 54% the plan asks at RTL freeze.
It stays until the freeze, when it is derived again.
