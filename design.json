{
  "top": "themisto_ldp",
  "files": [
    "rtl/ldp_pkg.sv",
    "rtl/ldp_fp_pkg.sv",
    "rtl/ldp_lane_schedule_pkg.sv",
    "rtl/ldp_pose_program_pkg.sv",
    "rtl/ldp_band_flush.sv",
    "rtl/ldp_calib_ram.sv",
    "rtl/ldp_clock_gate.sv",
    "rtl/ldp_decoder.sv",
    "rtl/ldp_depth_arbiter.sv",
    "rtl/ldp_depth_merge.sv",
    "rtl/ldp_depth_unit.sv",
    "rtl/ldp_dispatch.sv",
    "rtl/ldp_fifo.sv",
    "rtl/ldp_fifo_ram.sv",
    "rtl/ldp_flush_buffer.sv",
    "rtl/ldp_fp_add.sv",
    "rtl/ldp_fp_cvt.sv",
    "rtl/ldp_fp_depth.sv",
    "rtl/ldp_fp_floor.sv",
    "rtl/ldp_fp_gt.sv",
    "rtl/ldp_fp_increment.sv",
    "rtl/ldp_fp_lzc.sv",
    "rtl/ldp_fp_mul.sv",
    "rtl/ldp_fp_seed.sv",
    "rtl/ldp_ingest.sv",
    "rtl/ldp_ingest_read.sv",
    "rtl/ldp_ingest_write.sv",
    "rtl/ldp_lane.sv",
    "rtl/ldp_lane_cell.sv",
    "rtl/ldp_pose_history.sv",
    "rtl/ldp_pose_interp.sv",
    "rtl/ldp_pose_ram.sv",
    "rtl/ldp_reset_sync.sv",
    "rtl/ldp_status.sv",
    "rtl/ldp_sync_bit.sv",
    "rtl/ldp_transform.sv",
    "rtl/ldp_transform_point.sv",
    "rtl/ldp_zbuf_ram.sv",
    "rtl/ldp_zbuf_xbar.sv",
    "rtl/themisto_ldp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_ingest",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ingest_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "themisto_ldp_tb",
    "files": [
      "tb/cells/DFFASRHQNx1_ASAP7_75t_L.sv",
      "tb/cells/ICGx1_ASAP7_75t_L.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeregfile_64x64.sv",
      "tb/ldp_bench_pkg.sv",
      "tb/themisto_ldp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=workload_gap +seed=2",
      "+test=wrap +seed=3",
      "+test=resets_crossing +seed=4",
      "+test=resets_phase +seed=5",
      "+test=resets_traffic +seed=6",
      "+test=resets_packet +seed=7",
      "+test=flush +seed=8",
      "+test=directed +seed=9",
      "+test=directed +seed=10",
      "+test=status_drop +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ldp_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pairs_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
