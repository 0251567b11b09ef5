{
  "top": "peel_frc",
  "files": [
    "build/eco/src/rtl/frc_pkg.sv",
    "build/eco/src/rtl/frc_sram_256x128.sv",
    "build/eco/src/rtl/frc_sram_256x32.sv",
    "build/eco/src/rtl/frc_sram_64x256.sv",
    "build/eco/src/rtl/frc_clock_gate.sv",
    "build/eco/src/rtl/frc_sample_match.sv",
    "build/eco/src/rtl/frc_frag_match.sv",
    "build/eco/src/rtl/frc_allocate.sv",
    "build/eco/src/rtl/frc_spill_table.sv",
    "build/eco/src/rtl/frc_tag_table.sv",
    "build/eco/src/rtl/frc_slice_engine.sv",
    "build/eco/src/rtl/frc_tile_xfer.sv",
    "build/eco/src/rtl/frc_slice.sv",
    "build/eco/src/rtl/frc_sram_256x64.sv",
    "build/eco/src/rtl/frc_sync2.sv",
    "build/eco/src/rtl/frc_reset_sync.sv",
    "build/eco/src/rtl/frc_depth_stage.sv",
    "build/eco/src/rtl/frc_export_pool.sv",
    "build/eco/src/rtl/frc_tile_state.sv",
    "build/eco/src/rtl/frc_l2_request_side.sv",
    "build/eco/src/rtl/frc_l2_response_side.sv",
    "build/eco/src/rtl/frc_l2_link.sv",
    "build/eco/src/rtl/frc_apb_regs.sv",
    "build/eco/src/rtl/frc_core_regs.sv",
    "build/eco/src/rtl/peel_frc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.11,
      "target_ns": 1.11
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "peel_frc_tb",
    "files": [
      "build/eco/src/tb/frc_tb_pkg.sv",
      "build/eco/src/tb/frc_ref_model.sv",
      "build/eco/src/tb/frc_l2_model.sv",
      "build/eco/src/tb/frc_export_bfm.sv",
      "build/eco/src/tb/frc_apb_bfm.sv",
      "build/eco/src/tb/peel_frc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=l2stress",
      "+test=directed",
      "+test=core_reset",
      "+test=apb",
      "+test=flush",
      "+test=counter_clear",
      "+test=clear_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/frc_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeram_256x64",
    "frc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/peel_frc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_quads_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
