{
  "top": "trk_top",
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
    "rtl/trk_part.sv",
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
    "build/eco1/src/rtl/meas_unit.sv",
    "rtl/store_arbiter.sv",
    "rtl/dump_collect.sv",
    "rtl/meas_stream.sv",
    "rtl/upd_tx.sv",
    "build/eco3/src/rtl/reg_file.sv",
    "build/eco3/src/rtl/axi_slave.sv",
    "build/eco3/src/rtl/trk_ctrl.sv",
    "rtl/trk_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.299,
      "target_ns": 7.299
    },
    {
      "port": "axi_clk",
      "period_ns": 14.598,
      "target_ns": 14.598
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trk_tb",
    "files": [
      "build/eco3/src/tb/trk_bench_pkg.sv",
      "build/eco3/src/tb/trk_port_checks.sv",
      "build/eco3/src/tb/trk_tb.sv"
    ],
    "inc": [
      "build/eco3/src/tb"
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
      "+test=updates_phase +phase=1",
      "+test=epoch_spacing"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/trk_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "afe_digitizer",
    "trk_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/trk_top/config.mk",
    "sdc": [
      "constraints/trk_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_chunk_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
