{
  "top": "becrux_psc",
  "files": [
    "rtl/psc_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/assembly_buffer.sv",
    "rtl/bank_port.sv",
    "rtl/window_bank.sv",
    "rtl/gather_scheduler.sv",
    "rtl/core_registers.sv",
    "rtl/version_tie.sv",
    "rtl/host_ahb_slave.sv",
    "rtl/synchronizer.sv",
    "rtl/host_unit.sv",
    "rtl/issue_stage.sv",
    "rtl/read_crossbar.sv",
    "rtl/scatter_ingress.sv",
    "rtl/slot_table.sv",
    "rtl/restore_decompressor.sv",
    "rtl/staging_sram.sv",
    "rtl/restore_ingress.sv",
    "rtl/snapshot_compressor.sv",
    "rtl/snapshot_staging.sv",
    "rtl/snapshot_unit.sv",
    "rtl/state_bank.sv",
    "rtl/tap_pipeline.sv",
    "rtl/west_ingress.sv",
    "rtl/window_unit.sv",
    "rtl/write_crossbar.sv",
    "rtl/becrux_psc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "becrux_psc_tb",
    "files": [
      "tb/becrux_psc_tb_pkg.sv",
      "tb/becrux_psc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=aligned",
      "+test=latency",
      "+test=operations",
      "+test=errors",
      "+test=snapshots",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=credit_wait",
      "+test=restore_pause"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "gather_interval_at_16_banks",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
