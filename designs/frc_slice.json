{
  "top": "frc_slice",
  "files": [
    "rtl/frc_pkg.sv",
    "rtl/frc_sram_256x128.sv",
    "rtl/frc_sram_256x32.sv",
    "rtl/frc_sram_64x256.sv",
    "rtl/frc_clock_gate.sv",
    "rtl/frc_sample_match.sv",
    "rtl/frc_frag_match.sv",
    "rtl/frc_allocate.sv",
    "rtl/frc_spill_table.sv",
    "rtl/frc_tag_table.sv",
    "rtl/frc_slice_engine.sv",
    "rtl/frc_tile_xfer.sv",
    "rtl/frc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.11,
      "target_ns": 1.11
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "peel_frc_tb",
    "files": [
      "rtl/frc_sram_256x64.sv",
      "rtl/frc_sync2.sv",
      "rtl/frc_reset_sync.sv",
      "rtl/frc_depth_stage.sv",
      "rtl/frc_export_pool.sv",
      "rtl/frc_tile_state.sv",
      "rtl/frc_l2_request_side.sv",
      "rtl/frc_l2_response_side.sv",
      "rtl/frc_l2_link.sv",
      "rtl/frc_apb_regs.sv",
      "rtl/frc_core_regs.sv",
      "rtl/peel_frc.sv",
      "tb/frc_tb_pkg.sv",
      "tb/frc_ref_model.sv",
      "tb/frc_l2_model.sv",
      "tb/frc_export_bfm.sv",
      "tb/frc_apb_bfm.sv",
      "tb/peel_frc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=l2stress",
      "+test=directed",
      "+test=core_reset",
      "+test=apb",
      "+test=flush"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/frc_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/frc_slice.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
