Runs
====

.. list-table::
   :header-rows: 1

   * - record
     - commit
     - level
     - stage reached
     - setup WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - standard-cell area (um2)
   * - 01
     - ``96df6d3``
     - ``trk_part``
     - synthesis
     - not timed
     -
     -
     -
     -
     - 224,804
   * - 02
     - ``f524b67``
     - ``trk_part``
     - placement, stitched
     - +0.606
     - 0
     - not timed
     -
     -
     - 280,025
   * - 03
     - ``fb481c0``
     - ``trk_top``
     - placement (early partition views)
     - +0.93
     - 0
     - not timed
     -
     -
     - 567,227
   * - 03
     - ``ea2c81a``
     - ``trk_top``
     - placement, stitched
     - +0.205
     - 0
     - not timed
     -
     -
     - 589,107
   * - 04
     - ``05e5341``
     - ``trk_part``
     - routed, GDS
     - +0.107 (sign-off)
     - 0
     - +0.081 (fast)
     - 0
     - 0
     - 303,030
   * - 05
     - ``5c1df46``
     - ``trk_part``
     - whole sign-off, SIGNOFF PASS
     - +0.107
     - 0
     - +0.081
     - 0
     - 0
     - 303,034
   * - 06
     - ``1f34722``
     - ``trk_top``
     - routed, whole sign-off
     - -0.437
     - -0.718
     - met
     - 0
     - see record
     - 604,371
   * - 07
     - ``22a218c``
     - ``trk_part``
     - routed, GDS, outline at 54%
     - +0.595 (sign-off)
     - 0
     - +0.069
     - 0
     - 0
     - 304,663
   * - 07
     - ``94570f2``
     - ``trk_top``
     - routed, GDS, outline at 54%
     - +0.360 (sign-off)
     - 0
     - +0.091
     - 82
     - 0
     - 612,616
   * - 07
     - ``94570f2``
     - both, flat
     - routed, flat timing
     - +0.105
     - 0
     - +0.086
     -
     -
     -
   * - 08
     - ``73f0216``
     - ``trk_part``
     - routed, GDS, SIGNOFF PASS
     - +0.248
     - 0
     - +0.053
     - 0
     - 0
     - 313,022
   * - 08
     - ``73f0216``
     - ``trk_top``
     - routed, GDS, SIGNOFF PASS
     - +0.235
     - 0
     - +0.096
     - 51
     - 0
     - 616,285
   * - 08
     - ``73f0216``
     - both, flat
     - routed, flat timing
     - +0.017
     - 0
     - +0.088
     -
     -
     -
   * - 09
     - ``a30c330``
     - both, flat
     - routed top on new views, flat timing
     - +0.149
     - 0
     - +0.055
     -
     -
     -
   * - 10
     - ``f4d903d``
     - ``trk_part``
     - release, SIGNOFF PASS
     - +0.248
     - 0
     - +0.053
     - 0
     - 0
     - 313,022
   * - 10
     - ``f4d903d``
     - ``trk_top``
     - release, SIGNOFF PASS
     - +0.195
     - 0
     - +0.093
     - 161
     - 0
     - 605,166
   * - 10
     - ``f4d903d``
     - both, flat
     - release, flat timing
     - +0.089
     - 0
     - +0.055
     -
     -
     -
   * - 11
     - ``618a8b3``
     - ``trk_top_eco1``
     - ECO of release 1.0's top, flow timing
     - +0.063
     - 0
     - +0.089
     -
     - 0
     - 611,739
   * - 12
     - ``618a8b3``
     - ``trk_part``
     - release 1.1, SIGNOFF PASS
     - +0.248
     - 0
     - +0.053
     - 0
     - 0
     - 313,022
   * - 12
     - ``618a8b3``
     - ``trk_top``
     - release 1.0's layout, SIGNOFF PASS
     - +0.195
     - 0
     - +0.093
     - 161
     - 0
     - 605,166
   * - 12
     - ``618a8b3``
     - ``trk_top_eco1``
     - release 1.1, SIGNOFF PASS
     - +0.161
     - 0
     - +0.093
     -
     - 0
     - 611,739
   * - 12
     - ``618a8b3``
     - both, flat
     - release 1.1, flat timing
     - +0.199
     - 0
     - +0.055
     -
     -
     -
   * - 13
     - ``9b79eec``
     - ``trk_part``
     - release 1.1 in one pass, SIGNOFF PASS
     - +0.248
     - 0
     - +0.053
     - 0
     - 0
     - 313,022
   * - 13
     - ``9b79eec``
     - ``trk_top``
     - release 1.0's layout, SIGNOFF PASS
     - +0.195
     - 0
     - +0.093
     - 161
     - 0
     - 605,166
   * - 13
     - ``9b79eec``
     - ``trk_top_eco1``
     - release 1.1 in one pass, SIGNOFF PASS
     - +0.161
     - 0
     - +0.093
     -
     - 0
     - 611,739
   * - 13
     - ``9b79eec``
     - both, flat
     - release 1.1 in one pass, flat timing
     - +0.199
     - 0
     - +0.055
     -
     -
     -
   * - 15
     - ``b25bc96``
     - ``trk_part_lp``
     - release 1.2's partition, SIGNOFF PASS
     - +0.249
     - 0
     - +0.093
     -
     - 0
     - 305,659
   * - 15
     - ``73b7306``
     - ``trk_top_lp``
     - release 1.2's top on main, SIGNOFF FAIL (slack, power goal)
     - -0.001
     - -0.001
     - +0.103
     -
     - 0
     - 599,258
   * - 15
     - ``73b7306``
     - both new levels, flat
     - release 1.2's top on main, flat timing
     - -0.040
     - -0.208
     - +0.068
     -
     -
     -
   * - 17
     - ``95e37e1``
     - ``trk_part_lp``
     - release 1.2's partition, release run, SIGNOFF PASS
     - +0.249
     - 0
     - +0.093
     -
     - 0
     - 305,659
   * - 17
     - ``95e37e1``
     - ``trk_top_lp``
     - release 1.2's top, release run, SIGNOFF PASS (record 16, run 25)
     - +0.349
     - 0
     - +0.033
     -
     - 0
     - 587,178
   * - 17
     - ``95e37e1``
     - both new levels, flat
     - release 1.2, flat timing
     - +0.209
     - 0
     - +0.043
     -
     -
     -
   * - 18
     - ``cde1489``
     - ``trk_top_lp_eco1``
     - release 1.3's ECO top, release run, SIGNOFF PASS
     - +0.349
     - 0
     - +0.083
     -
     - 0
     - 587,192
   * - 18
     - ``cde1489``
     - both levels, flat
     - release 1.3, flat timing
     - +0.208
     - 0
     - +0.094
     -
     -
     -
   * - 19
     - ``371d80d``
     - ``trk_top_lp_eco2``
     - release 1.4's ECO top, release run, SIGNOFF PASS
     - +0.341
     - 0
     - +0.083
     -
     - 0
     - 587,180
   * - 19
     - ``371d80d``
     - both levels, flat
     - release 1.4, flat timing
     - +0.219
     - 0
     - +0.092
     -
     -
     -
   * - 20
     - ``ce51bcf``
     - ``trk_top_lp_eco3``
     - release 1.5's ECO top, release run, SIGNOFF PASS
     - +0.340
     - 0
     - +0.083
     -
     - 0
     - 587,490
   * - 20
     - ``ce51bcf``
     - both levels, flat
     - release 1.5, flat timing
     - +0.219
     - 0
     - +0.092
     -
     -
     -

Record 14 analyses release 1.1's power and builds nothing. Record 16's
runs of the new top are compared in its own table; its run 25 is the layout
of record 17.

Slack is at the slow corner in func mode, hold at the fast corner.
Placement figures use ideal clocks and placement parasitics; sign-off
figures use sign-off's own extraction and 5% OCV. Overflow counts the
gcells over capacity after global routing.
