{
  "top": "hamilton_wrp",
  "files": [
    "rtl/hamilton_wrp.sv",
    "rtl/wrp_axi_read_master.sv",
    "rtl/wrp_bank_arbiter.sv",
    "rtl/wrp_bilinear_filter.sv",
    "rtl/wrp_cache_bank.sv",
    "rtl/wrp_clock_gate.sv",
    "rtl/wrp_delivery_queue.sv",
    "rtl/wrp_fill_ahead.sv",
    "rtl/wrp_fill_unit.sv",
    "rtl/wrp_footprint.sv",
    "rtl/wrp_frame_control.sv",
    "rtl/wrp_front.sv",
    "rtl/wrp_mesh_fetch.sv",
    "rtl/wrp_mesh_interp.sv",
    "rtl/wrp_mesh_store.sv",
    "rtl/wrp_pipeline_checks.sv",
    "rtl/wrp_pixel_output.sv",
    "rtl/wrp_read_crossbar.sv",
    "rtl/wrp_register_port.sv",
    "rtl/wrp_reset_sync.sv",
    "rtl/wrp_source_cache.sv",
    "rtl/wrp_sram_256x128.sv",
    "rtl/wrp_sram_256x64.sv",
    "rtl/wrp_stall_control.sv",
    "rtl/wrp_synchronizer.sv",
    "rtl/wrp_tile_queue.sv",
    "rtl/wrp_tile_tags.sv",
    "rtl/wrp_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "reset_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reset_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hamilton_wrp_tb",
    "files": [
      "tb/axi_read_memory.sv",
      "tb/pixel_sink.sv",
      "tb/hamilton_wrp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=disparity_40",
      "+test=disparity_44",
      "+test=backpressure +seed=1",
      "+test=conflicts +seed=2",
      "+test=axi +seed=3",
      "+test=frame_starts +seed=4",
      "+test=resets +seed=5",
      "+test=edges +seed=6",
      "+test=fovea +seed=7",
      "+test=registers +seed=8",
      "+test=stride +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hamilton_wrp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hamilton_wrp_func.sdc"
    ]
  },
  "goal": {
    "figure": "eye_mpix_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
