{
  "top": "trk_part",
  "files": [
    "rtl/trk_pkg.sv",
    "rtl/trk_part_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sample_gearbox.sv",
    "rtl/slot_ctrl.sv",
    "rtl/upd_rx.sv",
    "rtl/context_swap.sv",
    "rtl/lobe_nco.sv",
    "rtl/lobe_mixer.sv",
    "rtl/lobe_filter.sv",
    "rtl/code_gen.sv",
    "rtl/correlator.sv",
    "rtl/dump_tx.sv",
    "rtl/trk_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.299,
      "target_ns": 7.299
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "trk_tb",
    "files": [
      "rtl/clock_mux.sv",
      "rtl/sync_2ff.sv",
      "rtl/sram_2p_256x32.sv",
      "rtl/afe_digitizer.sv",
      "rtl/smp_capture.sv",
      "rtl/chunk_replay.sv",
      "rtl/bcast_band.sv",
      "rtl/upd_band.sv",
      "rtl/dump_band_stage.sv",
      "rtl/epoch_ctrl.sv",
      "rtl/cordic.sv",
      "rtl/serial_divider.sv",
      "rtl/loop_filter.sv",
      "rtl/meas_unit.sv",
      "rtl/store_arbiter.sv",
      "rtl/dump_collect.sv",
      "rtl/meas_stream.sv",
      "rtl/upd_tx.sv",
      "rtl/reg_file.sv",
      "rtl/axi_slave.sv",
      "rtl/trk_ctrl.sv",
      "rtl/trk_top.sv",
      "tb/trk_bench_pkg.sv",
      "tb/trk_port_checks.sv",
      "tb/trk_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=capture",
      "+test=strobes",
      "+test=backpressure",
      "+test=half_period",
      "+test=reassign",
      "+test=collision",
      "+test=updates_phase +phase=0",
      "+test=updates_phase +phase=1"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0"
  },
  "spec": "doc/plan.rst",
  "model": "model/trk_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/trk_part/config.mk",
    "sdc": [
      "constraints/trk_part.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
