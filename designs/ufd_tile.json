{
  "top": "ufd_tile",
  "files": [
    "rtl/ufd_pkg.sv",
    "rtl/ufd_tile.sv",
    "rtl/ufd_tile_ctrl.sv",
    "rtl/ufd_loader.sv",
    "rtl/ufd_vertex.sv",
    "rtl/ufd_halo.sv",
    "rtl/ufd_halo_bank.sv",
    "rtl/ufd_tile_union.sv",
    "rtl/ufd_peel.sv",
    "rtl/ufd_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ufd_tb",
    "files": [
      "rtl/ufd_sync.sv",
      "rtl/ufd_iso_and.sv",
      "rtl/ufd_sram_256x128.sv",
      "rtl/ufd_ahb_regs.sv",
      "rtl/ufd_tap.sv",
      "rtl/ufd_mbist.sv",
      "rtl/ufd_mbist_collar.sv",
      "rtl/ufd_power_ctrl.sv",
      "rtl/ufd_clamp.sv",
      "rtl/ufd_ingress.sv",
      "rtl/ufd_egress.sv",
      "rtl/ufd_round_ctrl.sv",
      "rtl/ufd_spine_link.sv",
      "rtl/ufd_link_fifo.sv",
      "rtl/ufd_boundary_responder.sv",
      "rtl/ufd_spine.sv",
      "rtl/ufd_merge_table.sv",
      "rtl/ufd_merge_forest.sv",
      "rtl/ufd_merge.sv",
      "rtl/ufd_top.sv",
      "tb/ufd_case_pkg.sv",
      "tb/ufd_ahb_master.sv",
      "tb/ufd_tap_driver.sv",
      "tb/ufd_syndrome_source.sv",
      "tb/ufd_correction_checker.sv",
      "tb/ufd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile_3",
    "plusargs": [
      "+test=dense_workload",
      "+test=d9_swoff",
      "+test=directed",
      "+test=backpressure",
      "+test=stamp_wrap",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_tap",
      "+test=power_cycle",
      "+test=distance_change",
      "+test=registers",
      "+test=mbist"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ufd_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ufd_tile/func.sdc"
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
