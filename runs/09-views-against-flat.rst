Partition views against flat timing
===================================

On the layouts of record 08 the flat timing read +0.017 ns of setup slack
at an NCO phase register inside each partition, where the partition's own
sign-off read +0.248 ns on the same path, and the top's sign-off through
the partition's views read +0.235 ns at its worst. The paths were read at
both corners in flat timing, at the partition alone and at the top through
its views, stage by stage.

Causes
------

Three differences in the inputs, none in the clocks or the budgets, made
the gap.

- The flat timing read the kit's cell Liberty (revision 0.1.4), while
  sign-off reads the flow platform's copy (revision 0.1.3), whose pin
  capacitances are smaller. On the top's worst path, an arbiter register
  fed from the update sender, this alone took 0.17 ns: the same path read
  +0.071 ns with sign-off's parasitics and the kit's Liberty, and +0.235
  ns with both of sign-off's.
- The flat timing scaled the extraction by corner factors of its own
  (resistance 1.17, coupling 1.104, ground 1.155 at slow), where sign-off
  scales the capacitance alone (1.12 at slow, 0.88 at fast). The phase
  register's path runs through two nets of about 250 fF with 1 ns slews,
  so the extra resistance cost it about 0.2 ns.
- The partition's views were written from the flow's extraction of its
  routed database, and sign-off extracts the routed DEF. On the clock
  nets, which carry a non-default spacing rule, the database gave 692 ohm
  where the DEF gave 1,760 ohm (``clknet_0_clk``), so the views put the
  partition's registers' clock about 0.05 ns early. The views also read
  one nominal extraction at every corner and the kit's Liberty.

The clock's arrival and slew at each partition's ``clk`` pin, common-path
pessimism through the hierarchy and the band budgets were checked on the
same paths and differed by less than 25 ps.

Fixes
-----

- Flat timing and the clock report time both netlists with the flow
  platform's Liberty, and scale one extraction of each routed DEF by
  sign-off's capacitance factors (``EXTRACTION_CAP_SCALES``) through the
  SPEF unit.
- The partition's and the top's views are written from the routed DEF,
  extracted afresh, with the corner's capacitance scale and the platform's
  Liberty, each corner in a session of its own. The hand-off set carries
  the same SPEF files.
- A view check (``make view-check``) times the partition alone and the
  top through the partition's views with the flat timing's parasitics,
  and compares the ten worst flat paths of each check and corner, and the
  worst register-to-register path through every partition pin, with the
  flat figures. A difference over 50 ps fails it, except on paths from or
  to a top port. It fails, as it must, with the fast view read at the
  slow corner (``make view-check-fault``).

Paths from or to a top port are listed but not judged. Their budgets
count from the mean clock arrival over the registers, which flat takes
over both levels and the top's own sign-off over the top's registers
only, so they differ by the difference of those means (0.406 ns at slow
and 0.119 ns at fast on the rebuilt top). Flat timing holds the budgets
as the interface specification defines them, over every register of the
block.

Before and after
----------------

Before: the flat timing of record 08 (kit Liberty, its own RC factors),
against each level timed with sign-off's parasitics and Liberty and the
views as they were. After: the partition unchanged (identical DEF), the
top rebuilt on the new views from commit ``a30c330``, flat timing and the view check of
``make flat-timing view-check``. Start and end are abbreviated; each row
of the four partition paths stands for all four instances.

.. list-table:: ten worst flat paths, setup at slow
   :header-rows: 1

   * - run
     - start
     - end
     - flat (ns)
     - own level (ns)
   * - before
     - ``u_partN/u_slot_ctrl.schedule_slot[2]``
     - ``u_partN/g_lobe[0].u_nco.phase[30]``
     - +0.016
     - +0.246 (partition)
   * - before
     - ``u_ctrl.u_upd.command_pending``
     - ``u_ctrl.u_arbiter.memory_data[40]``
     - +0.046
     - +0.244 (top)
   * - before
     - ``u_ctrl.u_upd.command_pending``
     - ``u_ctrl.u_arbiter.memory_data[48]``
     - +0.069
     - +0.251 (top)
   * - before
     - ``u_partN/u_slot_ctrl.first[4]``
     - ``u_partN/u_correlator.saturated[1]``
     - +0.069
     - +0.348 (partition)
   * - after
     - ``u_ctrl.u_regs.word[3]``
     - ``u_ctrl.u_regs.acknowledge_data[23]``
     - +0.149
     - +0.149 (top)
   * - after
     - ``u_partN/u_slot_ctrl.schedule_slot[2]``
     - ``u_partN/g_lobe[0].u_nco.phase[30]``
     - +0.219
     - +0.219 (partition)
   * - after
     - ``u_ctrl.u_stream.read_pointer[1]``
     - ``meas_data[31]`` (top port, not judged)
     - +0.210
     - +0.616 (top)

.. list-table:: ten worst flat paths, hold at fast
   :header-rows: 1

   * - run
     - start
     - end
     - flat (ns)
     - own level (ns)
   * - before
     - ``u_capture.write_q``
     - ``u_buffer.u_mem/A_MEN``
     - +0.088
     - +0.110 (top)
   * - before
     - ``u_partN/u_context_swap.result_filter[14]``
     - ``u_partN/u_slot_ctrl.context_write_data[56]/SCD``
     - +0.091
     - +0.095 (partition)
   * - after
     - ``u_partN/u_code_gen.window[28]``
     - ``u_partN/u_context_swap.start_code_phase[33]/SCD``
     - +0.055
     - +0.055 (partition)
   * - after
     - ``u_partN/u_code_gen.phase[26]``
     - ``u_partN/u_context_swap.start_code_phase[27]/SCD``
     - +0.065
     - +0.065 (partition)

.. list-table:: largest difference, own level less flat
   :header-rows: 1

   * - figure
     - before
     - after
   * - ten worst paths a check, slow
     - +0.279 ns
     - 0.000 ns
   * - ten worst paths a check, fast
     - +0.021 ns
     - 0.000 ns
   * - every partition pin, slow (1,360 pin and check pairs)
     - +0.276 ns (setup at ``u_part2/scan_out[1]``)
     - -0.015 ns (setup at ``u_part2/dump_data[43]``)
   * - every partition pin, fast
     - -0.127 ns (setup at ``u_part0/dump_ready``)
     - -0.007 ns

The after hold rows at fast read the partition's own hold slack, which
sign-off gave as +0.053 ns on the same path in record 08. Inside a
partition flat timing and the partition alone now agree exactly, because
the partition's clock tree starts at its ``clk`` pin and common-path
pessimism removes the difference of the clock's arrival there.

Flat timing on the rebuilt top, all three modes (``make flat-timing``):
setup +0.149 ns at slow and hold +0.055 ns at fast in ``func``, setup
at least +23.03 ns in ``shift`` and ``capture``, TNS 0 in every mode, and
the digitizer's capture window at +5.020 ns setup and +1.019 ns hold at
worst. The flow's own margins (0.05 ns) hold at both corners. The
partition alone at sign-off's hold margin is the limit at fast.

Not done: the before rows were produced by a scratch copy of the old
scripts and views, which are not kept. The figures of the final layouts
are in the release record.
